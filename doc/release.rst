Release notes
=============

Making a release
----------------

A release commit holds its own sign-off record, so that a clean checkout of
it passes the release bars. A release is made in three steps:

1. From a clean checkout of the candidate, with an empty build, run ``make
   signoff THREADS=8 SIGNOFF_ARGS=--record``. It writes the figures of every
   configuration into ``runs/signoff.csv``.
2. Commit those rows alone, with no change to a source, script,
   configuration or view.
3. From a clean checkout of that commit, with an empty build, run ``make
   signoff THREADS=8 SIGNOFF_ARGS=--release``. If every configuration gives
   SIGNOFF PASS and every own script passes, that commit is the release. The
   README, these notes and the integration notes name it and its run, and
   later commits add the run record and documents only.

Release 3.4
-----------

Release 3.4 of the ``smr`` hard macro is commit 5a3a992, the layout of
release 3.3 with new Liberty views, at the level ``smr_fast``. The RTL,
constraints, outline, pins, floorplan, routed DEF and GDS are those of
release 3.3 byte for byte. Run r35 checked out that commit into an empty
folder, with an empty build, and ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release``::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 and ``rebuilt`` 6 of 6, and every own script
passed (make exit 0, ``runs/r35_release.rst``). Release 3.4 is signed off.
Run r34 (``--record`` at the same commit, ``runs/r34_signoff.rst``) wrote
record rows equal to those that the commit holds, so no record commit was
due. Run r33 found the cause of the view check's miss in release 3.3
(``runs/r33_views.rst``).

Changes
~~~~~~~

- Timing views: the router writes the Liberty views with the inputs of a
  gate that carry one signal timed one by one, as the sign-off's timer
  times them (tools/README.rst, Notes). By default the router's timer takes
  them as switching together, which made early delays through AO32 cells
  with two inputs on one net up to 12.3 ps shorter than the sign-off's, and
  the 3.3 views put the hold of ``s_axi_araddr[3]`` 14.78 ps (SS) more
  pessimistic than the layout. The view check's largest difference over its
  108 comparisons is now 0.81 ps. The layout stages keep the router's
  default.

Figures
~~~~~~~

Every figure of the sign-off and of the own scripts equals that of release
3.3 (runs r31 and r34), but the view check's: setup +31.401 ps, hold
+3.123 ps in both modes, worst scan input in shift +5.111 ps, ``power_mw``
68.502 mW, IR drop 1.4646% (VDD) and 1.428% (VSS), block 2.220 / 2.832 /
28.606 mW, mutants 26 of 30 and 20 of 20 in the default draw. The DRC draws
on the release 3.3 GDS hold for this one, which is the same file (Release
3.3, DRC).

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the 3.4 views in ``build/smr/views``; the LEF, Liberty
and SDC are committed in ``views/``. The SHA-256 are those of run r34; only
the three Liberty views and the SPEF's ``*DATE`` line differ from release
3.3.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged (that of release 3.3)
     - ``build/smr/views/smr.gds``
     - ``eda42820a4cdf2ea9e0e4baaa881ab70d898b3c4816d2119bd420537e24abf8e``
   * - LEF abstract of the L (that of releases 3.0 to 3.3)
     - ``views/smr.lef``
     - ``a2a2a3d8fedd0427876a47d5379102ebf8722c05d1d5d599c50784c25ed39210``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``1dca8358ecd7d6ae6e6f197236d74ff3913c0f21540f7be1ebf8d78bcee2396c``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``2af4824c004542e92c3ec0a81151c1230a387597115911a4af55598f30a43c24``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``d7d9f92b4c532298f4d13a51611e7ad9fb5b9edc8f3e93b75f323195539b480b``
   * - netlist (that of release 3.3)
     - ``build/smr/views/smr.v``
     - ``235de105581deb71b40dd5cd07989ab19a1e2eb61b524da7b2dc310e60190a08``
   * - netlist with supply pins (that of release 3.3)
     - ``build/smr/views/smr_supply.v``
     - ``30b1a9492285c87d8be1055f1982ff85171714b09069881b69806c1386951f12``
   * - SPEF (the kit's one RC corner, the sign-off's extraction; release 3.3's
       but for the date line)
     - ``build/smr/views/smr.spef``
     - ``a72e9e5c4be8da4054b0c86f0758e1900716a8be3783c6d0cc72d1a89575ff60``
   * - SDC, functional mode (that of release 3.3)
     - ``views/smr_func.sdc``
     - ``cadb42fae9ddf840d6b3b00c19db9648dd83590ab3fe97deb0e5305ac8b427bc``
   * - SDC, shift mode (that of release 3.3)
     - ``views/smr_shift.sdc``
     - ``a1585586f46dc777b7c0ae1442d4703e5f9810324021e5c5dc930e4fb3a6cd67``
   * - scan chains (those of release 3.3)
     - ``build/smr/views/smr_scan.txt``
     - ``d7b6b37d703c737ffd2086f38629064e07833f9dc7fb71ee3d3ec6e936330979``

Open items
~~~~~~~~~~

Release 3.4 keeps every open item of release 3.3 but the view check's miss,
which it mends: SRAM timing and power on typical-only views; no device-level
LVS deck and no antenna rules in the kit; no ``OVERLAP`` layer in the kit's
technology LEF; no two-input mux cell for the spares; the 66 spare flops
unknown in the four-state power check; the mutant survivors that only the
watches and the stream bench catch; the map bank gates that open on
registers alone; the static drop at map bank 0; the placed cells over the
estimate (``signoff/pending``); the output switching of the SRAMs as a lower
bound; the bands of point buffer 1 and map bank 0 at 93% and 91%; the tree
stage that stops where no net lies within one step of a memory's target;
and the 262 windows that hold layout that no DRC draw reached. The view
check samples one bit of each bus. With the setting of the views the
router's timer agreed with the sign-off's within 0.07 ps on all 10,976 cell
inputs compared in run r33, so the bits it does not sample are not expected
to be further off, but they are not checked.

A flop left out of the core reset shows at the ports only from the state
before the first reset, and the testbench's runs miss it (run r36, on a
copy of the 3.4 RTL with the reset of the ``TABLE_VALID`` set pulse left
out). The release's RTL passed the four-state check on RTL and netlist in
run r35, as part of ``make signoff``; CI runs that check from commit
684b4af, after the release, and it does not see such a flop whose value
reaches no control output and none of the registers that it reads.

Release 3.3
-----------

Release 3.3 of the ``smr`` hard macro is commit 38778be, release 3.2 with
two faults of the register port mended in the RTL, at the level
``smr_fast`` and under the abstract of releases 3.0 to 3.2. The clocks,
constraints, outline, pins and floorplan are those of release 3.2. Run r32
checked out that commit into an empty folder, with an empty build, and ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release``::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 and ``rebuilt`` 6 of 6 (``runs/r32_release.rst``).
Every own script passed but the view check, whose miss is an open item
below, so the target exited 2 on that check alone, and release 3.3 is not
signed off: the requirements sign a design off only where the sign-off
passes and every own script passes in one run. Release 3.4 mends the miss
with new Liberty views of the same layout. Run r31 made the
record that it checks (``--record`` at commit 37444fa,
``runs/r31_signoff.rst``), and run r30 is the first layout of the fix, with a
trial that followed the view check (``runs/r30_layout.rst``). Runs r30, r31
and r32 built the same routed DEF byte for byte.

Changes
~~~~~~~

- Register decode: a write of a ``NEXT_*`` word needs an aligned address
  with bits 15:9 zero, as every other write does. In release 3.2 its strobe
  was decoded from address bits 8:2 alone, so a write to an unmapped or
  unaligned alias (0x0280, 0x1080, 0x0081 and the like) answered SLVERR and
  still wrote the word.
- Register slave: a write or read is committed only at an edge where its
  valids are 1 with its readies, for the request fields, ``req_valid`` and
  the SLVERR answer to a core reset alike. In release 3.2 the commit followed
  the registered ready alone, so a register-port reset that fell after
  ``awready`` and ``wready`` rose, with the master's valids already low,
  committed a write from the idle address and data lines.
- Testbench (from the lock): the ``errors`` run writes to unmapped and
  unaligned aliases of every ``NEXT_*`` word, and the ``reset_axi`` run drops
  the valids of a write with a register-port reset at five offsets, with the
  idle lines naming ``NEXT_R4``. On the RTL of release 3.2 the first failed on
  all twelve words and the second in 4 of 10 trials; both pass on 3.3.
- Tree stage: each memory is hung in up to four rounds and ends on the net
  whose measured arrival came nearest its target; with two rounds the new
  netlist stopped the stage (map bank 0 40.5 ps off, over a tree step).
- Band report: an M6 edge with a free track keeps a derated capacity of at
  least one, as the router keeps it, so the report agrees with the router on
  the repaired route of the new layout.

