# scan shift mode, times in ps and loads in fF

# scan clock
# both clock ports carry the 100 MHz scan clock in shift, with the same phase
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# paths between clk and axi_clk also carry 20 ps of skew between the two clock ports, the integration limit
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# test mode
# scan_en is high for the whole of shift, which selects the scan data pins and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# the neighbouring logic drives each port through a BUFx4 and every output sees a short wire and one gate (5 fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# scan ports
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$axi -max 2000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$axi -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$axi -max 2000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$axi -min 0 -add_delay [get_ports {scan_out[*]}]

# functional ports
# the other ports keep quiet in shift, and get the scan budget so that every port is still timed
set core_inputs [get_ports {pt_valid pt_data[*] map_valid map_data[*]}]
set core_outputs [get_ports {pt_ready map_ready irq}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous at the ports and enter reset synchronizers, so they get a bound of
# one core period of the functional clock in place of a budget
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# the reset ports have no clock, so their paths have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# axi_rst_n also gates s_axi_bvalid and s_axi_rvalid through one gate, so that both fall while the port is low.
# The path has no clock at its start, and the bound is counted against the 2000 ps output delay of shift, so it
# leaves the same 464 ps inside the block as the functional bound does after its 900 ps outside.
set_max_delay 2464 -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]
