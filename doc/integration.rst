Integration notes
=================

``smr`` is delivered as a flat hard macro with its GDS, LEF, Liberty views for
the SS, TT and FF corners, gate-level netlist, SPEF and SDC. One instance sits
in the localization processor with the lidar front-end in its northeast
notch. The delivered views are those of release 3.4, the layout of release
3.3 with new Liberty views. Release 3.3 is release 3.2 with two faults of
the register port mended and a new placement of the same floorplan, under
the abstract of release 3.0, the 1.1 GHz speed grade of release 2.1. Release
3.2 moved map bank 0, and release 3.1 gated the SRAM clocks (see Release
3.4, 3.3, 3.2, 3.1 and 3.0 at the top, which give each figure
of those releases that the top needs; the sections below them keep the
figures of the runs they name). Release 2.1 was a metal-only change of
release 2.0 that added the correspondence gate on spare cells (see Release
2.1 at the top). Release 2.0 was a new placement and routing of the frozen
RTL under the abstract of release 1.1, with spare cells for metal-only fixes
(see Spare cells and Release 2.0 at the top). Every
figure below names the run it was taken from. What the ports do is defined
in Interface.

Outline and pins
----------------

The macro is an L inside a 279.72 x 233.28 um box with its origin at the
southwest corner. The northeast notch is 111.888 x 105.84 um, with its inner
corner at (167.832, 127.44). The L covers 53,411 um2. The LEF gives it three
ways. ``SIZE`` is the box. An ``OVERLAP`` obstruction is the polygon of the
L, which a placer reads to leave the notch free, and the macro property
``outline`` lists the same six corners counterclockwise from the origin.

.. code-block:: text

   OBS
     LAYER OVERLAP ;
       POLYGON 0 0 279.72 0 279.72 127.44 167.832 127.44 167.832 233.28 0 233.28 ;

The ``OVERLAP`` layer must be defined in the top's technology LEF, and the
kit's technology LEF defines none. A top that reads the kit's file as it
stands loses the polygon with a warning and takes the macro as its box, so
the front-end in the notch then overlaps it (see Checks left to the top).
No shape of the LEF lies outside the L, and the notch has none on any layer.
The block's own layout keeps the notch free on M1 to M9 and for placement.

The point-stream pins lie on the two notch edges next to the inner corner,
where the front-end abuts. All other signal pins are on M5 on the south edge
between x = 20 and 165 um, west of map banks 0 and 1. Signals inside the
macro use M2 to M7. M8 and M9 carry only the supply straps, which are the
macro's ``VDD`` and ``VSS`` pins.

.. list-table:: Signal pins, from the LEF of release 1.1
   :header-rows: 1
   :widths: 13 27 6 7 16 6 25

   * - Interface
     - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Position (um)
   * - point stream
     - ``pt_data[32:0]``
     - in
     - 33
     - notch, west edge
     - M4
     - x = 167.632 to 167.832, y = 133.44 to 151.896
   * -
     - ``pt_data[63:33]``
     - in
     - 31
     - notch, south edge
     - M5
     - y = 127.24 to 127.44, x = 173.808 to 192.024
   * -
     - ``pt_ready``
     - out
     - 1
     - notch, south edge
     - M5
     - x = 192.576
   * -
     - ``pt_valid``
     - in
     - 1
     - notch, south edge
     - M5
     - x = 193.152
   * - map stream
     - ``map_data``
     - in
     - 128
     - south
     - M5
     - x = 20.064 to 164.160
   * -
     - ``map_valid``
     - in
     - 1
     - south
     - M5
     - x = 122.400
   * -
     - ``map_ready``
     - out
     - 1
     - south
     - M5
     - x = 123.072
   * - AXI4-Lite
     - ``s_axi_awaddr``, ``awvalid``, ``wdata``, ``wstrb``, ``wvalid``,
       ``bready``, ``araddr``, ``arvalid``, ``rready``
     - in
     - 73
     - south
     - M5
     - x = 122.880 to 132.192
   * -
     - ``s_axi_awready``, ``wready``, ``bresp``, ``bvalid``, ``arready``,
       ``rdata``, ``rresp``, ``rvalid``
     - out
     - 41
     - south
     - M5
     - x = 129.504 to 141.792
   * - interrupt
     - ``irq``
     - out
     - 1
     - south
     - M5
     - x = 124.128
   * - clocks
     - ``clk``
     - in
     - 1
     - south
     - M5
     - x = 120.480
   * -
     - ``axi_clk``
     - in
     - 1
     - south
     - M5
     - x = 131.232
   * - resets
     - ``rst_n``
     - in
     - 1
     - south
     - M5
     - x = 123.264
   * -
     - ``axi_rst_n``
     - in
     - 1
     - south
     - M5
     - x = 129.600
   * - test
     - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 132.960
   * -
     - ``scan_in``
     - in
     - 8
     - south
     - M5
     - x = 164.256 to 164.928
   * -
     - ``scan_out``
     - out
     - 8
     - south
     - M5
     - x = 137.568 to 143.808

Every signal pin touches the edge of the outline that it faces. The
south-edge pins are 0.024 x 0.084 um and touch the edge at y = 0. The notch
pins are 0.024 um wide and 0.2 um long across the edge, 0.576 um apart
where the M5 straps allow, and touch the notch edge (x = 167.832 on the west
edge, y = 127.44 on the south edge). Positions in the table are the lower
left corners of the pins.

The obstructions cover the L on M1 to M7 and give way around each signal
pin on the pin's own layer by 0.072 um on every side. The kit's technology
LEF sets ``USEMINSPACING OBS OFF``, so a router takes an obstruction at its
drawn width and keeps a minimum-width wire 0.072 um from it, the spacing of
wide metal, and a narrower opening leaves spacing violations at every pin.
A wire of the pin's layer at the kit's width (0.024 um) therefore reaches
each pin straight across the edge from outside the outline. Where pins
stand closer than 0.168 um, their openings merge. M8 and M9 carry no
obstruction, and the ``VDD`` and ``VSS`` pins are the M8 and M9 straps,
which end at the die edge.

The drawn layout has no shape outside the L. The rows stand back 0.27 um
from the south and north edges, so the rails, wells and implants of the
outermost cells, which the kit draws centred on the row boundary, end at
least 0.24 um inside the die (``flow/checks/own_outline.py``, r13). In
release 1.1 they crossed those two edges by up to 25 nm.

