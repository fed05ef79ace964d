r26: the routing over the memories, measured and screened
==========================================================

Run r26 is the layout study of release 3.2. It measures where the global
routes of the 3.1 layout pass over the memories, and screens arrangements of
the memories and of the M6 straps over them against those figures. The 3.1
figures come from the databases of run r25, which rebuilds r23 and r24 byte
for byte. Each trial was built with ``make`` at four threads in a build
folder of its own, on the RTL and synthesis of 3.1 (commit 26e70b8 plus the
change named), as far as the stage named; the router gives the same layout
at four and at eight threads (trial j1 and run r27 wrote the same global-route
DEF). "Router" marks the flow's own timer on the stage named, "grade" the
class tables of ``flow/grade_timing.tcl`` after the tree (run at 0.850 ns,
and every slack shifted by the 59 ps between the periods, so that the
classes that meet at 0.909 ns show their margins), and "sign-off" the
sign-off's checks ``timing`` and ``layout`` run with their own ``--out`` on
the trial's GDS.

Band figures come from ``flow/band_demand.py`` on the guides of each route.
Over a memory M6 is the only horizontal layer, since the macro blocks M1 to
M4. A band's demand is the sum over its gcell rows of the most used M6 edge
over the memory in that row; its capacity is the sum of the derated
capacities of those edges. The report checks its model of the capacity
against the router: on the 3.1 layout it gives the router's capacity on all
59 edges over a memory that the first route reports, and on all 7 of the
repaired route, and counts the same edges over (59 and 7); its M6 totals lie
1.7% (raw) and 1.2% (derated) above the router's.

1. The 3.1 layout
-----------------

.. list-table:: Release 3.1 at the stages where ideas are screened
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - 3.1 (run r25's databases)
   * - Worst setup after the tree (router)
     - +21.5 ps; the sign-off read the routed layout at +30.2 ps
   * - By class after the tree (grade)
     - multipliers +21.5, bank loop +31.8 (banks 0 to 3 inside: +31.8,
       +37.8, +35.3, +39.3), macro gate enables +137.7, SRAM inputs and
       outputs above +59, point stream ports +54.4, rest +32.4 ps
   * - Memory clocks against their targets
     - within 30.3 ps (pose table), tree step 51.3 ps
   * - First global route
     - 61 edges over: 59 on M6 in one gcell row across map bank 0
       (y = 72.39 to 72.96 um), 2 on M3 in the logic; wire 713,233 um;
       router setup +11.1 ps
   * - Repaired global route
     - 7 edges over, all M6 at map bank 0's west face (x = 182.4 to
       184.1 um); wire 714,107 um; router setup +16.8 ps
   * - Cells after the repair on the global routes
     - 64,573 (macros and taps left out)
   * - Routed wire
     - 570,540 um
   * - Static IR (sign-off, grid as drawn)
     - VDD 1.377%, VSS 1.212%; map bank 0 8.6 and 8.4 mV

Band demand over each memory at the first global route, the highest band
and the bands at 75% or more:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Memory
     - Across it
     - Highest
     - Bands at 75% or more (y in um: demand of capacity)
   * - map bank 0
     - 257 nets
     - 100%
     - 59.4-64.8: 44/51; 64.8-70.2: 45/45; 70.2-75.6: 51/51;
       75.6-81.0: 44/44; 81.0-84.0: 23/27; one gcell row over
   * - map bank 1
     - 0
     - 16%
     -
   * - map bank 2
     - 0
     - 24%
     -
   * - map bank 3
     - 151
     - 92%
     - 149.0-154.4: 46/50
   * - point buffer 0
     - 0
     - 0%
     -
   * - point buffer 1
     - 132
     - 78%
     - 143.6-146.6: 21/27
   * - pose table
     - 0
     - 100%
     - 185.8-191.2: 12/12, a band that the notch's edge leaves with few tracks

The nets across map bank 0 are map bank 1's slice: of its 1,061 named
cells, 729 stood west of map bank 0, beyond it from bank 1's pins, and of the
257 nets 199 joined only unnamed logic, 28 had pins of both banks and 25 of
bank 1. Each map bank's named cells have 2,733 to 2,954 nets to the rest of
the design (2,733, 2,768, 2,954 and 2,943 for banks 0 to 3). Map bank 2's
slice stands below it, and 654 of its cells lie east of point buffer 1,
which is what crosses point buffer 1 and map bank 3. The full reports are
``band_first.txt`` and ``band_repaired.txt`` of run r25's build, written by
``flow/band_route.tcl`` and ``flow/band_demand.py --bands``.

