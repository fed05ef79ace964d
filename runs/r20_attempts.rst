r20: the layouts of release 3.0, from the first to the one released
===================================================================

Run r20 is the layout study of release 3.0, the 1.1 GHz speed grade of
release 2.1 (``clk`` at 0.909 ns, ``axi_clk`` at 1.818 ns). Its layouts
r20a to r20f were built with ``make`` at ``THREADS=8`` in build folders of
their own, on the sources of commit 337d1ed (the 2.1 function folded into
the RTL) and the constraints of 0.909 ns, with the flow changes named in
each row; the flow of commit 4327518 builds r20d, and that of the release
commit builds r20f. Setup and hold figures marked "sign-off" are those of
``signoff run signoff/smr_fast.toml --only slack`` (with ``ir``, ``power``
or more where said) on that layout; "grade" figures are those of ``make
timing-grade``, which extracts the layout as the sign-off does.

Cause first: the placed 3.0 netlist
-----------------------------------

Before any change to the flow, the 3.0 netlist was synthesized and placed
with the flow of release 2.1 and timed at 0.909 ns (``make timing-grade
GRADE_STAGE=placed``: wires estimated from the placement, ideal clocks).
Synthesis gave 55,309 cells, 10,480 of them registers (53,269 for the
patched 2.1 RTL at 1.0 ns), and its own estimate missed 909 ps by 44 ps.
The classes are the rules of ``make timing-grade`` of run r18, which still
match the 3.0 names:

.. list-table:: Failing setup endpoints at SS by class (count / worst ps / TNS ps): the routed 2.1 layout at 0.909 ns (r18), the placed 3.0 netlists, and the routed release layout
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Class
     - routed 2.1 (r18)
     - placed, r20a
     - placed, r20b to r20e
     - placed, r20f
     - routed, r20f
   * - bank loop
     - 42 / -24.8 / -419.9
     - 115 / -73.3 / -2,853.6
     - 72 / -58.4 / -1,240.9
     - 117 / -76.2 / -2,945.2
     - 0
   * - multipliers
     - 216 / -37.9 / -2,543.8
     - 236 / -50.4 / -4,588.3
     - 234 / -54.0 / -4,238.2
     - 237 / -49.8 / -4,477.3
     - 0
   * - AXI paths
     - 1 / -22.7 / -22.7
     - 0
     - 0
     - 0
     - 0
   * - rest
     - 52 / -21.3 / -285.8
     - 51 / -40.3 / -560.0
     - 39 / -40.9 / -581.9
     - 50 / -37.7 / -566.1
     - 0
   * - every other class (pose broadcast and stall, clock-gate enables,
       SRAM pins, each port group, resets)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 311 / -37.9 / -3,272.1
     - 402 / -73.3 / -8,001.8
     - 345 / -58.4 / -6,061.0
     - 404 / -76.2 / -7,988.5
     - 0 (worst +33.2 ps)

The placement of r20f differs from that of r20b to r20e although only the
M7 straps changed, because the placer spreads cells by the routing room
that the straps leave.

The placed figures are worse than the routed 2.1 layout's because the
placement has no repair yet: the flow repairs setup after the clock tree and
on the global routes, with the clock tree's real arrivals. The worst paths
are cells, not wires (99% cell delay for the multipliers and the rest, 67%
for the bank loop with 26% in the macro's clock to output), as r18 found.
The AXI path of r18, the 2.1 gate-word decode through four groups of x1 RVT
spares, is gone: the gate word is now synthesized with the rest, and no
AXI path fails at placement or after routing.

The rest, read path by path at placement (r20f, the released layout): the
saturation and rounding of ``u_jacobian``'s products (``u_jacobian.saturated``
and ``out_r`` behind ``u_jacobian.product[0]``, 13 endpoints, -37.7 ps,
depth 21, and ``held_j0`` and ``held_j1`` behind the products, 14
endpoints, -5.8 ps), the centroid subtraction (``u_jacobian.dx`` behind
``u_probe.res_centroid``, -13.5 ps), the transform's rounding
(``u_transform.out_point`` and ``saturated`` behind its products and partial
sums, 20 endpoints, -11.8 ps, depth 23), and two registers of the probe
behind the bank loop's ``near_dist`` (``u_probe.res_normal`` and
``res_centroid``, -3.6 ps). Each layout's table is in its
``build/smr/grade/placed_0.909ns/grade.rst``.

The AXI path shown for release 3.0: after routing, the worst path into the
gate word (``u_axi.req_addr[5]`` through a buffer and four gates into
``u_regs.gate_word``) has +326.0 ps, and the worst path out of it +464.6 ps
(``build/smr/grade/routed_0.909ns/gate_word.txt``).