The reserved bits ``pt_data[61:60]`` and ``map_data[126:108]`` are not read
by the block and have no timing arc, but they must still be driven.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Port
     - Functional
     - Scan shift
     - Requirement
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - core clock
   * - ``axi_clk``
     - 550 MHz (1.818 ns)
     - 100 MHz
     - ``clk`` divided by two outside the macro, each rising edge on a
       rising edge of ``clk``, and in shift the same scan clock as ``clk``

The two clocks are synchronous inside the macro, and the paths between them
are timed as ordinary paths with both ports taken as aligned. The rising
edges of ``clk`` and ``axi_clk`` that coincide must reach the two clock ports
within 20 ps of each other, either one first, at every corner and in both
modes. The macro's constraints add these 20 ps to the setup and hold
uncertainty of every path between the clocks (50 and 28 ps in place of 30
and 8 ps), so a top that keeps the limit needs no further margin. In scan
shift both ports carry one 100 MHz scan clock of the same phase.

Each clock has its own tree inside the macro, and the two trees are balanced
to each other. The mean arrivals below are those of the sign-off of run r13.
The insertion and skew of the flops come from ``flow/checks/clock_tree.py``
(``make clocks``), which reads the clock arrivals of the final stage of the
same run at the SS and FF corners only.

.. list-table:: Clock insertion, run r13
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Mean arrival at sign-off (ps)
     - Flop insertion (ps)
     - Flop skew (ps)
   * - ``clk``
     - SS
     - 359.6
     - 355.6
     - 46.3
   * - ``clk``
     - TT
     - 264.4
     -
     -
   * - ``clk``
     - FF
     - 210.4
     - 206.7
     - 22.8
   * - ``axi_clk``
     - SS
     - 382.6
     - 381.2
     - 3.4
   * - ``axi_clk``
     - TT
     - 279.9
     -
     -
   * - ``axi_clk``
     - FF
     - 220.1
     - 219.3
     - 3.8

The mean arrivals of the two trees differ by 22.9 ps at SS and 9.8 ps at FF.
That difference lies inside the macro and is timed there, so it does not
count against the 20 ps at the ports. Every register at a port is clocked
within 17.5 ps of the mean arrival of its clock (r13 sign-off). The Liberty
views give the shortest and longest insertion of each clock port as its
``min_clock_tree_path`` and ``max_clock_tree_path``, for the top's own tree.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain, and the flops are reset
synchronously, because the kit's scan flops have no asynchronous reset. A
reset therefore takes effect only while its clock runs. After
power-up both resets must be held low with both clocks running, and every
reset pulse of either port lasts at least four ``axi_clk`` cycles. No source
may offer a transfer before E2 (A2 on the register port), since the ready
outputs are undefined until then. The exact edges of every case below are in
Interface, Resets.

Either reset can be asserted alone at any time. A core reset (``rst_n``)
first stops the register port from accepting transactions, then resets the
core, and clears the map after release, which raises ``map_ready`` after 256
cycles. While ``rst_n`` is low the register port accepts nothing, so a CPU
access to the macro stalls until the core leaves reset, and the top must not
hold ``rst_n`` low longer than its interconnect can wait. A register
transaction that was accepted and has no response yet when the core enters
reset is answered with SLVERR. A transaction whose response was already
given is not affected.

A register-port reset (``axi_rst_n``) resets the AXI slave alone. The core,
both streams, the map and ``irq`` carry on. A transaction accepted before the
reset gets no response, so the master side of the port must be reset
together with ``axi_rst_n``.

``s_axi_bvalid`` and ``s_axi_rvalid`` are 0 whenever ``axi_rst_n`` is 0 at the
port, through one gate and without a clock edge. This is the only
combinational path through the macro. The constraints bound it at 1,500 ps
in functional mode, of which the 900 ps output delay of the AXI port is
outside the block, and at 2,600 ps in shift, against the 2,000 ps output
delay there. Its delay in the Liberty views of run r13 is:

.. list-table:: ``axi_rst_n`` to the AXI valids, late tables, run r13 (ps)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``s_axi_bvalid`` rise
     - ``s_axi_bvalid`` fall
     - ``s_axi_rvalid`` rise
     - ``s_axi_rvalid`` fall
   * - SS
     - 88.99
     - 91.37
     - 88.70
     - 91.15
   * - TT
     - 62.70
     - 63.74
     - 62.51
     - 63.57
   * - FF
     - 47.42
     - 48.11
     - 47.28
     - 47.98

Each value is the table entry at 20 ps input transition and 5.76 fF output
load. These are the index points nearest the edge of the BUFx4 driver of the
constraints (about 21 ps at SS into 3 fF) and nearest the 5 fF load. The
values are those of the late arc, the ``timing`` group without an
``sdf_cond``, and the early arc of the same entry is 2 to 5 ps shorter. The
falling edge is the one that matters, since it is the reset's assertion. A
master whose registers sample these valids is safe when it is reset by the
same signal. Otherwise the top must time the path from its reset source
through this arc to those registers.

Port timing
-----------

The port budgets count from the clock edge as it reaches the macro's
registers, at the register nearest their mean arrival, and not from the edge
at the clock port. A top whose own tree reaches its registers at the
macro's mean insertion delay therefore has exactly the external delay below
for its side of each path. The sign-off times every port at SS, TT and FF
with 5% on-chip variation, 30 ps of setup and 8 ps of hold uncertainty.

.. list-table:: External delays in functional mode (``constraints/func.sdc``)
   :header-rows: 1
   :widths: 18 38 12 16 16

   * - Interface
     - Ports
     - Clock
     - Inputs, max (ps)
     - Outputs, max (ps)
   * - point stream
     - ``pt_valid``, ``pt_data``, ``pt_ready``
     - ``clk``
     - 350
     - 350
   * - map stream
     - ``map_valid``, ``map_data``, ``map_ready``
     - ``clk``
     - 500
     - 500
   * - AXI4-Lite
     - ``s_axi_*``
     - ``axi_clk``
     - 900 of 2,000
     - 900 of 2,000
   * - interrupt
     - ``irq``
     -  ``clk``
     -
     - 500
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 500
     - 500

Every minimum delay is 0. An input must therefore hold until the macro's
mean clock arrival, and an output may change from that arrival on, so the
top keeps its own hold margin on both sides. In scan shift
(``constraints/shift.sdc``) every data port has 2,000 ps of the 10,000 ps
scan period, again with minimum delays of 0, and ``scan_in`` and
``scan_out`` are timed against both clocks.

The reset ports carry no input delay. Each is bounded at 1,000 ps from the
port to its synchronizer without clock latency, and has no hold check. The
bound of ``axi_rst_n`` to the AXI valids is given under Resets.