The router ends its rounds against overflow at round 6 of 50 in every
route here, saying that the edges left over have free tracks (beyond the
30% derating). Asking for 50 rounds explicitly gave the same 61 edges on 3.1
and the same edge on trial d1, so the overflow is not a matter of rounds.

2. The ideas
------------

Where the memories stand: map bank 0 against the notch's south edge
(y = 43.2 to 127.2 um), so that a corridor of 41 um under it joins map bank
1's pins to the core ("A1"); map bank 1 turned to face east beside bank 0
("back to back"); map bank 0 at half height; map bank 1 raised in its
place. What the routing over them carries: the M6 straps over a memory give
way in bands (``m6_strap_free_bands``), over whole memories or over the bands
at 75% or more in the first route of the arrangement. Every trial keeps the
RTL, pins, outline, grid otherwise, and the abstract.

.. list-table:: Trials (router figures unless marked; overflow = gcell edges over after the first / the repaired route)
   :header-rows: 1
   :widths: 6 30 9 14 11 10 20

   * - Trial
     - Change from 3.1
     - Tree (ps)
     - Overflow, where
     - Wire, global / routed (um)
     - Cells
     - Outcome
   * - 3.1
     -
     - +21.5
     - 61 / 7, bank 0
     - 714,107 / 570,540
     - 64,573
     - released 3.1
   * - a1
     - A1
     - +3.1
     - 3 / 2, bank 0 west face
     - 711,424 / -
     - 65,199
     - stopped after global route: overflow stays, bank loop of bank 3
       +3.1 ps after the tree
   * - a2
     - map bank 1 in MY against bank 0's back
     - -
     - -
     - -
     - -
     - stopped at the spare stage: no free place for the group at
       (219.78, 19.44) within 39.96 um
   * - b1
     - M6 straps off over all seven memories
     - +20.0
     - 1 / 0, bank 0 west face
     - 693,941 / 558,837
     - 64,114
     - rejected: VDD drop 29.5% at map bank 3 (sign-off ``ir``), the
       stacked memories fed through M5 alone
   * - b2
     - M6 straps off over banks 0, 3 and point buffer 1
     - +17.0
     - 1 / 2
     - 697,526 / 561,797
     - 63,717
     - stopped: overflow stays, and the stack of point buffer 1 and bank 3
       is fed as in b1 (drop not measured)
   * - c1
     - A1, straps as b1
     - +27.3
     - 0 / 2, bank 0 west face
     - 698,888 / 563,282
     - 63,349
     - rejected with b1's grid
   * - c2
     - c1, bank 0 0.432 um further west
     - +20.6
     - 0 / 0
     - 701,289 / 564,805
     - 63,753
     - rejected with b1's grid
   * - c3
     - map bank 1 raised, straps as b1
     - +23.6
     - 9 / 6
     - 696,407 / -
     - 64,248
     - stopped after global route
   * - d1
     - A1, straps off over bank 0's lowest 21.6 um
     - +21.2
     - 1 / 2, logic (M4)
     - 714,218 / 572,155
     - 63,204
     - sign-off: setup +34.0, hold +4.1 ps both modes, IR VDD 1.494%,
       VSS 1.549% at bank 0, power 68.358 mW; wire over 3.1
   * - d2
     - d1, bank 0 0.432 um further west
     - +17.3
     - 1 / 3, logic
     - 712,324 / -
     - 63,091
     - stopped after global route
   * - e1
     - map bank 0 at half height (y = 21.6 um)
     - -
     - -
     - -
     - -
     - stopped at the tree: bank 0's clock 52.7 ps off its target, over
       one step (51.9 ps)
   * - e4
     - d1, placement density 0.58
     - +17.6
     - 0 / 2, bank 0 west face
     - 713,426 / -
     - 63,460
     - stopped after global route
   * - f1
     - d2, placement density 0.58
     - +23.2
     - 0 / 0
     - 730,180 / 585,852
     - 64,558
     - rejected: routed wire 2.7% over 3.1
   * - g1
     - bands at 75% or more of 3.1's first route (bank 0 59.4-84,
       bank 3 0-5.4, point buffer 1 81-84, pose table 0-5.4 um above each
       lower edge), bank 0 0.432 um west
     - +18.3
     - 5 / 0, bank 0 west face
     - 701,679 / -
     - 64,161
     - stopped after global route
   * - g2
     - g1 without the shift
     - -
     - -
     - -
     - -
     - stopped at the tree: point buffer 0's clock 55.9 ps off its target
   * - h1
     - A1, bank 0's lowest 21.6 um and g1's bands elsewhere
     - +16.5
     - 0 / 2, logic and bank 0 west face
     - 704,491 / 568,321
     - 64,499
     - sign-off ``ir``: VDD 1.491%, VSS 1.545% at bank 0
   * - i1
     - h1, the M6 pair under each M8 strap kept
     - +26.6
     - 1 / 1, bank 0 west face
     - 699,919 / 564,584
     - 62,796
     - stopped: overflow stays
   * - j1
     - A1 with the channel between banks 0 and 1 narrowed to 10 um
     - +8.8
     - 0 / 0
     - 703,550 / 563,692
     - 63,937
     - sign-off: setup +29.5, hold +5.3 ps both modes, shift setup
       +342.6 ps, IR VDD 1.453%, VSS 1.438%, power 67.909 mW; chosen
   * - j2
     - j1, straps off over bank 0's lowest 21.6 um
     - +19.9
     - 4 / 2
     - 711,786 / 568,788
     - 63,721
     - rejected: overflow