Release 3.2 and 3.3 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3.2 column is from run r28, the 3.3 column from run r31 (the sign-off
and own scripts) and run r30 (grades and the tree stage on the same DEF).
Every move comes from the new netlist, whose synthesis and placement differ
as a whole; the floorplan, grid and settings are those of release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Figure
     - 3.2 (r28)
     - 3.3 (r31)
     - Cause of the move
   * - setup at SS
     - +29.5 ps (``u_probe.res_normal[33]`` to ``u_jacobian.product[1][27]``)
     - +31.4 ps (``u_probe.res_normal[33]`` to ``u_jacobian.product_3[32]``)
     - a new placement and tree; the repair aims 15 ps as before
   * - macro gate enables / worst path inside a map bank, routed grade at 0.909 ns
     - +162.3 / +36.4 ps
     - +187.1 / +42.5 ps (banks 0 to 3: +47.1, +62.0, +47.9, +42.5)
     - a new placement
   * - hold at FF, functional and shift
     - +5.305 ps
     - +3.123 ps (``u_jacobian.dz[5]`` to ``u_inflight.head_point[8]/SI``)
     - a new layout; the rounds keep 1 ps in hand, and none was needed
   * - worst scan input, shift
     - +8.273 ps (``scan_in[7]``)
     - +5.111 ps (``scan_in[3]`` to ``u_map_bank0.g_entry[1].word[68]``)
     - a new chain order
   * - scan shift setup at SS
     - +342.6 ps
     - +344.1 ps (``axi_rst_n`` to ``s_axi_rvalid``)
     - the new arrival of ``axi_clk``
   * - memory clocks against their targets after the tree
     - within 21.8 ps (tree step 52.8 ps)
     - within 16.0 ps (map bank 0; tree step 44.9 ps)
     - up to four rounds per memory
   * - standard cells: synthesized / placed / routed
     - 55,416 / 58,605 + 693 spare / 63,937
     - 55,815 / 59,165 + 693 spare / 64,558
     - the new logic of the register port and a new synthesis
   * - utilization over the L
     - 52.6%
     - 52.9%
     - the cells above
   * - wire length, routed
     - 563,692 um
     - 565,041 um
     - a new placement
   * - global-route overflow, first / repaired route
     - 0 / 0
     - 0 / 0
     -
   * - band demand over each memory, highest 5.4 um band, first / repaired route
     - bank 0 76%, bank 3 91%, point buffer 1 89% at the first route
     - bank 0 87% / 91%, bank 1 16% / 14%, bank 2 18% / 18%, bank 3 88% / 82%, point buffer 0 0% / 0%, point buffer 1 89% / 93%, pose table 100% / 100%
     - more of map bank 1's slice west of bank 0 (305 of its named cells beyond it)
   * - block at TT, idle / ingest-only / full load
     - 2.172 / 2.801 / 28.139 mW
     - 2.220 / 2.832 / 28.606 mW (cells 1.317 / 1.868 / 17.535, SRAMs 0.902 / 0.964 / 11.071)
     - more cells and wire
   * - standard cells, idle / ingest-only of full load
     - 7.4% / 10.8%
     - 7.5% / 10.7%
     -
   * - sign-off ``power_mw``, full load with the stated macro power
     - 67.909 mW
     - 68.502 mW (49.507 mW in the SRAMs)
     - the cells above
   * - static IR drop, VDD / VSS
     - 1.4531% / 1.4377%
     - 1.4646% (map bank 0) / 1.428% (beside map bank 0)
     - the same grid and bumps, a new current map
   * - flops behind clock gates, SLVT share, scan chains
     - 98.83%, 0%, 8 of 1,318 or 1,319
     - the same
     -
   * - DRC
     - 0 judged markers in 17 draws, 320 of 562 windows
     - 0 judged markers in the default draw (stock markers 80,040); with 9 further draws (seeds 2 to 10): 0 judged markers, 300 of the 562 windows that hold layout (up to 304)
     - a new layout
   * - mutants, default draw
     - 27 of 30 and 20 of 20
     - 26 of 30 and 20 of 20; the new survivor (``inflight != 0`` held at 1 in the de-skew unit gate's busy term) changes power alone and is caught by the unit-gate watch (``tb/smr_unit_watch.sv``)
     - new mutation sites in the changed RTL
   * - bench iteration
     - 3,109 cycles
     - 3,109 cycles
     - the same function outside the register port

DRC
~~~

The sign-off's DRC runs the kit's deck on 135 windows of about 10 um in each
run, drawn so as to favour windows with many signal wires; coverage is
counted over the 562 windows that hold layout, as for release 3.2
(``flow/drc_windows.py``). The GDS of run r31, which runs r30 and r32 built
byte for byte, was checked with ``signoff run signoff/smr_fast.toml -j 2
--only drc --seed N`` for N from 2 to 10, each with its own ``--out``, after
the record run, beside the release run and after it.

.. list-table:: Windows that hold layout drawn after each draw (of 562), 3.3 layout
   :header-rows: 1
   :widths: 50 50

   * - Draw (seed)
     - Together so far
   * - default
     - 134
   * - 2
     - 193
   * - 3
     - 225
   * - 4
     - 243
   * - 5
     - 255
   * - 6
     - 267
   * - 7
     - 277
   * - 8
     - 284
   * - 9
     - 292
   * - 10
     - 300

No draw judged a marker; the stock-rule markers, which are not judged, were
76,816 to 82,076 a draw. Together the 10 draws checked 300 of the 562
windows that hold layout; four streams fall on the window of another stream,
so the union may be up to 304, and 19 streams held a tap alone beside the
notch. Coverage levels off: the first four draws reached 243, the last three
added 23. The 262 windows never drawn are 113 wholly in a memory, 14 across
the notch's edge and 135 in the logic. The draws ran after the record run, on
its GDS; since none found a marker, no fix was due. No claim is made for the
windows never drawn.

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the 3.3 views in ``build/smr/views``, and their LEF,
Liberty and SDC are committed in ``views/``, which the ``rebuilt`` check of
``smr_fast`` compares with the ones built. The LEF is that of releases 3.0
to 3.2 byte for byte. The SHA-256 are those of run r31.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``eda42820a4cdf2ea9e0e4baaa881ab70d898b3c4816d2119bd420537e24abf8e``
   * - LEF abstract of the L (that of releases 3.0 to 3.2)
     - ``views/smr.lef``
     - ``a2a2a3d8fedd0427876a47d5379102ebf8722c05d1d5d599c50784c25ed39210``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``66079194744b8ec2adf59278ed836b2f2d05a6c08aac59281423e25815393e13``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``edafe0deb8d802bdcd9871adb22cf5168dfea3512259cb359a6064bfce3d058e``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``b225b49ccdb03f547d6b96b296f223f39335b1e3a163ebead0d2541620b9a33c``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``235de105581deb71b40dd5cd07989ab19a1e2eb61b524da7b2dc310e60190a08``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``30b1a9492285c87d8be1055f1982ff85171714b09069881b69806c1386951f12``
   * - SPEF (the kit's one RC corner, the sign-off's extraction)
     - ``build/smr/views/smr.spef``
     - ``5a4ff27c118126af1e395d074a73a4e83ab04643a5f68ca5e8a33aac573160e3``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``cadb42fae9ddf840d6b3b00c19db9648dd83590ab3fe97deb0e5305ac8b427bc``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``a1585586f46dc777b7c0ae1442d4703e5f9810324021e5c5dc930e4fb3a6cd67``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``d7b6b37d703c737ffd2086f38629064e07833f9dc7fb71ee3d3ec6e936330979``

Open items
~~~~~~~~~~

Release 3.3 keeps these open items of release 3.2: SRAM timing and power on
typical-only views, whose clock pin is charged on every edge whatever the
chip enable holds; no device-level LVS deck and no antenna rules in the
kit; no ``OVERLAP`` layer in the kit's technology LEF; no two-input mux cell
for the spares; the 66 spare flops unknown in the four-state power check;
the mutant survivors that only the watches and the stream bench catch; the
map bank gates that open on registers alone; the static drop at map bank 0
(1.46% and 1.43%, within the 1.5% of this release); the placed cells over
the estimate (59,165 functional, 14% over, ``signoff/pending``); and the
output switching of the SRAMs as a lower bound. These are new or changed:

- The view check finds the Liberty hold of ``s_axi_araddr[3]`` 14.78 ps
  (SS), 10.43 ps (TT) and 7.62 ps (FF) more pessimistic than the layout
  (tolerance 5 ps); the other 105 sampled port paths agree within 2.08 ps.
  The view errs on the safe side for the top there. With the address
  select from a register (trial r30b) ``s_axi_awvalid`` was 13.7 ps off
  instead. The cause, found after the release (run r33), is the router's
  timing of the inputs of a gate that carry one signal, which the views
  took over; release 3.4 mends it.
- Point buffer 1 and map bank 0 keep bands at 93% and 91% of their derated
  M6 capacity at the repaired route; in trial r30b a placement with more of
  map bank 1's slice west of bank 0 put one edge over bank 0 one track over
  at the first route.
- The tree stage still stops where no net of the tree lies within one step
  of a memory's target; map bank 0 ends 16.0 ps early, its next net 53.4 ps
  late.
- The mutants check's default draw leaves a fourth survivor on the 3.3 RTL
  (the de-skew unit gate held open), which the unit-gate watch catches;
  the seed-2 draw leaves the six of the 3.1 RTL, each caught by the watches
  or the stream bench on a copy of the release RTL (run r32).
- The DRC deck judged no marker on 300 (up to 304) of the 562 windows that
  hold layout in 10 draws on the release layout; the other 262 (113 wholly
  in a memory, 14 across the notch's edge, 135 in the logic) were never
  drawn.
  The draws ran after the record run.

Release 3.2
-----------

Release 3.2 of the ``smr`` hard macro is commit d0c4c7b, release 3.1 with
map bank 0 moved against the notch's south edge and the channel between map
banks 0 and 1 narrowed from 30 to 10 um, at the level ``smr_fast`` and under
the abstract of releases 3.0 and 3.1. The RTL, function, clocks,
constraints, outline and pins are those of release 3.1. Run r29 checked out
that commit into an empty folder, with an empty build, and ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 and ``rebuilt`` 6 of 6. Every own script passed and
the target exited 0 after 59 minutes (``runs/r29_release.rst``). Run r28 made the record that it
checks (``--record`` at commit 090c524, ``runs/r28_signoff.rst``). Run r27
is the first sign-off of the candidate, commit e917f8b, and the 16 further
DRC draws on its GDS (``runs/r27_candidate.rst``); run r26 is the study that
measured the 3.1 layout and screened the arrangements
(``runs/r26_study.rst``). Runs r27, r28 and r29 built the same routed DEF
byte for byte.

Why
~~~

After the first global route of the 3.1 layout 61 gcell edges stood one
track over their derated capacity, 59 of them on M6 in one row across map
bank 0, and after the repaired route 7 at bank 0's west face. Over a memory
M6 is the only horizontal layer. Map bank 1 stood at the east edge facing a
30 um channel, with bank 0 between that channel and the core: 729 of bank
1's 1,061 named cells stood west of bank 0, and 257 nets crossed it, most in
its upper third, where the bands of 5.4 um reached 100% of their derated
capacity (run r26, section 1, which also gives the band demand over the other
six memories: map bank 3 92%, point buffer 1 78%, the others lower but for
the pose table's lowest band, which the notch's edge leaves with few
tracks).

The arrangements tried and the one chosen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r26 screened seventeen trials at placement, after the tree and at both
global routes against 3.1's figures at the same stages, and took two
through detailed routing and the sign-off's timing and layout checks. Three
ideas were tried, alone and together:

- Map bank 0 against the notch's south edge, so that a 41 um corridor under
  it joins map bank 1's pins to the core. With the 30 um channel it halved
  the nets across bank 0 but bank 1's logic still stood beside bank 0, and
  edges stayed over at its west face (trial a1: 3 and 2).
- The M6 straps over a memory giving way to signal tracks, over whole
  memories or over the bands at 75% or more. Whole memories fed through M5
  alone dropped 12% to 29.5% (b1); bands over bank 0 raised its drop to
  1.55% on VSS (d1, h1) and left edges over at its face or in the logic
  (d1, h1, i1, j2).
- Other places: map bank 1 in MY against bank 0's back left a spare group no
  place (a2); bank 0 at half height and one band arrangement missed a
  memory's clock target by more than a tree step (e1, g2); bank 1 raised
  left 9 and 6 edges (c3). A lower placement density cleared both routes
  but cost 2.7% of wire (f1).

The chosen arrangement (trial j1) narrows the channel to 10 um, which leaves
room between the banks for bank 1's pin escapes alone, so that its slice
stands in the corridor: 109 of its cells stand beyond bank 0 (3.1: 729), 96
nets cross bank 0 (257), and its highest band is at 76% (100%). No gcell
edge is over after the first or the repaired global route, the routed wire
is the shortest of the trials taken to the sign-off, and every other target
holds. The Design specification (Floorplan, and Power grid and IR drop) says
why.

Release 3.1 and 3.2 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3.1 column is from run r24 and the measurements of run r26 on the same
layout, the 3.2 column from run r28 (the sign-off and own scripts) and run
r27 (grades, band tables and DRC draws on the same DEF).

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 28

   * - Figure
     - 3.1 (r24)
     - 3.2 (r28)
     - Cause of the move
   * - setup at SS
     - +30.2 ps (``u_issue.issue_point[26]`` to ``u_transform.g_five.product[3][21]``)
     - +29.5 ps (``u_probe.res_normal[33]`` to ``u_jacobian.product[1][27]``)
     - a new placement and tree; the repair aims 15 ps as before
   * - setup by class, routed (grade at 0.850 ns, shifted by 59 ps)
     - multipliers +30.2, bank loop +41.0 (banks 0 to 3 inside: +41.0, +49.3, +52.7, +59.6), macro gate enables +166.8, rest +40.7 ps; SRAM inputs and outputs and every port group above +59 ps
     - multipliers +29.5, bank loop +36.4 (+36.4, +63.1, +44.9, +36.8), macro gate enables +162.3, rest +35.6 ps; SRAM inputs and outputs and every port group above +59 ps
     - bank 0's slice now stands beside its pins under the notch and bank 1's in the corridor under bank 0, which shortens bank 1's loop and lengthens bank 0's and bank 3's
   * - hold at FF, functional
     - +4.073 ps (``u_map_bank1.cmd_done`` to ``u_map_bank1.near_kz[1][0]/SI``)
     - +5.305 ps (``u_map_bank3.g_entry[2].word[94]`` to ``u_map_bank3.near_kz[1][6]/SI``)
     - a new layout; the rounds keep 1 ps in hand as before, and none was needed
   * - hold at FF, shift
     - +4.073 ps (the same endpoint)
     - +5.305 ps (the same endpoint)
     - both modes are timed afresh after the functional round, and were at 1 ps or more
   * - worst scan input, shift
     - +4.405 ps (``scan_in[7]``)
     - +8.273 ps (``scan_in[7]`` to ``u_pose_table.g_staging[7].value[2]``)
     - a new chain order
   * - scan shift setup at SS
     - +341 ps (``axi_rst_n`` to ``s_axi_bvalid``)
     - +342.6 ps (``axi_rst_n`` to ``s_axi_rvalid``)
     - the new arrival of ``axi_clk``
   * - memory clocks against their targets after the tree
     - within 30.3 ps (tree step 51.3 ps)
     - within 21.8 ps (map bank 3; tree step 52.8 ps)
     - a new tree
   * - standard cells: synthesized / placed / routed
     - 55,416 / 58,556 + 693 spare / 64,574
     - 55,416 / 58,605 + 693 spare / 63,937
     - the same netlist; a new placement, whose repair after the tree and on the global routes added fewer cells
   * - spare cells
     - 693 in 33 groups, none used
     - 693 in 33 groups, none used (``doc/spare_cells.rst``, renewed)
     -
   * - cell area (sign-off)
     - 9,727.1 um2
     - 9,622.5 um2
     - the cells above
   * - utilization over the L
     - 52.8%
     - 52.6%
     - the cells above
   * - wire length, routed
     - 570,540 um
     - 563,692 um
     - bank 1's nets reach the core through the corridor rather than round or over bank 0
   * - global-route overflow, first / repaired route
     - 61 gcell edges (59 on M6 in one row across map bank 0, 2 on M3) / 7 (M6, bank 0's west face)
     - 0 / 0
     - the new places of banks 0 and 1 (Why)
   * - band demand over each memory, highest 5.4 um band at the first route
     - bank 0 100%, bank 1 16%, bank 2 24%, bank 3 92%, point buffer 0 0%, point buffer 1 78%, pose table 100%
     - bank 0 76%, bank 1 6%, bank 2 22%, bank 3 91%, point buffer 0 0%, point buffer 1 89%, pose table 100%; no row or band over in either route
     - bank 1's slice no longer crosses bank 0; point buffer 1 carries 151 nets of bank 2's slice and the logic beside it (132); the pose table's lowest band has few tracks at the notch's edge in both
   * - standard cells at TT, idle / ingest-only / full load
     - 1.296 / 1.876 / 17.266 mW
     - 1.270 / 1.836 / 17.059 mW
     - shorter wires and fewer cells
   * - SRAMs at TT, idle / ingest-only / full load
     - 0.902 / 0.964 / 11.109 mW
     - 0.902 / 0.964 / 11.079 mW
     - the same gates and duty (80.5 to 80.8% at the map banks against a chip enable in 61.7 to 65.7% of cycles, 6.7% at point buffer 0 at full load); shorter output wires
   * - block at TT, idle / ingest-only / full load
     - 2.198 / 2.840 / 28.375 mW
     - 2.172 / 2.801 / 28.139 mW
     - the cells above
   * - standard cells, idle / ingest-only of full load
     - 7.5% / 10.9%
     - 7.4% / 10.8%
     -
   * - sign-off ``power_mw``, full load with the stated macro power
     - 68.243 mW (49.600 mW in the SRAMs)
     - 67.909 mW (49.528 mW in the SRAMs)
     - shorter wires
   * - standard-cell leakage at TT, RVT / LVT / SLVT
     - 4.765 / 26.564 / 0 uW
     - 4.761 / 25.661 / 0 uW
     - 595 fewer LVT cells from the repair
   * - static IR drop, VDD / VSS
     - 1.3774% (map bank 1) / 1.212%
     - 1.4531% (map bank 0) / 1.4377% (beside map bank 0)
     - map bank 0 against the notch, where no bump feeds it from above; the grid is that of 3.1
   * - flops behind clock gates
     - 98.83% (10,423 of 10,546)
     - 98.83% (10,423 of 10,546)
     -
   * - SLVT share
     - 0%
     - 0%
     -
   * - scan chains
     - 8 of 1,318 or 1,319 flops
     - 8 of 1,318 or 1,319 flops
     -
   * - DRC
     - 0 judged markers on 135 windows (stock markers 83,499); with seeds 2 to 5, 250 of the 562 windows that hold layout (254 of 672 by the count of release 3.1)
     - 0 judged markers in the default draw (stock markers 82,615); with 16 further draws (seeds 2 to 17): 0 judged markers, 320 of the 562 windows that hold layout (up to 325)
     - a new layout; more draws
   * - bench iteration
     - 3,109 cycles
     - 3,109 cycles
     - the same function

DRC
~~~

The sign-off's DRC runs the kit's deck on 135 windows of about 10 um in
each run, a fifth of the die's 672, drawn so as to favour windows with many
signal wires. The 110 windows wholly in the notch hold no layout, so
coverage is counted over the other 562: 22 across the notch's edge, 113
wholly in a memory and 427 in the logic (``flow/drc_windows.py``, which
takes the memories from the layout). Before the record (run r27), the
candidate's GDS was checked with ``signoff run signoff/smr_fast.toml -j 2
--only drc --seed N`` for N from 2 to 17, each with its own ``--out``, beside
the default draw of its sign-off.

.. list-table:: Windows that hold layout drawn after each draw (of 562), run r27
   :header-rows: 1
   :widths: 50 50

   * - Draw (seed)
     - Together so far
   * - default
     - 134
   * - 2
     - 188
   * - 3
     - 218
   * - 4
     - 237
   * - 5
     - 249
   * - 6
     - 262
   * - 7
     - 273
   * - 8
     - 281
   * - 9
     - 286
   * - 10
     - 294
   * - 11
     - 301
   * - 12
     - 305
   * - 13
     - 307
   * - 14
     - 309
   * - 15
     - 314
   * - 16
     - 315
   * - 17
     - 320

No draw judged a marker; the stock-rule markers, which are not judged, were
80,519 to 86,472 a draw. Together the 17 draws checked 320 of the 562
windows that hold layout; five streams fall on the window of another
stream, so the union may be up to 325. Coverage levels off: the first five
draws reached 249, the last eight added 26. The 242 windows never drawn are
113 wholly in a memory, whose streams would hold the routes and straps over
it, 13 across the notch's edge and 116 in the logic. 29 streams held one
cell alone (a tap beside the notch, or once a cell beside the pose table),
from windows with no layout of their own. Thirteen of the draws (seeds 5 to
17) ran beside the record run r28 rather than before it; since none found a
marker, no fix was due and the record and views stand. No claim is made for
the windows never drawn. The five draws on the 3.1 layout, counted the same
way, reached 250 of the 562.

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the 3.2 views in ``build/smr/views``, and their LEF,
Liberty and SDC are committed in ``views/``, which the ``rebuilt`` check of
``smr_fast`` compares with the ones built. The LEF is that of releases 3.0
and 3.1 byte for byte. The SHA-256 are those of run r28.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``10866e3bbec9a5891add3c94218119ca206a0091b87fcafb5cbe42de5b1ccfd8``
   * - LEF abstract of the L (that of releases 3.0 and 3.1)
     - ``views/smr.lef``
     - ``a2a2a3d8fedd0427876a47d5379102ebf8722c05d1d5d599c50784c25ed39210``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``3d62b6d37310a420ebc6110cf842dbef511aa7192cd1e7812f63c8095fb2251c``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``c647c0e5fb4e84f8d07f0b668e34688cbd8f4e56f48942e10988bbc835e2d562``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``01be6eafa42c11b1afdb6deaa9a56055b49df79d48777a14e109b79ee13ecc7d``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``18b9a18b4be70eac11056625896a89dae645be408f9a30f4244549b6dc56ad5e``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``58766cd144e1d9bb8ea60584ac2eb1f9df1aad77a3b0c71cdaf58c38b2cc488a``
   * - SPEF (the kit's one RC corner, the sign-off's extraction)
     - ``build/smr/views/smr.spef``
     - ``7ad53b2b95c4c9b593250ab653914d0e6245d82c45e52b21b576705001dc6e8d``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``ab557413eb0485defbb33cd03ed2501668a309243a6f139d2dd964f35b49c223``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``cad1a1663be2a1874ac52dac4adc446c37680ad80cfd4cc0240bf836a6440309``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``8c0cc70258b8be002a77dc49e90f2f84260fdf7d273b66cea07f00857ab4eef9``

Open items
~~~~~~~~~~

The global-route overflow of releases 3.0 and 3.1 is closed: no gcell edge
is over its derated capacity after the first or the repaired global route,
and no row or band over any memory is. Release 3.2 keeps these open items of
release 3.1: SRAM timing and power on typical-only views, whose clock pin is
charged on every edge whatever the chip enable holds; no device-level LVS
deck and no antenna rules in the kit; no ``OVERLAP`` layer in the kit's
technology LEF; no two-input mux cell for the spares; the 66 spare flops
unknown in the four-state power check; the mutant survivors that only the
watches and the stream bench catch; the lock check of commits of release 2.1
or earlier; and the output switching of the SRAMs as a lower bound. These
stand open or are new:

- The placed standard cells, 58,605 functional cells, are 13% over the
  requirements' estimate of about 52,000 (``signoff/pending``). The locked
  limits give ``cells = 104000``, a ceiling at twice the planned size; the
  planned size is checked by ``make cell-budget`` against the Design
  specification (Cell budget).
- The map bank gates open on registers alone: at full load they pass an
  edge in 80.5 to 80.8% of cycles against a chip enable in 61.7 to 65.7%
  (3.1: 80.6% against the same), about 0.5 mW a bank.
- The static drop rose to 1.45% (VDD) and 1.44% (VSS), at map bank 0, which
  against the notch has no bump above it; it stays within the 1.5% of this
  release, the 3% of the limits and release 3.0's figures.
- Point buffer 1 and map bank 3, which map bank 2's slice crosses, keep
  bands at 89% and 91% of their derated M6 capacity at the first route; a
  layout that adds routes there has that margin.
- The tree stage stops on a memory clock more than one step off its target,
  which stopped two arrangements of the study (run r26); the stage was not
  changed.
- The DRC deck judged no marker on 320 (up to 325) of the 562 windows that
  hold layout in 17 draws on the release layout; the other 242 (113 wholly
  in a memory, 13 across the notch's edge, 116 in the logic) were never
  drawn, and the draws had levelled off. Thirteen draws ran beside the
  record run rather than before it.

Release 3.1
-----------

Release 3.1 of the ``smr`` hard macro is commit d51c383, release 3.0 with
the clock of each of the seven SRAM macros gated by its accesses, at the
level ``smr_fast`` and under the abstract of release 3.0. Run r25 checked out
that commit into an empty folder, with an empty build, and ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 and ``rebuilt`` 6 of 6. Every own script passed
and the target exited 0 after 42 minutes (``runs/r25_release.rst``). Run r24 made the record that it checks (``--record`` at commit
25f1ab4, ``runs/r24_signoff.rst``), and run r23 is the layout study and the
first sign-off of the candidate (``runs/r23_attempts.rst``). Runs r23, r24
and r25 built the same routed DEF byte for byte. After the release commit
only ``flow/drc_windows.py``, which counts the DRC windows and which ``make
signoff`` does not run, changed besides the documents and run records.

Why
~~~

The power check of release 3.0, extended to the SRAMs, gave the seven
macros 21.6 mW in every window at 0.909 ns, against 1.461 mW of standard
cells in idle: the block drew 23.1 mW in idle, 94% of it in the SRAMs, and
at full load the SRAMs drew no more than in idle (run r23, baseline). The
kit's SRAM views charge the clock pin's internal energy (1.345 pJ) on every
rise and fall of ``clk`` whatever ``ce_in`` holds, and every macro took the
ungated ``clk``. The block idles through most of each sweep, so the idle
figure sets most of its energy per sweep. This report is the reason for an
RTL change after the freeze; the function, clocks, outline, pins and
abstract stay those of release 3.0.

The gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro is clocked through its own ``smr_clock_gate`` (``u_gate_ram``),
whose enable is decoded from registers within the cycle and whose test
enable takes ``scan_en``, as every other gate does (Design specification,
Clocks and resets). The point buffers and the pose table use their chip
enable, which comes from registers: at the gate's clock pin after the
tree it has +174.5, +310.0 and +239.8 ps of setup, and +207.6, +335.6 and
+264.3 ps on the routed layout (``make timing-grade`` on the layout of run
r23, class "macro clock-gate enables"). Each wrapper asserts on the ungated
``clk`` that the chip enable implies the gate's enable.

A map bank's gate takes no logic from the read data. The probe's chip
enable holds ``reissue``, which the bank loop decodes from the read data of
the same cycle, and after the clock tree that loop would end at the gate's
clock pin, 70 to 82 ps ahead of the macro's (the gate, a BUFx6f and their
wires in run r23), against +33.2 ps of setup in release 3.0. The bank gate
opens on a probe waiting, a read in the cycle before, the command engine
active or clearing, and reset. Its enable has +137.7 to +269.9 ps after the
tree and +166.8 to +279.5 ps routed, and the bank loop keeps its slack: no
bank-loop endpoint fails, and the worst path inside each bank is +31.8 to
+39.3 ps after the tree and +41.0 to +59.6 ps routed. At full load the bank
gates open in 80.6% of cycles, where the banks have a chip enable in 61.7
to 65.7%, which costs about 0.5 mW a bank (clock pin 2.38 mW where the chip
enable alone would give 1.82 to 1.94 mW).

Layout
~~~~~~

The clock tree stage takes each gate's clock pin off before the trees are
built and hangs it on the register tree at the macro's target less the gate
and its buffer; the buffer drives the macro's pin, and the stage stops where
a macro misses its target by more than one tree step (every macro within
30.3 ps of its target, a step of 51.3 ps). After the functional eco round
each mode is timed afresh, one session each, and a mode under 1 ps gets a
round of its own; both modes had +4.073 ps, so none ran. Four layouts of
r23 tried to remove the global-route overflow over map bank 0 at its cause,
and none did (Open items).

Release 3.0 and 3.1 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3.0 column is from runs r21 and r22 and the power check of run r23 on
the 3.0 layout, the 3.1 column from run r24 and the grade of run r23 on the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 28

   * - Figure
     - 3.0 (r21, r22)
     - 3.1 (r24)
     - Cause of the move
   * - setup at SS
     - +33.2 ps (``u_probe.res_normal[18]`` to ``u_jacobian.product[0][33]``)
     - +30.2 ps (``u_issue.issue_point[26]`` to ``u_transform.g_five.product[3][21]``)
     - a new placement and tree; the repair aims 15 ps as before and no class fails
   * - hold at FF, functional
     - +2.73 ps (``s_axi_wdata[3]``)
     - +4.073 ps (``u_map_bank1.cmd_done`` to ``u_map_bank1.near_kz[1][0]/SI``)
     - a new layout; the rounds keep 1 ps in hand as before
   * - hold at FF, shift
     - +0.262 ps (``scan_in[4]``)
     - +4.073 ps (the same endpoint)
     - both modes are timed afresh after the functional round, and were at 1 ps or more, so no round was needed
   * - worst scan input, shift
     - +0.262 ps (``scan_in[4]``)
     - +4.405 ps (``scan_in[7]`` to ``u_deskew.pb_addr[1]``)
     - as above; no functional round changed a scan path after it was timed
   * - scan shift setup at SS
     - +344 ps (``axi_rst_n`` to ``s_axi_bvalid``)
     - +341 ps (the same path)
     - the new arrival of ``axi_clk``
   * - standard cells: synthesized / placed / routed
     - 55,302 / 58,644 + 693 spare / 64,227
     - 55,416 / 58,556 + 693 spare / 64,574
     - seven macro gates and their enables; a new placement
   * - spare cells
     - 693 in 33 groups, none used
     - 693 in 33 groups, none used
     -
   * - cell area (sign-off)
     - 9,656.0 um2
     - 9,727.1 um2
     - the cells above
   * - utilization over the L
     - 52.7%
     - 52.8%
     - the cells above
   * - standard cells at TT, idle / ingest-only / full load
     - 1.461 / 2.006 / 17.246 mW
     - 1.296 / 1.876 / 17.266 mW
     - the buffer after each macro gate and its wire to the macro's clock pin stop with the gate: the clock network fell from 1.104 to 0.938 mW in idle and from 1.312 to 1.182 mW in ingest-only
   * - SRAMs at TT, idle / ingest-only / full load
     - 21.595 / 21.596 / 22.041 mW
     - 0.902 / 0.964 / 11.109 mW
     - the macro gates: no clock edge in idle, 0.4 and 1.7% duty at point buffer 1 and the pose table in ingest-only, 80.6% at the map banks and 6.7% at point buffer 0 at full load
   * - block at TT, idle / ingest-only / full load
     - 23.057 / 23.602 / 39.287 mW
     - 2.198 / 2.840 / 28.375 mW
     - the SRAMs above
   * - standard cells, idle / ingest-only of full load
     - 8.5% / 11.6%
     - 7.5% / 10.9%
     - the lower idle and ingest-only figures
   * - sign-off ``power_mw``, full load with the stated macro power
     - 79.242 mW (60.504 mW in the SRAMs)
     - 68.243 mW (49.600 mW in the SRAMs)
     - the macro gates; the stated 38 mW stays
   * - standard-cell leakage at TT, RVT / LVT / SLVT
     - 4.741 / 26.313 / 0 uW
     - 4.765 / 26.564 / 0 uW
     - a new repair on a new placement
   * - static IR drop, VDD / VSS
     - 1.4996% / 1.5321%
     - 1.3774% (map bank 1) / 1.212%
     - less current in the SRAMs, with the same grid
   * - flops behind clock gates
     - 98.83% (10,423 of 10,546)
     - 98.83% (10,423 of 10,546)
     - the gated share counts flops, and the macro gates clock none
   * - SLVT share
     - 0%
     - 0%
     -
   * - scan chains
     - 8 of 1,318 or 1,319 flops
     - 8 of 1,318 or 1,319 flops
     -
   * - global-route overflow after the repair
     - 1 gcell edge, one track over, above map bank 0
     - 7 gcell edges, one track each, at map bank 0's west face (and 61 in one row over it at the first route)
     - map bank 1's slice placed across map bank 0, whose 304 crossing nets use M6 alone over the macro (run r23); detailed routing leaves no violation
   * - DRC
     - 0 judged markers on 135 windows (stock markers 82,074)
     - 0 judged markers on 135 windows (stock markers 83,499); draws of seeds 2 to 5 on the same layout: 0 judged markers, 254 of 672 windows with the default draw
     - a new layout
   * - wire length
     - 568,237 um
     - 570,540 um
     - a new placement
   * - bench iteration
     - 3,109 cycles
     - 3,109 cycles
     - the same function

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the 3.1 views in ``build/smr/views``, and their LEF,
Liberty and SDC are committed in ``views/``, which the ``rebuilt`` check of
``smr_fast`` compares with the ones built. The LEF is that of release 3.0
byte for byte. The SHA-256 are those of run r24.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``2c2d9498bc23cd193daeb96e320b633fcb185403bcf8427d2fef373ee28d242f``
   * - LEF abstract of the L (that of release 3.0)
     - ``views/smr.lef``
     - ``a2a2a3d8fedd0427876a47d5379102ebf8722c05d1d5d599c50784c25ed39210``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``44547297249821382014099b7b912f4695e91e6d2eff0699c2bad1b6fe0fdfe0``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``f724eb381d1e2f70a4d4e5e6ffae381e02cc744167958e243782fa4836f54018``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``cc145b6b09ab2bbb2c2363e26695eed29a72a7d93e91db8fdd071da1662d61f3``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``856d60204e35379ee69b621b1e87505c967218eaf128273727f059988814f820``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``52e033cfc80fbab82750b8a66c3cb688ba3361d7eacf3f7740179788ba6267b5``
   * - SPEF (the kit's one RC corner, the sign-off's extraction)
     - ``build/smr/views/smr.spef``
     - ``a917b3ad51de0cf11ffa170fa60af8af6f4c495b3508241b3bc2367807d3be6a``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``ae84e67af9ae9e646ccd20f797a6c80ffda4a731d212e1b7def05af922109a27``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``a07473c9a4b2ba231cf79dc02e6187c9af371efe2ac5bca1aaa60170aff198b7``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``7e2bd775b946f0ca980ed05c0e0b24e49a8e81b303812a77e40ab8a81d2ee348``

Open items
~~~~~~~~~~

Release 3.1 keeps these open items of release 3.0: SRAM timing and power
on typical-only views; no device-level LVS deck and no antenna rules in the
kit; no ``OVERLAP`` layer in the kit's technology LEF; no two-input mux cell
for the spares; the 66 spare flops unknown in the four-state power check;
the placed standard cells 13% over the requirements' estimate
(``signoff/pending``); the lock check of commits of release 2.1 or earlier;
and ``cells = 104000`` in the locked limits. The shift-mode hold of release
3.0 (+0.262 ps) is closed: both modes end at +4.073 ps. These stand open or
are new:

- After the repaired global route 7 gcell edges stay one track over their
  derated capacity at map bank 0's west face, with free tracks on each, and
  the first route had 61 in one row over the macro (release 3.0: one edge
  after the repair). The cause is map bank 1's slice, which global
  placement puts across map bank 0 from its pins: 304 nets cross that macro,
  most in its upper third, where M6 is the only horizontal layer. A region
  that held the bank's registers in its channel made placement diverge, a
  wider keep-out at the pins moved the edges to the macro's east face, and a
  region that held the bank's whole slice there cost 93 ps of setup after
  the tree (run r23). Detailed routing leaves no violation.
- The SRAM figures rest on the kit's views, which charge the clock pin on
  every edge whatever the chip enable holds. A memory whose view charges
  less with its chip enable low saves less from the gates, so the top must
  redo the power analysis with its own memories' views (Integration notes).
- The map bank gates open on registers alone, so at full load they pass an
  edge in 80.6% of cycles against 61.7 to 65.7% with a chip enable, about
  0.5 mW a bank.
- The DRC deck ran on 135 of the die's 672 windows in each run. Five draws
  on the release layout (the default of run r23 and ``--only drc --seed``
  2 to 5, each with its own ``--out``) covered 254 windows together, as
  ``flow/drc_windows.py`` places their streams, and judged no marker; two
  streams each hold only part of one cell beside the notch and fall on the
  window of another stream, so the count may be up to two low. The other
  418 windows have not been judged.
- Of the mutants check's two draws, the default leaves three survivors and
  the seed-2 draw six, and no port of the bench of ``design.json`` shows
  them. The watches and the stream bench catch all nine in the simulator,
  but the sign-off's mutants check runs neither (tb/README.rst, Known
  survivors).
- The SRAM power of the check counts only known output toggles, and the
  read data is unknown for a third or more of each window, so the output
  switching figure is a lower bound.

Release 3.0
-----------

Release 3.0 of the ``smr`` hard macro is commit d89d5df, the 1.1 GHz
speed grade of release 2.1 at the level ``smr_fast``. Run r22 checked out
that commit into an empty folder, with an empty build, and ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18. Every own script passed and the target exited 0
after 51 minutes (``runs/r22_release.rst``). Run r21 made the record that it
checks (``--record`` at commit f144f33, ``runs/r21_signoff.rst``); the two
commits between f144f33 and the record's commit add ``make router-timing``
and its line in the tools notes, which ``make signoff`` does not run. Both
runs built the same routed DEF byte for byte.

Why
~~~

The SoC's next localization processor runs the block at 1.1 GHz, as a
drop-in for the same place in the top: same outline, pins and abstract, new
timing views. Timed at 0.909 ns, the routed 2.1 layout failed setup at SS on
311 endpoints, worst -37.9 ps (run r18), so release 3.0 is a new base-layer
implementation. The function of release 2.1 is now in the sources: both
patches of release 2.1 are applied to the RTL, testbench, model and case
generator, the RTL keeps the 2.1 logic as written, and synthesis builds it
with the rest. The 693 spare cells of the 2.0 plan are placed again, on the
chains behind their own clock gates, and none is used. ``clk`` runs at
0.909 ns and ``axi_clk`` at 1.818 ns; scan shift stays at 10 ns. The port
budgets keep their external delays in picoseconds, the reset bounds follow
the period (909 ps) and the bound from ``axi_rst_n`` to the AXI valids
stays three quarters of the ``axi_clk`` period (1,364 ps; Design
specification, Timing budgets).

The classes and their fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r20 timed the synthesized and placed 3.0 netlist at 0.909 ns and classed
its failing endpoints with the rules of ``make timing-grade``
(``runs/r20_attempts.rst``). On the released placement 404 endpoints fail
before any repair: the multipliers behind their operand registers 237
(worst -49.8 ps, TNS -4,477.3 ps), the bank loop 117 (-76.2 ps, -2,945.2
ps), the rest 50 (-37.7 ps, the saturation and rounding behind the
products, the centroid subtraction and the transform's rounding), and no
other class. The AXI path of run r18, the 2.1 gate-word decode through four
groups of spares, is gone: synthesized with the rest, the worst path into
the gate word has +326.0 ps after routing. Every class closed by the flow's
repair at the new period, sizing, swaps between RVT and LVT and
rebuffering on the failing cones, with no RTL change and no macro clock
lead changed; the latency stays 20 cycles. After routing no endpoint fails
at SS, and the worst setup path is ``u_probe.res_normal[18]`` to
``u_jacobian.product[0][33]`` at +33.2 ps.

Three flow changes followed from the layouts of r20, each for the cause
that the layout before showed: the west notch pin strip became a hard
placement blockage (a synthesized inverter in the soft strip left four gcell
edges over capacity beside the notch pins), repair aims 15 ps of setup
before routing in place of 30 ps (30 ps crowded the bank loop's logic above
map bank 0, six edges over), and the M7 straps take half the pitch (the
static IR drop had risen over that of release 2.1). Each ECO round now times
on the layout extracted as the sign-off extracts it, so that the flow's
hold figures are the sign-off's: ``make mode-hold`` gives +2.73 ps
functional, +0.262 ps in shift and +0.262 ps at ``scan_in[4]``, the figures
of the sign-off (release 2.1's flow read the scan inputs about 7 ps better).

SLVT
~~~~

No class uses SLVT, and the share is 0%. Run r20c opened the kit's SLVT
cells to the repair: it used 7,228 of them (11.7% of cells), gained 17 ps of
setup slack that the grade does not need, and doubled the standard-cell
leakage at TT. Power of the standard cells at TT in the three windows of
the power check, with the bench at 0.909 ns (``+period_ns=0.909``); r20c is
the layout of r20b with SLVT open to the repair, so its flow differs from
the released one in the repair's aim and the M7 pitch as well:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 3.0, no SLVT (released)
     - r20c, with SLVT
     - 2.1 at 1.0 ns (r15)
   * - leakage at TT, RVT / LVT / SLVT
     - 4.741 / 26.313 / 0 uW (34,955 / 29,272 / 0 cells)
     - 5.074 / 15.501 / 52.341 uW (38,469 / 15,869 / 7,228 cells)
     - 4.874 / 24.094 / 0 uW (36,026 / 26,417 / 0 cells)
   * - idle / ingest-only / full load
     - 1.461 / 2.006 / 17.246 mW
     - 1.699 / 2.278 / 17.299 mW
     - 1.347 / 1.870 / 15.860 mW
   * - idle / ingest-only of full load
     - 8.5% / 11.6%
     - 9.8% / 13.2%
     - 8.5% / 11.8%

Release 2.1 and 3.0 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.1 column is from run r15, the 3.0 column from run r21, which built and
signed off the same layout as r22.

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 28

   * - Figure
     - 2.1 (r15)
     - 3.0 (r21)
     - Cause of the move
   * - setup at SS
     - +53.1 ps at 1.0 ns (``u_probe`` to ``u_jacobian``)
     - +33.2 ps at 0.909 ns (``u_probe.res_normal[18]`` to ``u_jacobian.product[0][33]``); the router's own extraction reads +25.5 ps
     - 91 ps less period; the repair closes the multipliers, the bank loop and the rest with sizing and RVT/LVT swaps and aims 15 ps before routing
   * - hold at FF, functional
     - +4.1 ps (``s_axi_wdata[27]``)
     - +2.73 ps (``s_axi_wdata[3]``)
     - the ECO rounds time on the sign-off's extraction and keep 1 ps in hand, where release 2.1 kept 3 ps for the gap between extractions
   * - hold at FF, shift
     - +4.1 ps (``s_axi_wdata[27]``)
     - +0.262 ps (``scan_in[4]`` to ``u_issue.word[1][59]``)
     - the functional ECO round, after the shift round, changed cells on that scan path; the flow's ``make mode-hold`` reads the same +0.262 ps
   * - worst scan input, shift
     - +7.3 ps (``scan_in[4]``)
     - +0.262 ps (``scan_in[4]``)
     - as above; the flow read release 2.1's scan inputs about 7 ps better than the sign-off, and reads release 3.0's the same
   * - scan shift setup at SS
     - +475 ps
     - +344 ps (``axi_rst_n`` to ``s_axi_bvalid``)
     - the bound of that path fell from 2,600 to 2,464 ps with the functional bound
   * - standard cells: synthesized / placed / routed
     - 53,269 (patched RTL) / 56,842 in use + 633 spare / 62,443
     - 55,302 / 58,644 + 693 spare / 64,227
     - the 2.1 function synthesized with the rest, and more sizing and buffering at the shorter period
   * - spare cells
     - 693 in 33 groups, 60 used
     - 693 in 33 groups, none used
     - the 2.1 function is in the sources
   * - cell area (sign-off)
     - 9,511.0 um2
     - 9,656.0 um2
     - the cells above
   * - utilization over the L
     - 52.4%
     - 52.7%
     - the cells above
   * - die
     - 65,253 um2 (279.72 x 233.28 um)
     - 65,253 um2, the same
     - the same abstract
   * - total power at TT, full load
     - 75.509 mW
     - 79.242 mW (60.504 mW in the SRAMs)
     - the standard cells switch 10% more often (their full-load window rose from 15.860 to 17.246 mW), and the SRAMs' power as the sign-off computes it rose from 58.62 to 60.50 mW
   * - standard-cell power at TT, idle / ingest-only / full load
     - 1.347 / 1.870 / 15.860 mW
     - 1.461 / 2.006 / 17.246 mW
     - 10% more cycles a second, and more LVT cells
   * - idle / ingest-only of full load
     - 8.5% / 11.8%
     - 8.5% / 11.6%
     - all three loads rose alike; leakage rose less than switching
   * - standard-cell leakage at TT, RVT / LVT / SLVT
     - 4.874 / 24.094 / 0 uW
     - 4.741 / 26.313 / 0 uW
     - more LVT cells on the failing cones
   * - static IR drop, VDD / VSS
     - 1.8816% / 1.9211% (map bank 1)
     - 1.4996% (point buffer 1) / 1.5321% (pose table)
     - M7 straps at half the pitch; at the 2.1 pitch the 3.0 layout dropped 1.9557% and 1.9937% (r20d)
   * - flops behind clock gates
     - 98.83%
     - 98.83% (10,423 of 10,546)
     - 
   * - SLVT share
     - 0%
     - 0%
     - no class needed SLVT (run r20c)
   * - scan chains
     - 8 of 1,317 or 1,318 flops
     - 8 of 1,318 or 1,319 flops
     - the five registers of the 2.1 function are functional flops
   * - global-route overflow
     - 0
     - 1 gcell edge one track over its derated capacity, with free tracks
     - the repair's cells above map bank 0 (r20b, r20d); detailed routing leaves no violation
   * - DRC
     - 0 judged markers (stock markers 70,009)
     - 0 judged markers (stock markers 82,074)
     - the sign-off's count of stock-cell markers follows the new layout and the denser M7 straps
   * - wire length
     - 576,541 um
     - 568,237 um
     - a new placement
   * - bench iteration
     - 3,109 cycles
     - 3,109 cycles at 0.909 ns
     - the same function

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the 3.0 views in ``build/smr/views``, and their LEF,
Liberty and SDC are committed in ``views/``, which the ``rebuilt`` check of
``smr_fast`` compares with the ones built. The LEF equals that of release
2.1 but for its first line, and that of release 2.0 byte for byte. The
SHA-256 are those of run r21. Run r22 rebuilt every view with the same but
the SPEF, which the open timer now writes with the date of its extraction:
r22's differs from r21's in its ``*DATE`` line alone.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``2e7c9a411be8305dc047b98120a5438cca05b84cafc30f2a7e6732df6da4be5c``
   * - LEF abstract of the L (byte for byte that of release 2.0)
     - ``views/smr.lef``
     - ``a2a2a3d8fedd0427876a47d5379102ebf8722c05d1d5d599c50784c25ed39210``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``56026e924c7894b3dae670d5c4989a2b1dcfc860e47ad78663430e9fcc41d025``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``94eb8db172e7105957591de5854b747f04af9f10b148ae938ec86368c1ae8f35``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``d5a74b2d87e606b707fabe624a589f4a05552a3ec822d39f744471e3b76009fe``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``ddf82372ca8b590d0fe38e3f34aa021c3e6a5d6e6f137f50a0459756f10d3db1``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``1113b86eb28e9a3dc5521b150b44a05b91370e10705966b2759ba0c5a7160aae``
   * - SPEF (the kit's one RC corner, the sign-off's extraction)
     - ``build/smr/views/smr.spef``
     - ``bce990bdc8589ddd60c526a50ee9d84ac5baf5ab82521d8cb4d5e49c38883312``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``ff54b1ec33669a3ec0bf49b92b2670d3f2bd3b8fd332ee9f705a9fd3c13f5749``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``e75bfb64b276b10567de5a07765bf0ad55cb7c94eb36271d7014d0c4c88584dd``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``e7c0fd9a64a32b2b7a480fadef5fd364f1788a465bc814e84f00b126aa2e8ec5``

Open items
~~~~~~~~~~

Release 3.0 keeps these open items of release 2.0: SRAM timing and power
on typical-only views; the DRC deck on 135 of the die's 672 windows; no
device-level LVS deck and no antenna rules in the kit; the two mutants of
the sign-off's draw that only the bench's watch catches (the second draw was
not run on 3.0); no ``OVERLAP`` layer in the kit's technology LEF; no
two-input mux cell for the spares; and the 66 spare flops unknown in the
four-state power check. The gap between the flow's hold and the sign-off's
is closed (``make mode-hold``), and the open items of release 2.1's change
went with it. Release 3.0 adds these:

- One gcell edge stays one track over its derated capacity after the
  repaired global route (above map bank 0, with free tracks on it), where
  release 2.1 had none; detailed routing closes it with no violation.
- Shift-mode hold at FF is +0.262 ps at ``scan_in[4]``: it passes, with
  little in hand, because the functional ECO round after the shift round
  changes cells that the shift round had timed.
- The placed standard cells (58,644 functional and 693 spare) are 13% over
  the requirements' estimate of about 52,000 (``signoff/pending``).
- A commit of release 2.1 or earlier lacks the locked files of
  ``smr_fast``, so its ``lock`` check fails when it is rebuilt today; its
  layout, views and every other check are unaffected.
- The locked limits of all three levels give ``cells = 104000``, where the
  requirements plan about 52,000 placed cells; no check fails under it.

Release 2.1
-----------

Release 2.1 of the ``smr`` hard macro is commit 45f3c46. Run r16 checked out
that commit into an empty folder, with an empty build, and ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``. It rebuilt the 2.0 layout and
views, signed them off as ``smr``, then built the 2.1 change and signed it
off as ``smr_eco``::

   SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS smr_eco: 31 passed; not applicable: antenna, levels, faults

Every own script passed on both layouts, the spare check of 2.1 and its
bad case included, and the target exited 0 after 92 minutes
(``runs/r16_release.rst``). The layout and views are those that run r15
built at commit 93e3ea6 with ``--record``. That commit was named as release
2.1 before, but it lacks the ``smr_eco`` rows of ``runs/signoff.csv``, which
came in 45f3c46, so its release sign-off fails the ``record`` check.

Release 2.1 adds a correspondence gate. In release 2.0 every point's nearest
surfel entered the sums however far it lay, up to about 1.5 m of L1
distance inside the 2 x 2 x 2 voxel block, so a point on a moving car or on
a wall that the map does not hold yet pulled the pose with full weight, and
the CPU, which sees only the 27 sums and ``MATCHED``, could not reject it.
Registration loops bound the correspondence distance and tighten the bound
from one iteration to the next. ``MATCH_GATE`` (0x02C) now takes the nearest
surfel only below 512, 256 or 128 (0.5, 0.25 or 0.125 m), and ``ID`` reads
0x534D_5202 (Interface, Registers and Matching). The reset value 0 keeps the
behaviour of release 2.0.

The change is metal-only. It is built on the routed database of release 2.0
from 60 of its 693 spare cells, so the chip keeps the base layers of 2.0
and only its metal masks change (Design specification, Release 2.1 change,
and Spare cells used). The abstract is that of release 2.0 but for its first
line. The 2.0 sources, flow and views are unchanged, ``make signoff``
rebuilds the 2.0 layout with the SHA-256 of Release 2.0 and signs it off
(``rebuilt`` included), and the change stands as patches in ``eco/``, a
layout stage on that database, its own sign-off configuration
``signoff/smr_eco.toml`` with the same limits and a ``[frozen]`` table, and
its views in ``views_eco/``.

What changed
~~~~~~~~~~~~

- Function: ``MATCH_GATE`` and the new ``ID``, in the patched RTL, model and
  testbench. The testbench run ``match_gate`` puts points below, at and above
  each bound in every bank, writes ``MATCH_GATE`` during an iteration and
  checks that it acts from the next ``START``, and checks the reset value,
  the field mask and ``ID``. Every other run keeps ``GATE`` at 0 and its
  results, and the ``errors`` run takes 0x034 as its unmapped offset in place
  of 0x02C. The bench has 12 entries, since ``spill_bank`` and ``edges`` now
  run in one entry one after the other.
- Layout: 60 spare cells wired in (NAND2 15, NOR2 8, inverters 9, buffers 5,
  AOI21 4, AOI22 2, OAI21 6, OAI22 4, scan flops 5, clock gates 2), five 2.0
  cells with one input moved (the result register, two read-data
  multiplexers, the error multiplexer and the ID select's AND5) and the
  wiring of 126 nets, of which 53 are
  new. No cell was added, removed, moved or resized, and every other net
  keeps its 2.0 wiring.
- Clock tree: one change, the gate word's decode flop on the decode
  registers' clock (``frozen``, ``except``).

Release 2.0 and 2.1 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from run r15, which built release 2.0 and then the change.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - Figure
     - 2.0 (r15)
     - 2.1 (r15)
     - Cause of the move
   * - setup at SS
     - +53.3 ps (``u_probe`` to ``u_jacobian``)
     - +53.1 ps, same path
     - coupling of the new wires beside it; the worst path through the change is +68.3 ps, into the gate word's decode flop from ``req_addr[3]``, and ``res_found`` has +326 ps
   * - hold at FF, functional
     - +4.1 ps (``s_axi_wdata[27]``)
     - +4.1 ps, same path
     - none through the change, whose worst is +9.4 ps (scan input of ``res_found``)
   * - hold at FF, shift
     - +3.9 ps (``scan_in[5]``)
     - +4.1 ps (``s_axi_wdata[27]``); scan inputs +7.3 ps (``scan_in[4]``), ``scan_in[5]`` +8.2 ps
     - the sign-off takes another reference register for the port budgets of the new register set (``u_jacobian.dz[15]`` in place of ``u_map_bank0.read_offsets[4]``), which moves the scan inputs' budgets
   * - scan shift setup at SS
     - +475 ps
     - +475 ps
     - none
   * - standard cells: synthesized / placed / routed
     - 53,206 / 56,782 + 693 spare / 62,443
     - 53,269 (patched RTL) / 56,842 in use + 633 spare / 62,443
     - 60 spares wired in; no cell added or removed
   * - cell area (sign-off)
     - 9,511.0 um2
     - 9,511.0 um2
     - the same cells
   * - utilization over the L
     - 52.4%
     - 52.4%
     - the same cells
   * - total power at TT, full load
     - 75.495 mW
     - 75.509 mW
     - the change's 60 cells and 126 nets switch
   * - standard-cell power at TT, idle / ingest-only / full load
     - 1.344 / 1.867 / 15.846 mW
     - 1.347 / 1.870 / 15.860 mW
     - the used spares' clock pins and gates; the two rewired clock gates
   * - idle / ingest-only of full load
     - 8.5% / 11.8%
     - 8.5% / 11.8%
     - all three loads rose alike
   * - static IR drop, VDD / VSS
     - 1.8814% / 1.9211%
     - 1.8816% / 1.9211%
     - the same grid; the used spares draw a little more at VDD
   * - flops behind clock gates
     - 98.83%
     - 98.83%
     - the five used spare flops stay behind clock gates
   * - SLVT share
     - 0%
     - 0%
     - 
   * - scan chains
     - 8 of 1,317 or 1,318 flops
     - 8 of 1,317 or 1,318 flops
     - the used spare flops keep their places
   * - global-route overflow
     - 0
     - 0 (the change's global route, with every other net held)
     - 
   * - DRC
     - 0 judged markers
     - 0 judged markers (stock markers 69,517 to 70,009)
     - the sign-off's count of stock-cell markers follows the new wiring
   * - nets rerouted
     - 
     - 126, of them 53 new
     - bound 126 in ``smr_eco``
   * - wire length
     - 573,060 um
     - 576,541 um
     - the change's nets

The flow's own report after the change read setup +31.0 ps (at the gate
word's decode flop) and hold +3.0 ps (an AXI read-data flop), and the
sign-off read +53.1 ps and +4.1 ps. The change's stage extracts with the
flow's own rules and did not read the sign-off's parasitics, so it did not
narrow the gap between the two, which stays about 7 ps at the scan inputs
(``make mode-hold`` on the 2.0 layout).

Delivered views
~~~~~~~~~~~~~~~

``make eco-views`` builds the 2.1 views from the changed database in
``build/smr/views_eco``, and their LEF, Liberty and SDC are committed in
``views_eco/``, which the ``rebuilt`` check of ``smr_eco`` compares with the
ones built. The SHA-256 are those of run r15, and run r16 rebuilt every view with the same.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views_eco/smr.gds``
     - ``248004e56554a3102fb5c356773f93dfeaf81b9441fc9a2938f045beea647d0f``
   * - LEF abstract of the L
     - ``views_eco/smr.lef``
     - ``e57894ab2725d3b1414dc1e2378ae9015b6b30c64200d12e08e73ec0e43dd665``
   * - Liberty at SS
     - ``views_eco/smr_ss.lib``
     - ``239c9a9a91f5cb9ed1e54d06d1bb007c861d9315fc55b6a04ae4b3c54e191bd2``
   * - Liberty at TT
     - ``views_eco/smr_tt.lib``
     - ``1337a72afdaef7cfdcffa5b8434522b57cb7eebf28fbf51162b53bf26d984b8e``
   * - Liberty at FF
     - ``views_eco/smr_ff.lib``
     - ``ee9a38a4e2d6f4e86f26fc9431a082c456a710d649e354964dcfed45c0bfcdfb``
   * - netlist
     - ``build/smr/views_eco/smr.v``
     - ``59835af26266581957e0b0716049536b20bfb697210456d26cab960bdf77f33f``
   * - netlist with supply pins
     - ``build/smr/views_eco/smr_supply.v``
     - ``4bee2ca5bc9ebf0bf97e6a6501a3c034f0ed0c9467edfe42f124c58b3792a48f``
   * - SPEF (the kit's one RC corner)
     - ``build/smr/views_eco/smr.spef``
     - ``2503b444c722111c53277d449f6347ae9d98924df682b1f04347be122c6fea49``
   * - SDC, functional mode
     - ``views_eco/smr_func.sdc``
     - ``c0057beceaffc5e78b9c32be3bc5d5f2c8261e4b679e7eca5ca3f401c01a8a47``
   * - SDC, shift mode
     - ``views_eco/smr_shift.sdc``
     - ``d7a7640e6ad503b62e8ca7eff2e27b5429e15774ebdd741c4e5d25d4284aa0e5``
   * - scan chains
     - ``build/smr/views_eco/smr_scan.txt``
     - ``ff8662d996883686026d9cfef7d089b4e4366fb6f3b6d042f415418b446105f4``

Open items
~~~~~~~~~~

Release 2.1 keeps the open items of release 2.0 and adds these:

- The change was derived by random simulation of the two syntheses, which
  did not reach the points where the new ``ID`` differs (the select of
  ``ID`` and another select both 1); the sign-off's equivalence proof covers
  them.
- The change's stage reads the flow's own extraction, not the sign-off's
  parasitics, so it did not narrow the hold gap between the two.
- One spare AO22 (``spare_g31_ao22x1_0``) stays on the change's list of
  spares to pass over, since the router could not close its B1 and B2 pins
  beside the held wiring. The change as released uses no AO22.

Release 2.0
-----------

Release 2.0 of the ``smr`` hard macro is commit 83b405b. Run r14 checked out
that commit into an empty folder, with an empty build, and ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``, which ended with::

   SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults

Every own script passed and the target exited 0 (``runs/r14_release.rst``).
Run r13 had built the same layout from a clean clone of commit a1cb67d,
whose flow the release commit shares, and renewed ``runs/signoff.csv``
(``runs/r13_respin.rst``).

Release 2.0 is a new placement and routing of the frozen RTL under the
abstract of release 1.1, so that a top which integrated release 1.1 takes it
with new timing views alone (Integration notes, Release 2.0 at the top).
Four items of release 1.1 needed the base layers:

- The first and last rows started at the die edge, so their rails, wells,
  implants and rail via stacks crossed the south and north edges by up to
  25 nm.
- The layout had no spare cells, so a logic fix needed a new layout.
- Hold was repaired in functional mode only, and the scan inputs held by
  +0.5 ps at FF in shift mode, timed only by the sign-off.
- Global routing ended with 4 gcell edges over capacity, and setup at SS was
  +47.4 ps against the +50 ps aimed at.

What changed
~~~~~~~~~~~~

- The rows stand back one row (0.27 um) from the south and north edges,
  with the core left equal to the die, and the rails, taps and fill follow
  them. The stand-back takes 120.8 um2 of rows, about 85 um2 of it outside
  the memories. The stream has no drawn shape outside the L, and the
  outline check lost its edge-row exception (Design specification,
  Floorplan).
- The pin stage places every signal pin from the table of the release 1.1
  abstract, with the notch pins on the notch edges, and opens the notch
  blockage round them. The grid stage cuts the M6 to M9 straps and the
  supply pins back to the die. The edge ECO stage and the ``[frozen]``
  configuration of release 1.1 are gone.
- 693 spare cells in 33 groups, 1.2% of the placed cells, with every
  standard cell within 40 um of a group's centre (Design specification,
  Spare cells, and Spare cell groups).
- Hold is repaired in shift mode at FF after the clock tree and in an eco
  round before the functional one, with the shift constraints and
  ``scan_en`` free (Design specification, Hold repair in shift mode).
- Global placement keeps logic out of a 2 um strip along each notch edge
  over its pins. The first layout of this release, without it, had 10
  gcell edges over capacity beside the west notch pins, in gcells that the
  notch blockage takes almost whole. Both global routes now end with none.

The LEF is that of release 1.1 but for its first line, which names the
database it was written from. The M5 straps, which the LEF covers with its
obstructions, now end on the outermost rail vias, 0.369 um inside the south
edge and 0.423 um inside the north edge, where they ended 23 nm outside both
edges before. No other strap moved.

Release 1.1 and 2.0 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 figures are from run r12, release 2.0 figures from run r13,
which the release run r14 repeated.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - 1.1 (r12)
     - 2.0 (r13)
     - Cause of the move
   * - setup at SS
     - +47.4 ps
     - +53.3 ps
     - new placement; the worst path is now ``u_probe`` to
       ``u_jacobian``, and the transform path of 1.1 gained 12.7 ps, 3.1 ps
       of it in clock skew
   * - hold at FF, functional
     - +4.4 ps
     - +4.1 ps
     - an AXI write-data input, held to the eco round's 3 ps in hand less
       the extraction gap
   * - hold at FF, shift
     - +0.5 ps (``scan_in[3]``)
     - +3.9 ps (``scan_in[5]``)
     - hold repair in shift mode, with 3 ps kept in hand in its eco round;
       a scan input is still the worst
   * - scan shift setup at SS
     - +477 ps
     - +475 ps
     - new placement
   * - standard cells: synthesized / placed / routed
     - 53,206 / 56,665 / 61,860
     - 53,206 / 56,782 + 693 spare / 62,443
     - 693 spare cells; 117 more functional cells from placement repair,
       and more hold cells after the tree (1,377 against 981)
   * - cell area (sign-off)
     - 9,407.1 um2
     - 9,511.0 um2
     - 88.5 um2 of spare cells and the added hold cells
   * - utilization over the L
     - 52.2%
     - 52.4%
     - the same cells over the same L
   * - total power at TT, full load
     - 75.489 mW
     - 75.495 mW
     - longer wires (+0.8%) and the added cells
   * - standard-cell power at TT, idle / ingest-only / full load
     - 1.285 / 1.795 / 15.807 mW
     - 1.344 / 1.867 / 15.846 mW
     - the rise is in the clock network (idle 0.959 to 1.017 mW), where
       the 33 spare clock gates add clock pins and tree buffers on the
       ungated tree; full load also has more hold cells
   * - idle / ingest-only of full load
     - 8.1% / 11.4%
     - 8.5% / 11.8%
     - the same clock power on a full load that barely moved
   * - leakage at TT (sign-off)
     - 0.938 mW
     - 0.938 mW
     - the spares add 97 nW
   * - static IR drop, VDD / VSS
     - 1.8836% / 1.9239%
     - 1.8814% / 1.9211%
     - same grid and feed points; the worst point is still at map bank 1
   * - flops behind clock gates
     - 98.83%
     - 98.83%
     - 66 spare flops, each behind its group's gate
   * - SLVT share
     - 0%
     - 0%
     -
   * - scan chains
     - 8 of 1,309 or 1,310 flops
     - 8 of 1,317 or 1,318 flops
     - the 66 spare flops
   * - global-route overflow
     - 4 gcell edges
     - 0
     - keep-out along the notch pins; bank 0's edges gone with the new
       placement
   * - DRC
     - 0 judged markers
     - 0 judged markers (135 of 672 windows)
     -
   * - drawn shapes outside the L
     - edge rows up to 25 nm
     - none
     - rows stand back one row
   * - wire length
     - 568,532 um
     - 573,060 um
     - new routing


Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the views from the database after the two eco rounds.
The LEF, Liberty and SDC files are committed in ``views/``, and the
sign-off's ``rebuilt`` check compares them with the ones built. Each SHA-256
below is that of the views of run r13, and run r14 rebuilt every one of them
from an empty build at the release commit.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``fbf3c7557041aa0faa1bd5dc45fbb8932e4ae0e2643d90b1513b0d96e688a867``
   * - LEF abstract of the L
     - ``views/smr.lef``
     - ``a2a2a3d8fedd0427876a47d5379102ebf8722c05d1d5d599c50784c25ed39210``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``06ee06e24c0d499b0db84c1d446fee443905f3625abcac391253adc6c7beb784``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``9063ebdb676ab6b44b9f1226a733e7a18e6402599043635543c7b5a1b5b03860``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``29cb725197e1769d267694ff7bae37828f179512260b41fe66b19c1ffc489328``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``156d475c5d9f9831e38d4cfcdd5ac7164d4c6e7069e9e85e7b660d6b632053c2``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``a5b676a0c3627108691f4919274818f5a1c96c88bd2bf61625f9ed19b2814181``
   * - SPEF (the kit's one RC corner)
     - ``build/smr/views/smr.spef``
     - ``2f26dc5b60c667d68fac1d26603b7dece0d2b3e5501aa9ca1d40f1971694ccc9``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``808bc89934b58f41bf7e9e536ac419d036e563a32b48e424c5bd1c78746b3d6f``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``dde156bb668c23d9a4924f3bbbe8c38af920ac3a581afb0a12d11a1ea51669cb``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``174760ad2cbcca6fb4a83095d25e5c2bdce9a87d8426f4be86761a0847175af9``

Open items
~~~~~~~~~~

Release 2.0 closes the edge rows, the spare cells, hold repair in shift
mode, the global-route overflow and the setup aim of release 1.1. These
stay open:

- The placed cell count, 56,782 functional cells and 693 spare cells, is
  9% above the requirements' estimate of about 52,000 without the spares
  (``signoff/pending``, key ``placed_cells``).
- The kit's technology LEF defines no ``OVERLAP`` layer, so a top reads the
  L only with a technology LEF that adds one, as the trial top does.
- The sampled DRC windows (135 of 672), the missing antenna rules and
  device-level LVS deck of the kit, the typical-only SRAM views and the six
  mutant survivors stand as in release 1.1.
- The kit has no two-input mux cell, so a spare mux is an AO22 with one of
  the group's inverters on its select.
- In the four-state simulations of the power check the spare flops stay
  unknown, since their clock gate's enable starts unknown.
- The flow's hold report reads the scan inputs in shift about 7 ps better
  than the sign-off, which alone gives the figure (+3.9 ps at
  ``scan_in[5]``).

Release 1.1
-----------

Release 1.1 of the ``smr`` hard macro is commit 351469e. Run r12 checked
out that commit into an empty folder, with an empty build, and ran ``make
signoff THREADS=8 SIGNOFF_ARGS=--release``, which ended with::

   SIGNOFF PASS smr: 31 passed; not applicable: antenna, levels, faults

Every own script passed and the target exited 0 (``runs/r12_release.rst``).

Release 1.1 changes no logic, cell or base layer of release 1.0. It is a
metal-only ECO on the routed layout of release 1.0, made so that the
abstract can be placed and routed to by the chip's top as delivered. Four
faults of release 1.0 prompted it:

- The 66 point-stream pins ended 0.1 um short of the notch edges.
- The L existed in the LEF only as a property, so a top's placer took the
  notch as occupied by the box that ``SIZE`` gives.
- The M9 straps reached 9 nm beyond the south and north edges of the die.
- Every signal pin lay under the full-area obstruction of its own layer.

What changed
~~~~~~~~~~~~

The new stage ``flow/8_edges.tcl`` runs on the database after the ECO round
of release 1.0, whose scripts and settings are unchanged, so the flow still
builds that database (``eco.def``) byte for byte. The stage moves each notch
pin onto its notch edge on the same layer and track, extends the net's wire
on that layer to it, opens the block's notch blockage round each pin by
0.072 um on that layer only, and cuts the M9 straps and the M9 shapes of the
supply pins at the die edge (Integration notes, ECO stage). The views are
written from this stage. The LEF now gives the L as an ``OVERLAP`` polygon
beside the ``outline`` property, and its obstructions open by 0.072 um round
every signal pin, the spacing that a router keeps between a minimum-width
wire and an obstruction under the kit's ``USEMINSPACING OBS OFF``
(Integration notes, Outline and pins). The stream is now written without a
time stamp, so that each view has one SHA-256 for a given commit.

New checks come with the release. The LEF check judges the ``OVERLAP``
polygon and a clear approach to every signal pin and rejects the release 1.0
abstract with 399 misses. An outline check finds no drawn shape of the
stream outside the L apart from the edge rows (below) and rejects the
release 1.0 stream on its M9 straps. The floorplan check allows the
blockage openings and rejects a wider one. A trial top
(``make trial-top``, Verification, Trial top) places the abstract with a
stand-in front-end in the notch and routes all 332 signal pins with no
violation and no open. On the release 1.0 abstract it reports an illegal
placement (the stand-in overlaps the box) and 128 shorts.

Frozen against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/smr.toml`` sets ``[frozen]`` with the routed DEF of release 1.0,
as the flow rebuilds it, for its start. The sign-off's ``frozen`` check
passed all 22 items in runs r11 and r12: ports, netlist, logic, placement,
base layers, clock tree, pin order, outline, and the wires, vias and fill of
M1 to M3, M6 to M8 and V1 to V8. M4, M5 and M9 are the layers that the ECO
needs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure of the ``frozen`` check
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 66 (the nets of the notch pins; the two reserved bits have a pin and
       no wire)

Release 1.0 and 1.1 compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 figures are from run r10, release 1.1 figures from run r11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (r10)
     - 1.1 (r11)
   * - setup at SS
     - +47.369 ps
     - +47.369 ps
   * - hold at FF, functional / shift
     - +4.369 / +0.530 ps
     - +4.369 / +0.530 ps
   * - total power at TT, full load
     - 75.48863 mW
     - 75.48862 mW
   * - leakage at TT
     - 0.93815 mW
     - 0.93815 mW
   * - static IR drop, VDD / VSS
     - 1.8824% / 1.9251%
     - 1.8836% / 1.9239%
   * - wire length, all / M4 / M5
     - 568,520 / 112,971 / 103,730 um
     - 568,532 / 112,977 / 103,736 um
   * - wire capacitance
     - 90.1438 pF
     - 90.1453 pF
   * - idle / ingest-only of full load
     - 8.1% / 11.4%
     - 8.1% / 11.4%

No figure moved by more than 1 ps of slack or 1% of power. The 12 um of
new wire lies on the 64 routed notch nets, each between a port and the
first cell behind it, and none of them is on a worst path. The drop moved by 0.0012
points on each rail, up on VDD and down on VSS, with the worst point in the
same place at map bank 1. The feed points are unchanged, and the grid
differs only in the 9 nm that each M9 strap lost at its ends, where no via
lands. The currents differ by the power of the longer notch wires. The
report does not separate the two.

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the views from the database after the edge ECO. The
LEF, Liberty and SDC files are committed in ``views/``, and the sign-off's
``rebuilt`` check compares them with the ones built. The others are rebuilt
from the release commit. Each SHA-256 below is that of ``make views`` at the
release commit, and run r12 rebuilt every one of them from an empty build.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``2d3c278234ffecf76ce510de59a30fcb48eefbd8f97c450ccf88830432e2c2f5``
   * - LEF abstract of the L
     - ``views/smr.lef``
     - ``bd46a458c8815d9c63d4452c3fec41e355f2753d2af13e1070dd35b54ca6cc95``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``c4a5998f1827ab212fceb08362892c70d673d02d2222e0aa939f39a2bf41b658``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``b47403a64cd00094e5b6d79413e46d1f8ea6937407ee269a079b18e38cd40260``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``332f50d7925f401cf7d4328323e3f36a66949f6cc5595a23417758776ff4258a``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``af3ff29f5830c48cc43407805f8bd144141df2d4907771c5946b0c5b9d8c0ad6``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``ee66066ee42215225f65085ec688533849f78c108c9971527bd51afe3a6dcb4c``
   * - SPEF (the kit's one RC corner)
     - ``build/smr/views/smr.spef``
     - ``a8e26a6ba141c3c1daefbec9d2020750ff5608115ae8318116905fdd7eee6298``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``3b75a869c0d25ccdff2fc828e6c41899dac8820de08c974f590b4b00b0d6b5e8``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``4f99030da4f3023136d5ac3a0ce4de340a5bdd996bf29c56a0281110d65476ba``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``c90003e48b07750c2a3459523caa863830f66709ec4dc1872fdafd87ba531bf8``

Open items
~~~~~~~~~~

Release 1.1 closes the notch pin item of release 1.0. These stay open:

- The kit's technology LEF defines no ``OVERLAP`` layer, so a top reads the
  L only with a technology LEF that adds one, as the trial top does.
  Without it, a placer takes the macro as its box.
- The rails of the first and last rows, the cells' wells and base layers on
  them and the rail via stacks up to M5 cross the south edge and the north
  edge by at most 25 nm, because the rows start at the die edge and the
  kit's cells are drawn centred on the row boundary. Moving them needs the
  rows moved, which is a base-layer change.
- Global-route overflow of 4 gcell edges, setup at SS of +47.4 ps against
  the +50 ps aimed at, the sampled DRC windows (135 of 672), the missing
  antenna rules and device-level LVS deck of the kit, the typical-only SRAM
  views and the six mutant survivors stand as in release 1.0.

These need the base layers and are left for the next release that rebuilds
them:

- Hold repair in shift mode. The scan-in hold at FF is +0.5 ps, timed by
  the sign-off alone, since the flow repairs hold in functional mode.
- Spare cells for later metal-only ECOs. The layout has none, so a logic
  fix needs a release that places cells again.
- The placed cell count, 56,665, 9% above the requirements' estimate of
  about 52,000 (``signoff/pending``, key ``placed_cells``).

Release 1.0
-----------

Release 1.0 of the ``smr`` hard macro is commit 2c55453. Run r10 checked out
that commit into an empty folder, with an empty build, and ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``. It rebuilt every stage from the RTL to
the GDS and the ECO round, and the sign-off's release run ended with::

   SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults

Every own script of ``make signoff`` passed on the database after the ECO
round, and the make target exited 0. The routed DEF of r10 is byte for byte
that of run r09 (commit 104c00a), so the flow repeats its layout from
committed files. The record check found every main figure within 2% of
``runs/signoff.csv``, which r09 wrote.

Delivered views
~~~~~~~~~~~~~~~

``make views`` builds the views from the database after the ECO round into
``build/smr/views``. The LEF, Liberty and SDC files are also committed in
``views/``, and the sign-off's ``rebuilt`` check found the committed files
equal to the ones that r10 built. The GDS, netlists and SPEF are not
committed. They are rebuilt from the release commit, and their SHA-256 from
r10 is given below.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Path
     - SHA-256 (r10)
   * - GDS, with the kit's cells merged
     - ``build/smr/views/smr.gds``
     - ``2942b8359b5e9e2b9c30b128e5c8ecf472c092872c6f0dd24b40bece999cd97b``
   * - LEF abstract of the L
     - ``views/smr.lef``
     - ``939fccc82437fe516e3672c00198ab388bc230f3649b467cd1af2a909ca5f1de``
   * - Liberty at SS
     - ``views/smr_ss.lib``
     - ``5c796589ca770fca3282af9aee6e9713faa8e3104c7c4a68e1c9b4bbe2ef635b``
   * - Liberty at TT
     - ``views/smr_tt.lib``
     - ``ec1aa3cb87ee5abab1cc8295fc14f715657ff28f1b3b5100836b3eed221aafc7``
   * - Liberty at FF
     - ``views/smr_ff.lib``
     - ``9ba1d308a1a374264d72b63d0a8cbc28fba467f0c4a339102eab50c8bc0daa94``
   * - netlist
     - ``build/smr/views/smr.v``
     - ``7141fe5c257593ecfad35a2d3cb614e5af36b9fb705c3ebb4e84bc083ee89b25``
   * - netlist with supply pins
     - ``build/smr/views/smr_supply.v``
     - ``2b2674153bf1857f519907595bfe699f8bef26bc17fcf7814cb67deb1d37015a``
   * - SPEF (the kit's one RC corner)
     - ``build/smr/views/smr.spef``
     - ``2f3e1530ad279eb591cdd353aeec08b52f91406360d6cf4ed08c2209af0b75cc``
   * - SDC, functional mode
     - ``views/smr_func.sdc``
     - ``5931b0fed7075ce7d0dfd7b0a91ca930da4a8289bbb7a217f978d60d27cfaed4``
   * - SDC, shift mode
     - ``views/smr_shift.sdc``
     - ``31f4ee10d3b1f66a60821d10a6f602150db78b2eade3be63a2ed0f82d363b241``
   * - scan chains
     - ``build/smr/views/smr_scan.txt``
     - ``516f2c8d4dd10003cb3c96dd7dd2e1877ded78ef09c45d1c5fc712a6f6ea87c6``

The kit gives the SRAMs no layout, so the GDS holds them as empty cells that
the top fills with its own SRAM layouts. The kit's extraction rules have one
RC corner, so one SPEF serves the slow and the fast timing. The Integration
notes give the pins, clocks, resets, port budgets, supply, power and test of
the macro.

Targets
~~~~~~~

Each figure is from r10, and r09 gave the same.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Target
     - Limit
     - Measured
   * - setup of ``clk`` at SS, 0.63 V, 100 C, 5% OCV
     - 1.0 GHz, slack >= 0
     - +47.4 ps
   * - hold at FF
     - slack >= 0
     - +4.4 ps functional, +0.5 ps in shift
   * - scan shift at SS
     - 100 MHz
     - +477 ps
   * - one 1,024-point iteration, half-full map
     - 4,000 cycles at an issue interval of 3
     - 3,109 cycles
   * - standard cells
     - about 52,000 placed
     - 53,206 synthesized, 56,665 placed, 61,860 routed
   * - utilization over the L core, routed
     - 52 to 54%
     - 52.2% of 53,411 um2
   * - die area (bounding box of the L)
     - at most 66,600 um2
     - 65,253 um2
   * - SLVT share of cells
     - at most 25%
     - 0%
   * - flops behind clock gates
     - at least 90%
     - 98.83%
   * - idle / full load, standard cells at TT
     - at most 15%
     - 8.1%
   * - ingest-only / full load
     - at most 30%
     - 11.4%
   * - static IR drop per rail
     - 3%
     - VDD 1.88%, VSS 1.93%
   * - total power at TT, full load
     -
     - 75.49 mW, 58.62 mW of it in SRAMs
   * - DRC and LVS
     - clean
     - 0 judged DRC markers; wiring traced to the cell pins
   * - scan
     - 8 chains
     - 8 chains of 1,309 or 1,310 flops, flushed
   * - coverage and mutants
     - 90% lines and branches, 26 of 30 and 14 of 20
     - 99.4% lines, 98.6% branches, 28 of 30 and 20 of 20

SRAM timing and power rest on typical-only views and on the stated 6 mW and
2 mW, so those figures are estimates.

Open items
~~~~~~~~~~

- Placed standard cells: 56,665, 9% above the requirements' estimate of
  about 52,000. The Design specification, Cell budget, corrects the planned
  size to 57,000 from the measured counts (``signoff/pending``, key
  ``placed_cells``).
- Global-route overflow: the route after the repair at global route, the
  last before detailed routing, leaves 4 gcell edges one track over the
  derated capacity. Detailed routing is clean. Three attempts are in
  ``runs/r08_closure.rst`` (``signoff/pending``, key ``grt_overflow``).
- Setup at SS is +47.4 ps, 2.6 ps short of the +50 ps aimed at for the
  closure, limited by the clock derate on the deepest gated branch
  (``runs/r08_closure.rst``).
- Hold of the scan-in ports in shift at FF is +0.5 ps, timed by the sign-off
  alone, since the flow repairs in functional mode.
- The sign-off's DRC deck judged 135 of the die's 672 windows.
- The kit has no antenna rules and no device-level LVS deck, and the SRAMs
  have typical-only views. The top must check antennas across the macro's
  pins with its own rules (Integration notes).
- The point-stream pins end 0.1 um inside the notch edges, under the LEF's
  obstruction (Integration notes).
- Two mutants of the sign-off's draw and four of a second draw survive the
  sign-off's bench; the bench's watch, which runs outside the sign-off,
  catches all six (tb/README.rst, Known survivors).
