r02: first pass to GDS
======================

The flow ran from synthesis through clock trees, routing, fill, GDS, views
and one ECO round on the RTL as it stood between commits 7d37492 and
19a0819, on the trial outline of 270 x 225 um, with 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 16 16

   * - Stage
     - Cells
     - Area with macros (um2)
     - WNS at SS (ps)
     - Hold at FF (ps)
   * - synthesized
     - 54,734
     - 26,076
     - -124 (estimate)
     -
   * - placed
     - 58,792
     - 27,618
     - -119 (ideal clocks)
     -
   * - clock tree and repair
     - 65,788
     - 28,326
     - +10.2
     - +14.4
   * - global route and repair
     - 68,161
     - 28,566
     - +26.3
     - +8.3
   * - routed
     - 68,161
     - 28,566
     - +26.1
     - +10.6

Cells exclude taps, fill and macros. Global routing had no overflow. The
clock tree of ``clk`` had 43 ps of skew and 325 ps of mean insertion at SS,
``axi_clk`` 3 ps and 336 ps, and the two trees met within 11 ps. The
memories were clocked 19 to 46 ps ahead of the mean flop.

A partial sign-off run on this layout failed four checks:

.. code-block:: text

   fail shorts: 10 shorts: VSS to map_data[26] on M5 at 97.548 0.036 um, ...
   fail output_setup/shift/SS: -0.57433 ns (at least 0), axi_rst_n to s_axi_bvalid
   fail port_buffers: 59 ports meet logic with no buffer or pad between
   fail slew/func/SS: 2 pins over; worst u_issue.u_gate_point.u_icg/SE 0.3263 ns

Causes and fixes:

- The south-edge pins were placed on M5 before the grid, and VSS straps on M5
  ran over ten of them. The pins move off the strap columns.
- In shift mode the 1,500 ps bound from ``axi_rst_n`` to the AXI valids lay
  under the 2,000 ps output delay of that mode. The shift constraints get a
  bound that counts that delay.
- Ports met logic directly. The clock-tree stage now buffers every port, and
  ``scan_en`` gets its own buffer tree.
- Utilization over the L core was 57% against the planned 53%, so the
  outline is scaled at freeze.

Not run: DRC and LVS decks, power, IR drop.
