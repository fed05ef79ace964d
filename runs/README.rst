Runs
====

Each row is one run of the flow on the full design. Slack is the worst at
SS for setup and at FF for hold, from the flow's own timer on the stage
named, except where sign-off gave it. Overflow counts global-route gcell edges
over their derated capacity after repair. Area is standard cells, taps and
macros. The record of each run is beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 9 9 9 10 9 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 7d37492
     - synthesis at both intervals
     - -176 (estimate)
     -
     -
     -
     -
     - 7,768 cells at interval 3
   * - r02
     - 7d37492 to 19a0819
     - GDS, ECO, partial sign-off
     - +26.1
     - 0
     - +10.6
     - 0
     - not run
     - 28,566 on the trial outline
   * - r03 placed
     - 155a465
     - detailed placement
     - -45.8
     - -689
     - -13.9
     -
     -
     - 27,693
   * - r03
     - 155a465
     - GDS, ECO, full sign-off
     - +38.2 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 18
     - 0
     - 28,721, 52.6% of the L
   * - r04
     - 948e703
     - clean checkout to GDS, full sign-off
     - +38.2 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 18
     - 0
     - 28,721, same DEF as r03
   * - r05
     - 4be089b
     - GDS, ECO, full sign-off
     - +38.2 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 18
     - 0
     - 28,721, same DEF as r03
   * - r06
     - e5ae9a8
     - full sign-off on the r05 build, with the open-items list
     - +38.2 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 18
     - 0
     - 28,721, same DEF as r03
   * - r07
     - 81ac387
     - full sign-off after the bench's new checks
     - +38.2 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 18
     - 0
     - 28,721, same DEF as r03
   * - r08
     - 7e5ff1c
     - clean checkout, GDS, ECO, full sign-off with record
     - +47.3 (sign-off)
     - 0
     - +0.5 (sign-off, shift)
     - 4
     - 0
     - 27,893, 52.2% of the rescaled L
   * - r09
     - 104c00a
     - clean checkout, GDS, ECO, full sign-off with record
     - +47.4 (sign-off)
     - 0
     - +0.5 (sign-off, shift)
     - 4
     - 0
     - 27,893, 52.2% of the rescaled L
   * - r10
     - 2c55453
     - clean checkout, GDS, ECO, views, release sign-off
     - +47.4 (sign-off)
     - 0
     - +0.5 (sign-off, shift)
     - 4
     - 0
     - 27,893, same DEF as r09
   * - r11
     - 1665dd2
     - edge ECO on the r10 layout, views, full sign-off with frozen
     - +47.4 (sign-off)
     - 0
     - +0.5 (sign-off, shift)
     - 4
     - 0
     - 27,893, same cells and places as r09
   * - r12
     - 351469e
     - clean checkout, GDS, ECO, edge ECO, views, release sign-off
     - +47.4 (sign-off)
     - 0
     - +0.5 (sign-off, shift)
     - 4
     - 0
     - 27,893, same DEFs as r10 and r11
   * - r13
     - a1cb67d
     - clean checkout, new floorplan rows, spare cells, shift-mode hold repair, views, full sign-off with record
     - +53.3 (sign-off)
     - 0
     - +3.9 (sign-off, shift)
     - 0
     - 0
     - 27,997 with 693 spare cells
   * - r14
     - 83b405b
     - clean checkout, release sign-off
     - +53.3 (sign-off)
     - 0
     - +3.9 (sign-off, shift)
     - 0
     - 0
     - 27,997, same DEF as r13
   * - r15
     - 93e3ea6
     - clean checkout, 2.0 rebuilt, release 2.1 change on the spares, views, sign-off of both with record
     - +53.1 (sign-off, 2.1)
     - 0
     - +4.1 (sign-off, 2.1)
     - 0
     - 0
     - 27,997, same cells and places as r13
   * - r16
     - 45f3c46
     - clean checkout, 2.0 rebuilt, release 2.1 change, views, release sign-off of both
     - +53.1 (sign-off, 2.1)
     - 0
     - +4.1 (sign-off, 2.1)
     - 0
     - 0
     - 27,997, same DEFs as r15
   * - r17
     - 33f1fcf
     - bench runs and power check of 2.1 at the period from design.json
     - +53.1 (sign-off, 2.1, r16)
     - 0
     - +4.1 (sign-off, 2.1, r16)
     - 0
     - 0
     - 27,997, same DEFs as r16
   * - r18
     - 557d03d
     - timing of the routed 2.1 layout with clk at 0.909 ns (study, no layout change)
     - -37.9 (0.909 ns, same extraction as sign-off)
     - -3,272
     - +4.1
     - 0
     - 0
     - 27,997, same DEF as r16
   * - r19
     - a9cd7df
     - clean checkout after release 2.1, 2.0 and 2.1 rebuilt, sign-off of both
     - +53.1 (sign-off, 2.1)
     - 0
     - +4.1 (sign-off, 2.1)
     - 0
     - 0
     - 27,997, same DEFs as r16
   * - r20a
     - 337d1ed, flow of 2.1
     - 3.0 at 0.909 ns: GDS, ECO rounds, partial sign-off
     - +28.8 (sign-off)
     - 0
     - +3.4 (sign-off, shift)
     - 4
     - not run
     - not measured
   * - r20b
     - 337d1ed, hard notch strip
     - GDS, ECO rounds on the sign-off's extraction, partial sign-off
     - +34.5 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 6
     - not run
     - not measured
   * - r20c
     - as r20b, SLVT open
     - GDS, ECO rounds, timing and power study
     - +50.4 (grade)
     - 0
     - not judged
     - 1
     - not run
     - not measured
   * - r20d
     - 4327518
     - GDS, ECO rounds, views, partial sign-off
     - +35.8 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 1
     - not run
     - not measured
   * - r20e
     - as r20d, density 0.60
     - global route
     - not judged
     -
     -
     - 5
     - not run
     - not measured
   * - r20f
     - f144f33 (working build)
     - GDS, ECO rounds, views, partial sign-off
     - +33.2 (sign-off)
     - 0
     - +0.3 (sign-off, shift)
     - 1
     - not run
     - 28,142
   * - r21
     - f144f33
     - clean checkout, 3.0 layout, views, sign-off with record
     - +33.2 (sign-off)
     - 0
     - +0.3 (sign-off, shift)
     - 1
     - 0
     - 28,142, same DEF as r20f
   * - r22
     - d89d5df
     - clean checkout, 3.0 layout, views, release sign-off
     - +33.2 (sign-off)
     - 0
     - +0.3 (sign-off, shift)
     - 1
     - 0
     - 28,142, same DEF as r21
   * - r23a
     - 86ed339 and the flow of fa0b1a8
     - GDS, ECO rounds, views, ``power`` sign-off
     - +37.1
     - 0
     - +2.7 (shift)
     - 3
     - not run
     - trial layout of 3.1
   * - r23b
     - as r23a, bank slices' registers held in a region
     - global route, stopped
     - -904.6
     - -288,219
     - -103.3
     - 8,701
     - not run
     - not measured
   * - r23c
     - as r23a, 8 um keep-out at the pins of map banks 0 and 3
     - global route
     - +20.8
     - 0
     - -2.6
     - 2
     - not run
     - not measured
   * - r23d
     - as r23a, bank slices held in a region with their logic
     - global route, stopped
     - -60.6
     - -1,996
     - +4.4
     - not read (8 at the first route)
     - not run
     - not measured
   * - r23e
     - de6cab9 (working build)
     - GDS, ECO rounds
     - +30.2
     - 0
     - +4.1
     - 7
     - not run
     - same DEF as r23
   * - r23
     - de6cab9
     - clean checkout, 3.1 layout, views, sign-off
     - +30.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 7
     - 0
     - 28,213
   * - r24
     - 25f1ab4
     - clean checkout, 3.1 layout, views, sign-off with record
     - +30.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 7
     - 0
     - 28,213, same DEF as r23
   * - r25
     - d51c383
     - clean checkout, 3.1 layout, views, release sign-off
     - +30.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 7
     - 0
     - 28,213, same DEF as r24
   * - r26
     - 26e70b8 plus each trial's change
     - study: 3.1 band by band, seventeen trials to placement, the tree or
       the global routes, two through the sign-off's timing and layout
     - +29.5 (j1, sign-off)
     - 0
     - +5.3 (j1, sign-off)
     - 0 and 0 (j1)
     - not run
     - per trial (``r26_study.rst``)
   * - r27
     - e917f8b
     - clean checkout, 3.2 candidate, views, sign-off; 16 DRC draws
     - +29.5 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 28,106
   * - r28
     - 090c524
     - clean checkout, 3.2 layout, views, sign-off with record
     - +29.5 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 28,106, same DEF as r27
   * - r29
     - d0c4c7b
     - clean checkout, 3.2 layout, views, release sign-off
     - +29.5 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 28,106, same DEF as r28
   * - r30
     - f22eb52 to 32935fd
     - working checkout, layout of the register-port fix (stopped once at the tree stage), views; trial r30b
     - +31.4 (routed grade)
     - 0
     - +3.1 (sign-off extraction)
     - 0
     - not run
     - 28,247
   * - r31
     - 37444fa
     - clean checkout, 3.3 layout, views, sign-off with record
     - +31.4 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 28,247, same DEF as r30
   * - r32
     - 38778be
     - clean checkout, 3.3 layout, views, release sign-off (view check missed, not signed off)
     - +31.4 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 28,247, same DEF as r31
   * - r33
     - 38778be (layout of r31)
     - timing sessions on the 3.3 layout: cause of the view check's miss, Liberty views written again in a scratch folder
     - not run
     -
     - +15.05 at ``s_axi_araddr[3]`` (open timer), +7.43 (router)
     -
     - not run
     - 28,247, DEF of r31
   * - r34
     - 5a3a992
     - clean checkout, 3.3 layout, 3.4 views, sign-off with record
     - +31.4 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 28,247, same DEF as r31
   * - r35
     - 5a3a992
     - clean checkout, 3.3 layout, 3.4 views, release sign-off
     - +31.4 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 28,247, same DEF as r34
   * - r36
     - 684b4af (RTL of 0107689)
     - placement of the RTL and of a copy with the ``TABLE_VALID`` set pulse out of the core reset; four-state check on both, idle run from 200 random starts on the copy
     - not read
     -
     - not read
     - not read
     - not run
     - not read