The macro was timed, in its flow and at sign-off, with a
``BUFx4_ASAP7_75t_R`` driving every input, clock ports included, and with
5 fF on every output, about one receiver pin and 20 um of top-level wire
(``set_driving_cell`` and ``set_load`` in both SDC files, and
``[[timing.port]]`` of the sign-off configuration). A weaker driver or a
heavier load changes the macro's side of the path. Such a port must be
timed with the Liberty views at its real transition and load.

The standalone SDC files in ``views/`` source nothing and hold each budget as
a number. The arrival at the register nearest the mean is added to every
input delay and taken from every output delay, the late arrival at SS for
maximum delays and the early arrival at FF for minimum delays. In run r13,
for example, the point-stream inputs get 350 + 382.270 = 732.270 ps maximum
and 192.124 ps minimum. The bound of ``axi_rst_n`` to the valids is lowered
by the late ``axi_clk`` arrival (1,500 - 406.522 = 1,093.478 ps in
functional mode).

.. list-table:: Arrivals in the standalone SDC, run r13 (ps)
   :header-rows: 1
   :widths: 16 16 34 34

   * - Mode
     - Clock
     - Late at SS, for maximum delays
     - Early at FF, for minimum delays
   * - functional
     - ``clk``
     - 382.270
     - 192.124
   * - functional
     - ``axi_clk``
     - 406.522
     - 205.934
   * - shift
     - ``clk``
     - 383.808
     - 195.343
   * - shift
     - ``axi_clk``
     - 404.014
     - 208.978

The sign-off of run r13 gives these margins at the ports, beyond the
budgets above. Input paths are not listed apart, and have at least the
worst setup and hold of the whole block in their mode and corner.

.. list-table:: Worst slack at the ports, r13 sign-off
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Slack (ps)
     - Path
   * - setup of the block, functional, SS
     - +53.3
     - from ``u_probe`` to ``u_jacobian``, so every input has at least this
   * - hold of the block, functional, FF
     - +4.1
     - ``s_axi_wdata[27]`` to a flop of ``u_axi``, so every input has at
       least this
   * - output setup, functional, SS
     - +156.9
     - to ``map_ready``
   * - output hold, functional, FF
     - +59.0
     - to ``s_axi_bresp[1]``
   * - input hold, shift, FF
     - +3.9
     - ``scan_in[5]`` to a flop of ``u_accum``
   * - ``axi_rst_n`` to ``s_axi_rvalid``, shift, SS
     - +475.2
     - the combinational path of Resets

The hold margin at ``scan_in`` in shift is the smallest of the block, so the
top must meet the minimum delay of 0 on the scan inputs without relying on
any margin inside the macro.

Power
-----

Supply grid
~~~~~~~~~~~

The supplies are one ``VDD`` and one ``VSS``. Their pins are the M8 and M9
straps of the macro's grid, which the top joins from above or at the edges.
No other layer of the grid is a pin.

.. list-table:: Supply straps, from ``flow/settings.tcl`` and the LEF of release 2.0
   :header-rows: 1
   :widths: 10 14 12 14 16 16 18

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a rail (um)
     - ``VSS`` centres (um)
     - ``VDD`` centres (um)
     - Extent
   * - M8
     - horizontal
     - 1.6
     - 25.0
     - y = 4.0 + 25k, k = 0 to 9
     - y = 7.2 + 25k, k = 0 to 9
     - full width below the notch, x = 0 to 166.832 beside it
   * - M9
     - vertical
     - 1.6
     - 24.9
     - x = 1.3 + 24.9k, k = 0 to 11
     - x = 4.5 + 24.9k, k = 0 to 11
     - full height west of the notch, y = 0 to 126.44 below it

The settings give M8 as 1.6 um wide at a 25 um pitch with an offset of 4.0
um, and M9 as 1.6 um wide at a 24.9 um pitch with an offset of 1.3 um, with
1.6 um between the two rails, so each ``VSS`` strap is followed 3.2 um
further on by its ``VDD`` strap. The twelve M9 pairs span the whole width,
so that a bump column at either edge finds a strap of its rail. Straps
beside the notch stop 1 um short of it. A top grid on M8 or M9 that
continues these straps, or drops onto them with vias from above, must use
the same pitch at these offsets from the macro's origin. The straps and the
pins end at the die edge.

IR drop
~~~~~~~

The IR analysis feeds the grid as the chip's bumps would, and not over whole
straps. Each rail has bumps on a 50 um grid, centred on the die, and the two
rails' grids are offset by 25 um in both directions. Each bump is taken as a
16 um pad, and the M9 strap of its rail nearest the bump gets three feed
points, at the pad's centre and 8 um either side. Bumps over the notch feed
nothing. ``flow/feed_points.py`` writes the points from the routed layout
into ``signoff/smr.power.toml``, which holds 26 bumps for ``VDD`` and 21 for
``VSS`` in run r13. The current is that of the sign-off's power figure at
TT, with 6 mW for each 256x256 SRAM and 2 mW for the pose table (see Power
consumption).

.. list-table:: Static IR drop inside the macro at 0.7 V, r13 sign-off
   :header-rows: 1
   :widths: 10 12 12 36 30

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst point
     - Left to the top
   * - ``VDD``
     - 1.88
     - 13.2
     - map bank 1 at (262.865, 41.904)
     - 1.12% (7.8 mV)
   * - ``VSS``
     - 1.92
     - 13.4
     - map bank 1 at (262.865, 41.904)
     - 1.08% (7.6 mV)

The chip's budget is a static drop of 3% of the supply on each rail. The
macro's drop counts from its M9 straps under the bumps, so the top may
spend only the rest, the last column, on everything above those straps:
package, bumps and its own grid down to the macro.

Both rails drop most at map bank 1 in the southeast corner, the largest
load furthest from the bumps of the notch's edge. In run r08, which preceded
release 1.0, the M9 pairs ended 22 um short of the east edge, so the ``VSS``
bump column at x = 277.4 um found no strap and ``VSS`` dropped 2.94%. A bump
grid coarser than the assumed one, or one placed differently on the block,
changes the feed of the analysis, which must then be run again with the
top's real bumps.

Power consumption
~~~~~~~~~~~~~~~~~

The power of the routed macro at TT, from the own power check of the r13
sign-off build, with the testbench's activity in three windows:

