r03: full sign-off on the 53% outline
=====================================

``make signoff`` ran from an empty build at commit 155a465 with 8 threads:
synthesis, the scaled L outline of the floorplan chapter, clock trees,
routing, fill, GDS, the hand-off views, one ECO round on the routed
database, and then ``signoff run`` in both modes at SS, TT and FF with the
project's own scripts. The flow took about 8 minutes and the sign-off run
about 21.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Area with macros (um2)
   * - placed, ideal clocks
     - -45.8
     - -689
     - -13.9
     - 27,693
   * - clock tree and repair
     - +11.7
     - 0
     - +14.8
     - 28,424
   * - global route and repair
     - +12.0
     - 0
     - +12.7
     - 28,700
   * - routed, extracted
     - +28.6
     - 0
     - +12.4
     - 28,700
   * - after the ECO round
     - +28.6
     - 0
     - +14.6
     - 28,721

Global routing ended with 18 gcell edges over their derated capacity by one
track each, within the 30% of each layer's tracks that the global-route
adjustment holds back, 17 of them on M6 and one on M3. Thirteen lie at the
pin edge of map bank 0 (x = 216.6 to 218.9 um, y = 56 to 81 um), where the
bank slices reach the macro pins, three at the notch corner by the
point-stream pins, and two at the pins of bank 3. The detailed router
finished with no violation. The ECO
round found no setup or hold miss on the extracted layout, resized for slew,
and routed 214 nets again.

The worst setup path of each class at SS, from ``make path-classes`` (the
flow's timer; placed with ideal clocks and estimated wires, then after the
ECO round with extracted wires):

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Class
     - Placed (ps)
     - ECO (ps)
     - Worst path after the ECO round
   * - bank loop
     - -18.6
     - +39.0
     - ``u_map_bank1`` SRAM ``rd_out[160]`` to ``near_dist[0][10]``
   * - multiplier units
     - -45.8
     - +28.6
     - ``u_inflight.head_point[44]`` to ``u_jacobian.product[2][29]``
   * - between units
     - -21.9
     - +28.6
     - the same path
   * - input ports
     - +223.6
     - +131.2
     - ``pt_valid`` to ``u_deskew.skid_word[56]``
   * - output ports
     - +138.1
     - +131.6
     - ``u_map_mgr.ready`` to ``map_ready``
   * - clock gate enables
     - +298.9
     - +150.1
     - ``rst`` to ``u_map_bank1.u_gate_command`` enable
   * - reset ports
     - +526.9
     - +478.2
     - ``axi_rst_n`` to ``s_axi_bvalid``
   * - scan inputs
     - +207.7
     - +116.2
     - ``scan_in[0]`` to a synchronizer's scan input

The placed misses were within the 50 ps that the placed design may miss by,
and the tree stage's repair closed them. The multiplier class was worst when
placed (an accumulator multiplier); after routing the worst path feeds the
Jacobian multiplier from the in-flight buffer, a long haul across the
datapath.

Sign-off, from its report:

.. code-block:: text

   setup/func/SS      0.038225 ns, u_inflight.head_point[44] to u_jacobian.product[2][29]
   hold/func/FF       0.013921 ns
   output_setup/shift/SS  0.47912 ns, axi_rst_n to s_axi_bvalid
   drop/VDD           1.6214 % (at most 3), 11.3 mV at u_map_bank1.u_ram.u_macro
   drop/VSS           2.161 % (at most 3), 15.1 mV at u_map_bank1.u_ram.u_macro
   total              76.38 mW on the run test=workload, mode func, corner TT
   lines              99.134 % (at least 90)
   branches           98.276 % (at least 90)
   all                90 % (at least 85), 27 of 30 caught
   control            100 % (at least 70), 20 of 20 caught
   SIGNOFF FAIL smr (not signed off): 28 passed; failed: record

Every check but ``record`` passed. ``record`` failed because
``runs/signoff.csv`` did not exist yet, so the same build was signed off again
with ``--record``, which wrote that file and ended with
``SIGNOFF PASS smr: 28 passed`` (``runs/r03_signoff.txt``). The project's own
scripts all passed on the database after the ECO round. Power is the
standard cells' at TT on the extracted layout, with the testbench's activity
in each window:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window
     - Cells (mW)
     - Of it, clock (mW)
     - SRAMs (mW)
     - Share of full load
   * - idle
     - 1.154
     - 0.834
     - 19.73
     - 6.9% (at most 15%)
   * - ingest-only
     - 1.630
     - 1.017
     - 19.73
     - 9.7% (at most 30%)
   * - full load
     - 16.718
     - 3.054
     - 19.75
     -

In the idle and ingest-only windows 51% and 39% of the net time is unknown
in the four-state simulation (6% at full load). The activity files were read
net by net afterwards: in the idle window all 38,028 such nets stay unknown
for the whole window and never switch, and in the ingest-only window 28,411
do, while the 5,777 that become known switch and are counted. A net that
stays unknown is driven from registers that were never loaded since power-up, so
the two ratios miss no switching that the simulation shows.

Not judged here: the DRC deck ran on 140 of the die's 696 windows, as the
command draws them, and 69,026 markers in 14 rules that stock blocks also
break were not judged. The SRAM timing and power come from typical-only
views and are estimates. Power activity comes from a simulation without
cell delays, so glitch power is left out.
