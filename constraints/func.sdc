# functional mode, times in ps and loads in fF

# core clock
create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]

# axi clock
# axi_clk is clk divided by two outside the block, with its rising edges on rising edges of clk,
# so both clocks start at time zero and the paths between them are timed as ordinary paths.
create_clock -name axi_clk -period 1818 -waveform {0 909} [get_ports axi_clk]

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
# scan_en is held low in functional operation, so the scan data pins of the flops are not timed here
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the neighbouring logic drives each port through a BUFx4 and every output sees a short wire and one gate (5 fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# point stream
set_input_delay {*}$core -max 350 [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$core -max 350 [get_ports pt_ready]
set_output_delay {*}$core -min 0 [get_ports pt_ready]

# map stream
set_input_delay {*}$core -max 500 [get_ports {map_valid map_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {map_valid map_data[*]}]
set_output_delay {*}$core -max 500 [get_ports map_ready]
set_output_delay {*}$core -min 0 [get_ports map_ready]

# interrupt
set_output_delay {*}$core -max 500 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# axi4-lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports
# the chains do not move in functional operation; the ports get core budgets so that no port is left untimed
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n and axi_rst_n are asynchronous at the ports and enter reset synchronizers, so they get a bound of
# one core period in place of a budget
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# the reset ports have no clock, so their paths have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# axi_rst_n also gates s_axi_bvalid and s_axi_rvalid through one gate, so that both fall while the port is low;
# the path has no clock at its start. The bound is three quarters of the axi_clk period, as it was at 2000 ps,
# and leaves 464 ps inside the block after the 900 ps that the output delay takes outside it
set_max_delay 1364 -from [get_ports axi_rst_n] -to [get_ports {s_axi_bvalid s_axi_rvalid}]
