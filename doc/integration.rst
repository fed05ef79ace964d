Integration notes
=================

``smr`` is delivered as a flat hard macro with its GDS, LEF, Liberty views for
the SS, TT and FF corners, gate-level netlist, SPEF and SDC. One instance sits
in the localization processor with the lidar front-end in its northeast
notch. These notes give what the chip top must provide.

Outline and pins
----------------

The macro is an L inside a 282.42 x 235.71 um box. The northeast notch,
112.968 x 106.11 um with its inner corner at (169.452, 129.6), is free on
every layer for the front-end. The point-stream pins lie
on the two notch edges near its inner corner. Map stream, AXI4-Lite,
interrupt, clocks, resets and scan pins lie on the south edge, west of the
map banks. The point-stream pins on the notch's west edge are on M4, and
every other signal pin is on M5. Signals inside the macro use M1 to
M7. M8 and M9 carry the supply straps, which are the macro's power pins
(``VDD`` and ``VSS``), and the top connects to them with its own M9 grid and
bumps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Frequency
     - Requirement
   * - ``clk``
     - 1.0 GHz
     - from the core clock tree
   * - ``axi_clk``
     - 500 MHz
     - ``clk`` divided by two outside the macro, rising edges on rising
       edges of ``clk``
   * - both, in scan shift
     - 100 MHz
     - one scan clock on both ports

The two clocks are synchronous inside the macro, and paths between them are
timed with both ports taken as aligned. The skew between the two clock ports
at the macro boundary must stay within 20 ps at every corner. The macro's
constraints add those 20 ps to the setup and hold uncertainty of every path
between the clocks, in both directions, so a top that keeps this limit needs
no further margin.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized
inside the macro. After power-up both must be held low for at least four
``axi_clk`` cycles with both clocks running. Either reset can be asserted
alone at any time. A core reset makes the macro answer any open register
transaction with SLVERR. An AXI reset leaves the core and ``irq`` running.
The exact edges are in Interface, section Resets.

Port timing
-----------

The macro's ports are budgeted against the mean clock arrival at its
registers. The top must meet these external delays, at SS with 30 ps of
setup and 8 ps of hold uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External delay
     - Note
   * - point stream
     - 350 ps
     - the front-end abuts the notch
   * - map stream
     - 500 ps
     - crosses the fabric
   * - AXI4-Lite
     - 900 ps of 2 ns
     - both directions
   * - ``irq``
     - 500 ps
     -

Power
-----

The supplies are one ``VDD`` and one ``VSS``. The static IR drop inside the
macro is within 3% of the supply on each rail, analyzed with feed points on
the M9 straps at a 50 um bump pitch for each rail and with 6 mW for each
256x256 macro and 2 mW for the pose table. That 3% is the macro's share
only. The top's own grid and bumps add their drop on top of it, so the chip's
IR budget must be split between the levels, as the method of
"Self-Consistent Thermal-Aware Hierarchical Power/Ground Networks
Optimization", section 4.2 (Hierarchical Power/Ground Design), describes.

The power of the routed macro at TT, from run r03, with the testbench's
activity for each load:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Standard cells (mW)
     - SRAMs, Liberty (mW)
     - Share of full load, cells
   * - idle, clocks running
     - 1.15
     - 19.73
     - 6.9%
   * - ingest-only, one point per 40 cycles
     - 1.63
     - 19.73
     - 9.7%
   * - full load, back-to-back iterations
     - 16.72
     - 19.75
     -

The SRAM figures come from the typical-only Liberty views and are estimates.
The sign-off's power check, which counts the SRAMs' Liberty power and the
stated 6 mW for each 256x256 macro and 2 mW for the pose table, gives 76.4 mW
at full load, of it 58.6 mW in the SRAMs.

Test
----

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted
with ``scan_en`` at 1 and both clock ports on the scan clock. Clock gates
open when ``scan_en`` is 1. The chain order is written with the netlist.
