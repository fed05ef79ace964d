r13: the base-layer respin of release 2.0
=========================================

Run r13 cloned commit a1cb67d into an empty folder, linked an empty build,
built the views with ``make views THREADS=8``, copied the built LEF,
Liberty and SDC into ``views/`` (the sign-off's ``rebuilt`` check compares
them), and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The lines
that decide are in ``runs/r13_signoff.txt``::

   PASS  equiv        6 of 6 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 1591 s
   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the run's figures to ``runs/signoff.csv`` and compared
none, and ``frozen`` has nothing to judge, since the configuration no
longer freezes a start. Every own script passed (below).

Edge rows
---------

The rows stand back one row from the south and north edges. The outline
check, without its edge-row exception, passes on the r13 stream and rejects
the stream of release 1.1, built by the flow at commit 5658b6d in the same
session, with 13 layers outside the L::

   38 drawn layers of .../edges.gds against the L
   MISS M5 (50/0): 50 shapes outside the L, within 0.240 -0.023 243.360 233.303 um
   MISS M1 (19/0): 4 shapes outside the L, within 0.000 -0.009 244.188 233.289 um
   MISS V1 (21/0): 7404 shapes outside the L, within 0.009 -0.009 244.170 233.289 um
   MISS GATE (7/0): 4937 shapes outside the L, within 0.017 -0.005 244.171 233.285 um
   misses 13

Its bad case, the r13 layout with one row put back on the south edge and
16 decap cells in it (``tests/edge_row_back.py``), fails on M1, V0, GATE and
two base layers, as it should. The stand-back takes 120.8 um2 of rows,
about 85 um2 of it outside the memories, and the sign-off now measures the
core over the rows, 65,102 um2 in place of 65,253 um2.

Congestion
----------

The first layout with the new pins and rows had 10 gcell edges over
capacity in both global routes, all in the gcell column beside the west
notch pins (x = 167.01 to 167.58 um, y = 140.8 to 151.1 um)::

   violation type: Horizontal congestion
       srcs: net:_009626_ net:net5523 net:pt_data[13]
       comment: capacity:2 usage:3 congestion:1

The pins now end on the notch edge, in gcells that the notch blockage
takes almost whole, and cells of the de-skew logic stood up to the last
site of each row there. A soft keep-out of 2 um along each notch edge over
its pins cleared all ten. The four edges of release 1.1 (two over map bank
0, where bank 1's pin wires cross it on M6, one at bank 0's pin edge, one
beside point buffer 1) did not come back with the new placement. Both
global routes of r13 end with no gcell edge over its derated capacity. The
tightest spot of the repaired route is again bank 0's pin edge, at 95% of
what detailed routing can fill::

   [INFO GRT-9011] Tightest area (182.4, 74.1) (184.7, 76.4) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

Setup
-----

Setup at SS is +53.3 ps at sign-off, against +47.4 ps in release 1.1.
The worst path now runs between units, from ``u_probe.res_normal[10]`` to
``u_jacobian``. The transform multiplier of release 1.1
(``u_transform.g_five.mul_a`` to ``product``), behind two clock gates, is
the fourth at +60.0 ps. In the flow's extraction the same path gained 12.7
ps over release 1.1. Of that, 3.1 ps came from its clock, because the
launch branch arrives 19.4 ps after the capture branch plus its
reconvergence credit where it arrived 22.5 ps after it, and the rest from
its data path. The branch's insertion fell from 393 to 387 ps. No change
was made to the clock tree for it.

Spare cells
-----------

33 groups of 21 cells, 693 in all (88.5 um2, 97 nW at TT). The farthest
standard cell is 34.6 um from a group's centre, within the check's 40 um,
and the check rejects the layout with one group taken out
(``make check-spares-bad``). Two enables of the spare clock gate were tried
and failed the sign-off on the layouts of this release before it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Enable of the spare clock gate
     - Sign-off
   * - tied low
     - ``constrained`` failed, 44 chain inputs after spare flops unconstrained
       in both modes; ``equiv`` failed, 44 of 66 spare flops' next states
       undecided
   * - the first spare flop's output, its D tied high
     - ``equiv`` failed, 26 second spare flops undecided
   * - OR of both spare flops' outputs, both D tied high
     - ``constrained`` 19 of 19, ``equiv`` 6 of 6

The equivalence check of the placed netlist against the RTL (``make
equiv``) passed with the spares in.

Hold in both modes
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (r12)
     - r13
   * - worst hold at FF, functional, sign-off
     - +4.4 ps
     - +4.1 ps
   * - worst hold at FF, shift, sign-off
     - +0.5 ps (``scan_in[3]``)
     - +3.9 ps (``scan_in[5]``)
   * - worst scan input hold in shift, ``make mode-hold``
     - +3.9 ps (``scan_in[3]``)
     - +10.6 ps (``scan_in[5]``)
   * - hold cells of the functional repairs
     - 981 after the tree, 285 at global route, 9 in the eco round
     - 1,377, 334, 0
   * - hold cells of the shift repairs
     - none (no shift repair)
     - 0 after the tree, 7 in the eco round

The worst functional hold is an AXI write-data input port and the worst
shift hold a scan input, ``scan_in[5]``, where each eco round's 3 ps in
hand meets the gap between the flow's timing and the sign-off's. For the
scan inputs that gap is wide: ``make mode-hold`` gives ``scan_in[5]``
+10.6 ps, and the sign-off +3.9 ps.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (r12)
     - r13
   * - setup at SS / scan shift setup at SS
     - +47.4 / +477 ps
     - +53.3 / +475 ps
   * - standard cells: synthesized / placed / routed
     - 53,206 / 56,665 / 61,860
     - 53,206 / 56,782 + 693 spare / 62,443
   * - cell area, utilization over the L
     - 9,407.1 um2, 52.2%
     - 9,511.0 um2, 52.4%
   * - standard-cell power at TT: idle / ingest / full
     - 1.285 / 1.795 / 15.807 mW (8.1% / 11.4%)
     - 1.344 / 1.867 / 15.846 mW (8.5% / 11.8%)
   * - total power at TT, SRAMs
     - 75.489 mW, 58.62 mW
     - 75.495 mW, 58.62 mW
   * - IR drop VDD / VSS
     - 1.8836% / 1.9239%
     - 1.8814% / 1.9211%
   * - gated share, SLVT share
     - 98.83%, 0%
     - 98.83%, 0%
   * - scan
     - 8 chains of 1,309 or 1,310, flushed
     - 8 chains of 1,317 or 1,318, flushed
   * - global-route overflow
     - 4
     - 0
   * - DRC judged markers, stock markers
     - 0, 69,181
     - 0, 69,517
   * - wire length, wire capacitance
     - 568,532 um, 90.145 pF
     - 573,060 um, 90.640 pF

The own scripts: the LEF matches the layout with every signal pin
reachable, no drawn shape lies outside the L, the four-state runs and the
scan flush pass, and the floorplan check holds utilization at 52.4%. In
the four-state power runs the 66 spare flops stay unknown for the whole
window, since their gate's enable starts unknown, which counts in the
unknown net time (12.73% in idle, of it 98.4% SRAM read data and the logic
on it). The layout picture is ``runs/r13_layout.png`` and the spare groups
over it ``runs/r13_spares.png``.


Not run here: the trial top, which CI runs, and the bench watch, which is
outside the sign-off.