What the trials show. Raising map bank 0 (A1) halves the nets across it,
but with the 30 um channel bank 1's logic still stood beside bank 0 and
crossed its lower part, and the edges over moved to bank 0's west face or
into the logic at the corridor's mouth. Giving the M6 straps over a memory
away raised the capacity of the bands over it by about 15%, but no strap
band removed the last edges, and every band that did help moved the static
drop at the memory it freed: whole memories fed through M5 alone dropped
12% to 29%, and with bank 0's lowest 21.6 um freed, which takes away the
M6 straps under the M8 strap that feeds it from below, d1 and h1 read 10.8 mV
at bank 0 on VSS (1.55%), against 8.9 mV in j1, which keeps every strap. A lower
placement density cleared the routes but cost 2.7% of wire. Narrowing the
channel (j1) leaves only bank 1's pin escapes between the banks, so its
slice stands in the corridor: 109 of its cells stand beyond bank 0 (3.1:
729), 96 nets cross bank 0 (257) and its highest band is 76% (100%).

The tree stage stopped two trials (e1, g2) on a memory clock more than one
step off its target; that stage was not changed here. The offset of half a
macro-grid step (c2, d2, g1) was tried because the edges over sat in the
gcell column that holds bank 0's pins in eight of the layouts; it did not
hold in g1 and was left out. The router after the tree read j1 at +8.8 ps,
its worst path a point-stream port (+9.0 ps by class, 3.1 +54.4 ps); the
repair on the global routes took it to +17.1 ps and the sign-off read the
routed layout at +29.5 ps.

3. The choice
-------------

j1 meets every target of the release at the stages screened: no edge over
after either route, routed wire 563,692 um, sign-off setup +29.5 ps, hold
+5.3 ps in both modes, IR 1.45% and 1.44%. d1 missed the wire, the IR of
VSS and the overflow; no other trial was taken to the sign-off. Run r27
builds j1's change as committed (e917f8b) on a clean checkout at eight
threads, and gives the same DEF.

Band demand over each memory in j1 (run r27), first global route:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Memory
     - Across it
     - Highest
     - Bands at 75% or more
   * - map bank 0
     - 96 nets
     - 76%
     - one band at 76%
   * - map bank 1
     - 0
     - 6%
     -
   * - map bank 2
     - 0
     - 22%
     -
   * - map bank 3
     - 125
     - 91%
     - its lowest band
   * - point buffer 0
     - 0
     - 0%
     -
   * - point buffer 1
     - 151
     - 89%
     - its highest bands
   * - pose table
     - 0
     - 100%
     - its lowest band, as in 3.1

No gcell row and no band over any memory is above its derated capacity after
either route (``own_band.py``). Point buffer 1 carries 151 nets across it
against 132 in 3.1, since map bank 2's slice, which has 528 cells east of it
(654), still reaches the core across it; it stays within capacity.

Not done here: the sign-off's other checks on the trials, the routed class
grade of the trials, and the drop of b2, c1, c2 and i1, whose grids were
rejected or whose routes still overflowed.