.. list-table:: Power at TT, run r13
   :header-rows: 1
   :widths: 18 20 16 14 16 16

   * - Load
     - Window (ns)
     - Standard cells (mW)
     - Of it clock (mW)
     - SRAMs, Liberty (mW)
     - Cells, share of full load
   * - idle
     - 19,520 to 24,520
     - 1.344
     - 1.017
     - 19.732
     - 8.5% (at most 15%)
   * - ingest-only
     - 18,177 to 33,569
     - 1.867
     - 1.238
     - 19.733
     - 11.8% (at most 30%)
   * - full load
     - 39,244 to 54,519
     - 15.846
     - 3.102
     - 19.751
     -

Each window is simulated on the netlist of the routed layout in a run of its
own, and each run first replays the phases before its window, so every
window follows at least one full iteration. The idle window holds 5,000
cycles in which nothing runs, with every clock gate closed except that of
the map port, which ``map_ready`` keeps open. The ingest-only window streams
a sweep at one point word every 40 cycles with no iteration running. The
full-load window holds four iterations back to back. The standard cells are
measured with that activity on the extracted layout, and the SRAM column is
the power of the SRAMs' typical-only Liberty views.

Every functional register is known in these windows. What stays unknown is
the SRAM read data after a cycle without chip enable, and the logic that the
data reaches before a register (12.7% of the net time in idle and
ingest-only, 6.4% at full load). A real SRAM holds its output, so the
switching from one read to a read after such a cycle is not counted, and
the standard-cell figures are low by that part. The 66 spare flops stay
unknown as well, because the enable of their clock gate starts unknown in
the simulation, where silicon closes the gate at the first clock edge. The
693 spare cells leak 97 nW at TT (Spare cell groups), which the table
includes.

The sign-off's power check runs the same full-load window and adds the
stated 6 mW for each 256x256 SRAM and 2 mW for the pose table to the SRAMs'
Liberty power. It gives 75.495 mW in all, of it 58.618 mW in the SRAMs and
16.877 mW in the standard cells (r13 sign-off). At the 0.7 V supply that is
75.495 mW / 0.7 V = 108 mA, the current of the IR analysis above.

Test
----

Scan uses eight chains from ``scan_in[k]`` to ``scan_out[k]``. In functional
operation ``scan_en`` is 0, ``scan_in`` is ignored and ``scan_out`` is
driven by the last flop of each chain. For shift, ``scan_en`` is held at 1 and both
clock ports carry the 100 MHz scan clock. Every clock gate takes
``scan_en`` on its test enable (``SE`` of the 180 ``ICGx1`` gates), so every
gate is open in shift. All 10,541 flops of run r13, 66 of them spare flops,
are ``SDFHx1`` scan flops, which shift from ``SI`` to the inverted output
``QN``, so the data inverts from flop to flop.

.. list-table:: Scan chains, from ``smr_scan.txt`` of run r13
   :header-rows: 1
   :widths: 12 22 22 14 30

   * - Chain
     - Input
     - Output
     - Flops
     - Lockup
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,317
     - ``scan_lockup_0`` after flop 97
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,318
     -
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,317
     -
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,318
     -
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,318
     -
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,317
     -
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,318
     -
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,318
     -

Chain 0 starts with the 97 ``axi_clk`` flops and passes to the ``clk`` flops
through its one lockup latch, ``scan_lockup_0``, a ``DLLx1`` on ``axi_clk``.
The other chains are clocked by ``clk`` alone. The order of the flops in
every chain is listed in ``smr_scan.txt`` (see Views).

``scan_en`` has no timing arc, because both modes hold it constant. The
top's test control must therefore let ``scan_en`` settle over its own tree
before the first shift edge and before a capture edge.

Checks left to the top
----------------------

Antennas
   The kit has no antenna rules, so neither the flow's antenna repair nor
   the sign-off's antenna check judged anything, and the LEF gives no
   antenna area on any pin. The top must check antennas on the merged GDS
   with the rules of its process, on the macro's own nets and on the top's
   wires into the macro's inputs, and protect those inputs on its side.

SRAM views
   The seven SRAM macros have a typical Liberty view only. The macro is
   timed with it at every corner, with a 10% derate in place of the 5% of
   the cells, and its power counts the typical view and the stated 6 mW and
   2 mW. Timing through the SRAMs at SS and FF and all SRAM power are
   therefore estimates, and the top must time and analyze the macro again
   with the memories' real views. The GDS holds the SRAMs as empty cells of
   their names, so the memories' layout must be merged before the chip's
   DRC and LVS.

The L in the top's tools
   A placer sees the notch as free only if the top's technology LEF defines
   a layer of type ``OVERLAP``, which the kit's does not, and the router used
   here cannot add one from a second LEF. The trial top (``make trial-top``)
   reads a copy of the kit's technology LEF with that layer added, which it
   writes into its build folder. A top that reads the kit's file unchanged
   takes the macro as its box and must judge the front-end's placement in
   the notch against the ``outline`` property instead.

``scan_en``
   Its settling before shift and capture is not timed by the macro (see
   Test).

Release 3.4 at the top
----------------------

Release 3.4 is the layout of release 3.3 with new Liberty views (Release
notes, Release 3.4). The GDS, LEF, netlists, SPEF (but for its date line),
scan chains and both SDCs are those of release 3.3; only ``smr_ss.lib``, ``smr_tt.lib`` and
``smr_ff.lib`` change. The 3.3 views took the router's timing of gate inputs
that carry one signal, which asked up to 14.8 ps (SS) more hold at
``s_axi_araddr[3]`` than the layout needs; the 3.4 views time them as the
sign-off does, and agree with the routed layout within 0.81 ps over the
sampled port paths at SS, TT and FF (run r34, own view check). A top that
integrated release 3.3 swaps the three Liberty files and times its port
paths again; it may find less hold padding needed at the AXI inputs. The
arrivals, budgets, power and IR figures of Release 3.3 at the top hold for
release 3.4. Release 3.4 is commit 5a3a992, signed off by run r35.

Release 3.3 at the top
----------------------

Release 3.3 is release 3.2 with two faults of the register port mended in
the RTL (Release notes, Release 3.3). A write to an unmapped or unaligned
alias of a ``NEXT_*`` word now answers SLVERR and writes nothing, and the
slave takes a transfer only at an edge where its valids and readies are all
1, so a master that drops its valids as it enters reset with
``axi_rst_n`` leaves every register as it was, whatever its address and data
lines then carry (Interface, Register port and Resets). Nothing that a
correct master does is answered differently. ``ID`` still reads 0x534D_5202,
so software cannot tell release 3.3 from 3.2 by it. The clocks, constraints,
pins, outline and abstract are those of release 3.2: the LEF is that of
releases 3.0 to 3.2 byte for byte, so a top that integrated release 3.2 takes
release 3.3 with new timing views, a new GDS and netlists. It is a new
placement and routing of the same floorplan, so every mask changes. Release
3.3 is commit 38778be. Run r32 gave it SIGNOFF PASS, but its view check
missed (below), so ``make signoff`` exited 2 and release 3.3 is not signed
off; release 3.4 replaces its Liberty views (Release 3.4 at the top).

