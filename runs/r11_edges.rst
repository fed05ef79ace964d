r11: edge ECO on the release 1.0 layout
=======================================

Run r11 built the edge ECO (``flow/8_edges.tcl``) on the database after the
ECO round, whose DEF is byte for byte that of release 1.0 (r10), wrote the
views from it and ran ``make signoff THREADS=8`` at commit 1665dd2. The
sign-off passed, with ``frozen`` judged for the first time::

   PASS  frozen       22 of 22 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr: 31 passed; not applicable: antenna, levels, faults

The excerpt is in ``runs/r11_signoff.txt``. Every own script passed but the
floorplan check, which still asked for one blockage rectangle over the whole
notch on each layer::

   FAIL routing blockage over the notch on every layer: missing ['M4', 'M5']

The ECO splits the M4 and M5 blockage round the notch pins on purpose, so the
check now asks that the blockage cover the notch except within 0.1 um of a
pin of its layer (commit 6074474), passes on the r11 layout, and rejects a
copy whose M4 blockage is opened 1 um along the west edge
(``make check-notch-blockage-bad``).

The stage log gives the change::

   pins moved onto the notch edges: 66
   M4 notch blockage opened at 33 pins
   M5 notch blockage opened at 33 pins
   supply straps clipped to the die: 24
   pins clipped to the die: 2
   rail and rail via shapes across the south and north edges: 8159

The worst slack in the flow's own timer stayed at +38.35 ps setup and
+4.37 ps hold, as after the ECO round. The sign-off's figures against r10
are in the release notes (Release 1.1, Release 1.0 and 1.1 compared): setup
and hold equal to the femtosecond, power 0.00001 mW lower, drop within
0.0012 points, 12 um more wire on M4 and M5.

Two first attempts did not stand. The first abstract opened its
obstructions by 0.04 um round each pin, the end-to-end spacing of M4 and M5.
Trial tops on abstracts with openings of 0.024 to 0.071 um across each pin
left 238 spacing violations between the pins and their obstructions,
because the kit's technology LEF sets ``USEMINSPACING OBS OFF`` and the
router then keeps the 0.072 um of wide metal from an obstruction. The
openings are now 0.072 um, which routed clean, and the LEF check reads that
spacing from the technology LEF. The first version of the stage also cut the
M2, M3 and M5 strap ends under the rail via stacks at the south edge. Those
cuts changed no drawn shape, since the via pads cover the same area, and
were dropped so that M2 and M3 stay frozen.

What was not judged: the rails of the edge rows and their via stacks still
cross the south and north edges by up to 25 nm, which the outline check
counts and allows and a metal-only change cannot move. The DRC deck judged
135 of 672 windows, as in every run.