Each class's fix is the flow's repair at the new period: sizing, threshold
swaps between RVT and LVT and rebuffering on the failing cones after the
clock tree and on the global routes, aimed at the period of the SDC. No RTL
change was needed: every class closes in every layout below, and the
latency stays 20 cycles. No macro clock lead changed; the bank loop closed
with sizing and Vt alone.

The layouts
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 26 22 22 22

   * - Layout
     - Flow change
     - Setup at SS / hold at FF
     - Global-route overflow (gcell edges over derated capacity)
     - Other figures; kept or not
   * - r20a
     - none: the flow of release 2.1
     - sign-off +28.8 ps (``scan_in[3]`` to a scan input) / +4.458 ps functional, +3.423 ps shift (``scan_in[1]``); grade: 0 failing endpoints
     - 4, both routes, at the west notch pins (x 167.0 to 167.6 um, y 133 to 143 um)
     - an inverter of the synthesized logic stood at x = 167.508 um in the soft strip that keeps the notch pins clear; next: the west strip made hard
   * - r20b
     - the west notch pin strip a hard placement blockage, short of the end caps
     - sign-off +34.5 ps / +2.585 ps in both modes (``s_axi_wdata[16]``)
     - 1 after the tree, 6 after the repair on the global routes: 5 above map bank 0 (x 199 to 204 um, y 88 to 93 um), 1 beside map bank 3's pins
     - the repair after the tree and on the global routes, aiming 30 ps, added 5,507 cells; in a 10 x 9 um window above map bank 0 the cells went from 462 to 630 (rebuffers 34 to 141, 120 rebuilt gates); a second try that gave the router's congestion rounds a number ended after the same six rounds with the same 6 edges and was not kept
   * - r20c
     - as r20b, with the kit's SLVT cells open to the repair
     - grade +50.4 ps / not judged
     - 1, in the channel beside map bank 1 (x 238 um, y 56 um)
     - 7,228 SLVT cells (11.7% of 61,566), 3,245 fewer cells than r20b (61,566 against 64,811 placed after the ECO rounds); standard-cell leakage at TT 72.9 uW (RVT 5.1, LVT 15.5, SLVT 52.3) against 34.6 uW without SLVT; not kept, because the grade closes without SLVT
   * - r20d
     - as r20b, repair aiming 15 ps before routing in place of 30
     - sign-off +35.8 ps / +3.789 ps in both modes (``u_accum.operand[4][7]`` scan input)
     - 0 after the tree, 1 after the repair, above map bank 0 (x 209.2 um, y 89.5 um), one track over a derated capacity of 14 with free tracks
     - static IR drop 1.9557% (VDD) and 1.9937% (VSS), over the 1.8816% and 1.9211% of release 2.1; total power 79.976 mW; kept, with the grid of r20f
   * - r20e
     - as r20d, placement density 0.60 in place of 0.62
     - not judged
     - 5
     - not kept
   * - r20f
     - as r20d, M7 straps at a 10.8 um pitch in place of 21.6 um
     - sign-off +33.2 ps (``u_probe.res_normal[18]`` to ``u_jacobian.product[0][33]``) / +2.73 ps functional, +0.262 ps shift (``scan_in[4]``)
     - 0 after the tree, 1 after the repair (as r20d)
     - static IR drop 1.4996% (VDD, at ``u_point_buffer1``) and 1.5321% (VSS, at ``u_pose_table``); total power 79.242 mW; released as 3.0

The grade was met on the first layout, so the three recorded attempts that
a miss would call for were not needed. Every later layout changes the flow
for a cause that the one before showed: a cell in the notch pin strip
(r20a), the repair's crowding above map bank 0 (r20b), and the static IR
drop over that of release 2.1 (r20d). SLVT (r20c) bought setup slack that
the grade does not need at twice the standard-cell leakage.

One gcell edge stays one track over its derated capacity after the repaired
global route of r20d and r20f, with free tracks on it (the router's
``0 edges short of tracks``); detailed routing closes it with no violation
left. Release 2.1 had none.

Hold in the ECO rounds
----------------------

From r20b on, each ECO round times on the layout extracted in the open
timer as the sign-off extracts it, and ``make mode-hold`` reports the
delivered layout with that extraction and the constraints as written:

.. list-table:: Worst hold at FF, flow (``make mode-hold``) and sign-off
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layout
     - functional, flow / sign-off
     - shift, flow / sign-off
     - worst scan input in shift, flow / sign-off
   * - r20b
     - +2.585 / +2.585 ps
     - +2.585 / +2.585 ps
     - +3.739 / +3.7 ps (``scan_in[2]``)
   * - r20f
     - +2.730 / +2.73 ps
     - +0.262 / +0.262 ps
     - +0.262 / +0.262 ps (``scan_in[4]``)

In release 2.1 the flow read the scan inputs' hold about 7 ps better than
the sign-off (+10.6 against +3.9 ps at ``scan_in[5]`` in release 2.0).