.. list-table:: What release 3.3 changes for the top
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change
   * - ``smr.lef``
     - none
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - new arcs, leakage and pin loads of the new layout; the AXI valids now
       reach the slave's commit registers and its request gate within the
       cycle
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - the budgets of release 3.0 with the clock arrivals of the 3.3 layout
   * - ``smr.gds``, ``smr.v``, ``smr_supply.v``, ``smr.spef``, ``smr_scan.txt``
     - a new layout in the floorplan of release 3.2 (every memory, the grid
       and the supply pins in place); 8 chains of 1,318 or 1,319 flops in a
       new order

.. list-table:: Arrivals and budgets in the standalone SDC of release 3.3, run r30 (ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - SS (maximum delays)
     - FF (minimum delays)
   * - ``clk`` arrival
     - 370.548 late (``u_map_bank1.g_entry[0].common[2]``)
     - 177.924 early (``u_transform.held_z[16]``)
   * - ``axi_clk`` arrival
     - 380.061 late (``u_axi.req_wdata[6]``)
     - 192.363 early (``u_axi.req_wdata[16]``)
   * - point-stream inputs / ``pt_ready``
     - 720.548 input, -20.548 output
     - 177.924 input, -177.924 output
   * - map-stream inputs / ``map_ready``, ``irq``
     - 870.548 input, 129.452 output
     - 177.924 input, -177.924 output
   * - AXI4-Lite inputs / outputs
     - 1,280.061 input, 519.939 output
     - 192.363 input, -192.363 output
   * - ``axi_rst_n`` to ``s_axi_bvalid``, ``s_axi_rvalid``
     - 983.939 (1,364 less the late ``axi_clk`` arrival)
     -
   * - reset ports to their synchronizers
     - 909, without clock latency
     -

The top must time each port path again with the 3.3 Liberty views and its
own delays, as for release 3.2, and keep the 20 ps limit on the skew between
the two clock ports. The 3.3 Liberty hold of ``s_axi_araddr[3]`` is 14.8 ps
(SS), 10.4 ps (TT) and 7.6 ps (FF) more pessimistic than the layout itself
(run r31, own view check), and other bits of the AXI inputs may be off in the
same way; the 3.4 views replace them.

Power of the block in the three windows of the power check, at TT with the
bench at 0.909 ns, run r31 (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window
     - Standard cells
     - SRAMs
     - Block
     - Release 3.2 block
   * - idle
     - 1.317
     - 0.902
     - 2.220
     - 2.172
   * - ingest-only
     - 1.868
     - 0.964
     - 2.832
     - 2.801
   * - full load
     - 17.535
     - 11.071
     - 28.606
     - 28.139

The macros' clock duty is that of release 3.2: none in idle, 0.4% and 1.7%
at point buffer 1 and the pose table in ingest-only, 80.5 to 80.8% at the
map banks and 6.7% at point buffer 0 at full load. The sign-off's power at
full load, with 6 mW stated for each 256 x 256 macro and 2 mW for the pose
table, is 68.502 mW (release 3.2: 67.909 mW).

Static IR drop of the 3.3 layout, with the feed points of the same bumps and
the current of its own power figure: ``VDD`` 1.46% (10.3 mV, at map bank 0)
and ``VSS`` 1.43% (10.0 mV, at a clock buffer beside map bank 0), against
1.45% and 1.44% in release 3.2, so the top keeps at least the share that the
release 2.1 notes leave it.

Release 3.2 at the top
----------------------

Release 3.2 is release 3.1 with map bank 0 moved against the notch's south
edge and the channel to map bank 1 narrowed, so that no global route over a
memory passes its capacity (Release notes, Release 3.2). The RTL, function,
``ID`` (0x534D_5202), clocks, constraints, pins, outline and abstract are
those of release 3.1: the LEF is that of releases 3.0 and 3.1 byte for byte,
so a top that integrated release 3.1 takes release 3.2 with new timing
views, a new GDS and netlists. It is a new placement and routing, so every
mask changes. Release 3.2 is commit d0c4c7b, signed off by run r29.

.. list-table:: What release 3.2 changes for the top
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change
   * - ``smr.lef``
     - none
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - new arcs, leakage and pin loads of the new layout
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - the budgets of release 3.0 with the clock arrivals of the 3.2 layout
   * - ``smr.gds``, ``smr.v``, ``smr_supply.v``, ``smr.spef``, ``smr_scan.txt``
     - a new layout: map bank 0 at x = 202.608 to 235.858 um, y = 43.2 to
       127.2 um (3.1: x = 182.736, y = 0); the other memories, the grid and
       the supply pins as in release 3.1; 8 chains of 1,318 or 1,319 flops
       in a new order

The memories are black boxes to the top, so the new place of map bank 0
changes nothing it keeps clear; the macro ends 0.24 um below the notch's
south edge, and the notch stays free on every layer.

.. list-table:: Arrivals and budgets in the standalone SDC of release 3.2, run r27 (ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - SS (maximum delays)
     - FF (minimum delays)
   * - ``clk`` arrival
     - 368.238 late (``u_map_bank1.g_entry[2].word[6]``)
     - 182.430 early (``u_map_bank1.read_kz[2]``)
   * - ``axi_clk`` arrival
     - 377.916 late (``u_axi.req_wdata[26]``)
     - 191.029 early (``u_axi.req_wdata[26]``)
   * - point-stream inputs / ``pt_ready``
     - 718.238 input, -18.238 output
     - 182.430 input, -182.430 output
   * - map-stream inputs / ``map_ready``, ``irq``
     - 868.238 input, 131.762 output
     - 182.430 input, -182.430 output
   * - AXI4-Lite inputs / outputs
     - 1,277.916 input, 522.084 output
     - 191.029 input, -191.029 output
   * - ``axi_rst_n`` to ``s_axi_bvalid``, ``s_axi_rvalid``
     - 986.084 (1,364 less the late ``axi_clk`` arrival); 2,086.399 in shift
     -
   * - reset ports to their synchronizers
     - 909, without clock latency
     -

The top must time each port path again with the 3.2 Liberty views and its
own delays, as for release 3.1, and keep the 20 ps limit on the skew between
the two clock ports.

Power of the block in the three windows of the power check, at TT with the
bench at 0.909 ns, run r27 (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window
     - Standard cells
     - SRAMs
     - Block
     - Release 3.1 block
   * - idle
     - 1.270
     - 0.902
     - 2.172
     - 2.198
   * - ingest-only
     - 1.836
     - 0.964
     - 2.801
     - 2.840
   * - full load
     - 17.059
     - 11.079
     - 28.139
     - 28.375

The macros' clock duty is that of release 3.1: none in idle, 0.4% and 1.7%
at point buffer 1 and the pose table in ingest-only, 80.5 to 80.8% at the
map banks and 6.7% at point buffer 0 at full load. The SRAM figures rest on
the kit's views, as the notes of release 3.1 say. The sign-off's power at
full load, with 6 mW stated for each 256 x 256 macro and 2 mW for the pose
table, is 67.909 mW (release 3.1: 68.243 mW).

Static IR drop of the 3.2 layout, with the feed points of the same bumps and
the current of its own power figure: ``VDD`` 1.45% (10.2 mV, at map bank 0)
and ``VSS`` 1.44% (10.1 mV, at a clock buffer beside map bank 0), against
1.38% and 1.21% in release 3.1. Map bank 0 now stands against the notch,
where no bump feeds it from above. Both stay below those of release 3.0
(1.50% and 1.53%), so the top keeps at least the share that the release 2.1
notes leave it.

Release 3.1 at the top
----------------------

Release 3.1 is release 3.0 with the clock of each of the seven SRAM macros
gated by its accesses. The function, ``ID`` (0x534D_5202), clocks, pins,
outline and abstract are those of release 3.0: the LEF is that of release
3.0 byte for byte, so a top that integrated release 3.0 takes release 3.1
with new timing views, a new GDS and netlists. It is a new placement and
routing, so every mask changes. Release 3.1 is commit d51c383, signed
off by run r25 (Release notes, Release 3.1).

.. list-table:: What release 3.1 changes for the top
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change
   * - ``smr.lef``
     - none
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - new arcs, leakage and pin loads of the new layout
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - the budgets of release 3.0 with the clock arrivals of the 3.1 layout
   * - ``smr.gds``, ``smr.v``, ``smr_supply.v``, ``smr.spef``, ``smr_scan.txt``
     - a new layout with seven more clock gates, one beside each SRAM's
       clock pin; the grid and supply pins as in release 3.0; 8 chains of
       1,318 or 1,319 flops in a new order

The standalone SDC of release 3.1 (``views/smr_func.sdc``, run r23) adds the
arrival at the register nearest the mean to every budget, as before:

.. list-table:: Arrivals and budgets in the standalone SDC of release 3.1, run r23 (ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - SS (maximum delays)
     - FF (minimum delays)
   * - ``clk`` arrival
     - 388.450 late (``u_deskew.feed_point[52]``)
     - 190.854 early (``u_jacobian.product[1][30]``)
   * - ``axi_clk`` arrival
     - 390.344 late (``u_axi.req_wdata[31]``)
     - 197.833 early (``u_axi.req_wdata[7]``)
   * - point-stream inputs / ``pt_ready``
     - 738.450 input, -38.450 output
     - 190.854 input, -190.854 output
   * - map-stream inputs / ``map_ready``, ``irq``
     - 888.450 input, 111.550 output
     - 190.854 input, -190.854 output
   * - AXI4-Lite inputs / outputs
     - 1,290.344 input, 509.656 output
     - 197.833 input, -197.833 output
   * - ``axi_rst_n`` to ``s_axi_bvalid``, ``s_axi_rvalid``
     - 973.656 (1,364 less the late ``axi_clk`` arrival); 2,072.809 in shift
     -
   * - reset ports to their synchronizers
     - 909, without clock latency
     -

The top must time each port path again with the 3.1 Liberty views and its
own delays, as for release 3.0, and keep the 20 ps limit on the skew between
the two clock ports.

Power of the block in the three windows of the power check, at TT with the
bench at 0.909 ns, run r24 (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Window
     - Standard cells
     - SRAMs
     - Block
     - Release 3.0 block
   * - idle
     - 1.296
     - 0.902
     - 2.198
     - 23.057
   * - ingest-only
     - 1.876
     - 0.964
     - 2.840
     - 23.602
   * - full load
     - 17.266
     - 11.109
     - 28.375
     - 39.287

In idle no macro takes a clock edge and the SRAMs draw their leakage
(0.129 mW each). At full load the map banks' gates open in 80.6% of cycles
and point buffer 0's in 6.7%; the other two macros take no edge.

The SRAM figures rest on the kit's views, which charge the clock pin's
internal energy on every edge whatever the chip enable holds. That is why
an ungated macro drew its clock power in idle, and why the gates save it. A
memory whose own view charges less while its chip enable is low would save
less from the gates, so the top redoes its power analysis with the views of
the memories that it builds. The sign-off's power at full load, with 6 mW
stated for each 256 x 256 macro and 2 mW for the pose table, is 68.243 mW
(release 3.0: 79.242 mW).

Static IR drop of the 3.1 layout, with the feed points of the same bumps and
the current of its own power figure: ``VDD`` 1.38% and ``VSS`` 1.21%, both
below those of release 3.0 (1.50% and 1.53%), so the top keeps at least the
share that the release 2.1 notes leave it.

Release 3.0 at the top
----------------------

Release 3.0 runs ``clk`` at 1.1 GHz (0.909 ns) and ``axi_clk`` at 550 MHz
(1.818 ns), still ``clk`` divided by two outside the macro with each rising
edge on a rising edge of ``clk``; scan shift stays at 100 MHz. It is a new
placement and routing of the 2.1 function, so every mask changes, but the
abstract stays: the LEF equals that of release 2.1 but for its first line,
so the top's floorplan, pin access, bumps and supply connections stay
valid, and a top that integrated release 2.1 takes release 3.0 with new
timing views, a new GDS and netlists. The function, ``ID`` (0x534D_5202) and
``MATCH_GATE`` are those of release 2.1. Release 3.0 is commit d89d5df,
signed off by run r22 (Release notes, Release 3.0).

.. list-table:: What release 3.0 changes for the top
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change
   * - ``smr.lef``
     - first line only
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - new arcs, leakage and pin loads, timed at the new periods
   * - ``smr_func.sdc``
     - the new periods, the port budgets in picoseconds as before, the reset
       bounds at 909 ps and the bound of ``axi_rst_n`` to the AXI valids at
       1,364 ps, with the clock arrivals of the 3.0 layout
   * - ``smr_shift.sdc``
     - the reset bounds at 909 ps and 2,464 ps, with the 3.0 arrivals
   * - ``smr.gds``, ``smr.v``, ``smr_supply.v``, ``smr.spef``, ``smr_scan.txt``
     - a new layout on every layer; the M8 and M9 straps and the supply
       pins as before, the M7 straps at half the pitch; the chains hold
       10,546 flops (the five registers of the 2.1 function are now
       functional flops, where release 2.1 built them from spare flops) in
       8 chains of 1,318 or 1,319, in a new order

The port budgets keep the external delays of every release in picoseconds
(point stream 350, map stream 500, AXI4-Lite 900, interrupt 500, scan ports
500 in functional mode), because the front-end, the fabric and the CPU's
bus do not get faster with this block. The block's own share of each port
path shrinks by the 91 ps (182 ps for AXI) that the periods lose, so the
top must time each port path again with the 3.0 Liberty views and its own
delays, and keep its side of every path within the external delay above.
The 20 ps limit on the skew between the two clock ports stays, and the
top's tree must deliver ``axi_clk`` at 550 MHz with the same phase rule.

The standalone SDC of release 3.0 (``views/smr_func.sdc``, run r21) adds the
arrival at the register nearest the mean to every budget, as before:

.. list-table:: Arrivals and budgets in the standalone SDC of release 3.0, run r21 (ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - SS (maximum delays)
     - FF (minimum delays)
   * - ``clk`` arrival
     - 394.778 late (``u_map_bank1.g_entry[1].word[12]``)
     - 196.486 early (``u_transform.g_five.product[1][4]``)
   * - ``axi_clk`` arrival
     - 394.253 late (``u_axi.req_wdata[21]``)
     - 199.708 early (``u_axi.req_wdata[28]``)
   * - point-stream inputs / ``pt_ready``
     - 744.778 input, -44.778 output
     - 196.486 input, -196.486 output
   * - map-stream inputs / ``map_ready``, ``irq``
     - 894.778 input, 105.222 output
     - 196.486 input, -196.486 output
   * - AXI4-Lite inputs / outputs
     - 1,294.253 input, 505.747 output
     - 199.708 input, -199.708 output
   * - ``axi_rst_n`` to ``s_axi_bvalid``, ``s_axi_rvalid``
     - 969.747 (1,364 less the late ``axi_clk`` arrival); 2,071.042 in shift
     -
   * - reset ports to their synchronizers
     - 909, without clock latency
     -

The budgets count from the clock ports, so an output delay below zero, as
for ``pt_ready``, means only that the macro's own insertion delay is larger
than the 350 ps that the top keeps for its side. What the top must time
again is every
port path against its own delays with the 3.0 Liberty views, the two clock
ports' skew, ``scan_en``'s settling (see Test), and its IR drop within the
share below.

Static IR drop of the 3.0 layout, with the feed points of the same bumps and
the current of its own power figure (79.2 mW at TT, run r21): ``VDD``
1.50% and ``VSS`` 1.53%, both at or below those of release 2.1 (1.88% and
1.92%), so the top keeps at least the share that the release 2.1 notes leave
it (1.12% and 1.08%). The grid below M8 carries M7 straps at half the pitch
of release 2.1; the M8 and M9 straps and the supply pins are unchanged.

Release 2.1 at the top
----------------------

Release 2.1 is commit 45f3c46, signed off by run r16 (Release notes, Release
2.1). It keeps the base layers of release 2.0, so a chip that carries
release 2.0 takes it with new metal masks alone. At that commit its views stand in
``views_eco/``, beside those of release 2.0 in ``views/``. The LEF equals
that of release 2.0 but for its first line, so the top's floorplan, pin
access and bumps stay valid.

.. list-table:: What release 2.1 changes for the top
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change
   * - ``smr.lef``
     - first line only
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - arcs, leakage and pin loads of the rewired layout, to be timed again
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - clock arrivals of the budgets' reference registers, as written from the
       2.1 layout
   * - ``smr.gds``
     - the wiring of 126 nets on M1 to M7 and their vias; M8, M9, V7, V8
       and every base layer as in release 2.0
   * - ``smr.v``, ``smr_supply.v``, ``smr.spef``
     - 60 spare cells wired in
   * - ``smr_scan.txt``
     - the same flops in the same order; the header names the 2.1 database

For the software the block has one new register and a new ID (Interface,
Registers). ``ID`` reads 0x534D_5202, so software can tell whether
``MATCH_GATE`` (0x02C) exists, and 0x02C now answers as a mapped register
where it answered SLVERR up to release 2.0. ``MATCH_GATE`` resets to 0,
which takes every nearest surfel as release 2.0 did, so software that never
writes it sees release 2.0's sums. A write takes effect at the next accepted
``START``.

Release 2.0 at the top
----------------------

A top that integrated release 1.1 takes release 2.0 with new timing views
and changes nothing else. The LEF differs from that of release 1.1 in its
first line alone, which names the database it was written from, so the
size, the ``OVERLAP`` polygon, every signal pin, the ``VDD`` and ``VSS``
pins and the obstructions are as they were, and the top's floorplan, pin
access and bumps stay valid. The Liberty views and the standalone SDC are
new, because the placement, the clock trees and the routing are new, and the
top must time the block again with them (see Timing models). The GDS, the
netlists, the SPEF and the scan-chain list are new as well.

.. list-table:: What release 2.0 changes for the top
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change
   * - ``smr.lef``
     - first line only
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - new arcs, leakage and pin loads from the new layout
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - new clock arrivals of the budgets' reference registers
   * - ``smr.gds``
     - new layout, with no shape outside the L
   * - ``smr.v``, ``smr_supply.v``, ``smr.spef``
     - new netlist with the spare cells
   * - ``smr_scan.txt``
     - 66 spare flops in the chains, which are now 1,317 or 1,318 flops
       long, and a new order

The longer chains are the one change that the chip's test must follow: its
patterns shift 1,318 bits a chain in place of 1,310. Inside the block the
M5 straps now end 0.369 um inside the south edge and 0.423 um inside the
north edge, on the pads of the outermost rail vias, where they ended 23 nm
outside both edges in release 1.1. M5 is covered by the obstructions, so the
abstract does not show it.

Spare cells
-----------

The layout carries 693 spare cells in 33 groups, for a fix in the metal
layers alone (Design specification, Spare cells). Each group holds
inverters, buffers, NAND2, NOR2, AOI, OAI, an AO22 that makes a mux with one
inverter, an XOR2, two scan flops, a clock gate with its enable gate and two tie
cells. Every
standard cell lies within 40 um of a group. Their inputs are tied, their
outputs are open, and the spare flops are on the scan chains with their
clock gate closed in functional operation. The top needs to do nothing for
them. They are in the netlist and the Liberty leakage (97 nW at TT), but
no functional port or arc reaches them. The groups and their places are
listed in Spare cell groups.

ECO stages
----------

Two ECO rounds run on the routed database after the final stage (``make
eco``). The first, ``flow/7_0_shift_eco.tcl``, repairs hold in shift mode,
and the second, ``flow/7_eco.tcl``, repairs the functional mode. Each
extracts the layout and reports the timing before the round, records the
pins of every net and the master, place and orientation of every cell, and
removes the fillers. The shift round repairs hold alone, with the shift
constraints and ``scan_en`` left free. The functional round repairs slew,
capacitance and fanout, setup with a margin and hold. Both keep 3 ps of hold
in hand as extra uncertainty, and both legalize the placement. The wires of
every net whose pins changed, or whose cells were moved or resized, are
taken off, and global and detailed routing route those nets again. The
fillers are put back. The functional round writes ``eco.def``, ``eco.v``
and, from a fresh extraction, ``eco.spef`` with the timing after the round,
and the GDS, the views and the IR feed points are made from ``eco.def``.

A functional ECO has no automatic patch. The RTL is changed first, and the
routed database is then changed to match by a script of database commands
that wires spare cells in, or adds or resizes cells, and connects and
disconnects their pins. A fix that uses spare cells alone changes no base
layer. The nets it touches are routed again as in the rounds above.
Because ``make eco`` rebuilds the rounds from the final stage, the script
must run as a stage of its own in the Makefile, or the next ``make eco``
would lose the change.

After either kind of ECO the netlist of the new database must be proved
equivalent to the RTL. ``make equiv`` proves the placed netlist against the
RTL, and after an ECO the same run is due on ``eco.v`` against the RTL as it
then stands. The Makefile has no target for that run yet, so it is made by
hand with ``eco.v`` in place of the placed netlist. After a functional ECO
the synthesized netlist that the sign-off compares against
(``build/smr/synth.v``) must also come from the new RTL. The sign-off's
equivalence and RTL checks then compare the ECO database with both. Any ECO
changes the layout, so the views are rebuilt and committed again (see
Views).

Views
-----

``make views`` writes the views from the database after the ECO rounds into
``build/smr/views``. The LEF, the Liberty files and the two SDC files are
also committed in ``views/``, and the sign-off compares them with the ones
just built. All six follow the layout, so they must be rebuilt and committed
again after any change to it.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - File
     - Content
     - Committed
   * - ``smr.gds``
     - layout, merged with the kit's cell layouts; the SRAMs stay empty
       cells of their names, since the kit has no layout for them
     - no
   * - ``smr.lef``
     - abstract: L outline, signal pins, ``VDD`` and ``VSS`` straps,
       obstructions
     - yes
   * - ``smr_ss.lib``, ``smr_tt.lib``, ``smr_ff.lib``
     - timing models at SS, TT and FF, with area and leakage
     - yes
   * - ``smr_func.sdc``, ``smr_shift.sdc``
     - standalone constraints of the two modes
     - yes
   * - ``smr.v``, ``smr_supply.v``
     - netlist without filler and decap cells, and netlist of every cell
       with its ``VDD`` and ``VSS`` pins
     - no
   * - ``smr.spef``
     - parasitics of the one RC corner
     - no
   * - ``smr_scan.txt``
     - scan chains: ports, length, lockup latch and flop order
     - no

The first line of each text view names the script that wrote it, and the
GDS is written by ``flow/6_2_gds.py``.

Abstract
~~~~~~~~

``SIZE`` is the bounding box, and the L is the ``OVERLAP`` polygon and the
macro property ``outline`` (see Outline and pins). The obstructions cover the
L on M1 to M7 except an opening of 0.072 um round each signal pin on its own
layer, and the notch is free on every layer. ``VDD`` and ``VSS`` are the M8
and M9 straps of the power grid. ``flow/checks/own_views_lef.py`` compares
the abstract with the routed layout and checks that every signal pin touches
the outline and can be reached across it by a minimum-width wire that keeps
the kit's spacing to the obstructions, as a router that honours
``USEMINSPACING OBS OFF`` takes it. It rejects the release 1.0 abstract
(``tests/cases/smr_1_0.lef``) with 399 misses.

Timing models
~~~~~~~~~~~~~

Each model is written from the routed layout and its parasitics, in a
session with that corner alone, because with several corners loaded the
fast model takes the slow clock-to-output. The models are written without
the port drivers of the constraints, which would otherwise count into every
arc. Each input has setup and hold arcs against its clock, each output a
clock-to-output arc, and ``axi_rst_n`` has a combinational arc to
``s_axi_bvalid`` and ``s_axi_rvalid``. The reset ports have setup arcs
from their ``set_max_delay`` and no hold arc. ``scan_en`` has a capacitance
and no arc, since both modes hold it constant, and so have the reserved bits
of ``map_data`` and ``pt_data``, which the block does not read. The setup
and hold arcs hold the derated paths inside the block, but the delay arcs
carry no OCV derate, so the top applies its own 5% to them as to any cell.
The arcs contain the block's clock tree, which reaches the register nearest
the mean arrival of ``clk`` 329.1 to 382.3 ps after the port at SS and 192.1
to 221.1 ps after it at FF (r13), with the port driven by the BUFx4 of the
constraints, and the top's tree must allow for that. The area is that of
the L (53,410.856 um2), and the leakage, of the standard cells and the
SRAMs, is 1.205 mW at SS, 0.931 mW at TT and 0.919 mW at FF (r13).

Constraints
~~~~~~~~~~~

The committed constraints count the port budgets from the register nearest
the mean clock arrival, which the sign-off's helper finds on the layout. The
standalone files time setup at SS and hold at FF exactly as the committed
ones do. At other corners the tree's latency differs, by up to 174 ps
between SS and FF at the late arrival of ``axi_clk`` (r13), which makes
input budgets pessimistic and output budgets optimistic there, so setup at
FF and hold at SS must be judged with the committed constraints.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

The kit's extraction rules hold one RC corner, so the one SPEF serves the
slow and the fast corner.
