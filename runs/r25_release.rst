r25: release 3.1 signed off with the release bars
=================================================

Run r25 cloned the repository at commit d51c383, the record commit of run
r24, into an empty folder, linked an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt the 3.1 layout and views from the RTL, ran the sign-off with the
release bars, every own script and ``make mode-hold``, and exited 0 after 42
minutes. The sign-off gave::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 (every recorded figure within its bound of run
r24's), ``rebuilt`` 6 of 6 and ``goals`` 3 of 3. Nothing was open:
``signoff/pending`` holds the one row of the placed-cell estimate, which no
check fails. ``runs/r25_signoff.txt`` holds the check lines, notes and
verdicts of the log.

The routed DEF is byte for byte that of runs r23 and r24. Every view has the
SHA-256 of run r24 (Release notes, Release 3.1) but the SPEF, which the open
timer writes with the date of its extraction: r25's differs from r24's in
its ``*DATE`` line alone.

Figures against the README
--------------------------

Every figure of the sign-off and of the own scripts equals that of run r24,
which the README gives: setup +30.233 ps, hold +4.073 ps in both modes,
worst scan input in shift +4.405 ps (``make mode-hold``), ``power_mw``
68.243 mW, IR drop 1.3774% (VDD) and 1.212% (VSS), SRAMs in idle 0.902 mW,
block 2.198 / 2.840 / 28.375 mW, standard-cell ratios 7.5% and 10.9%, gated
share 98.83%, SLVT 0%, 8 chains flushed, spare check with no miss, 0 judged
DRC markers on 135 windows.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

DRC draws
---------

The DRC check was run again on the build of run r23, whose GDS is that of
r25, with ``signoff run signoff/smr_fast.toml -j 4 --only drc --seed N``
for N from 2 to 5, each with its own ``--out``. ``flow/drc_windows.py``
counts the windows that the runs drew:

.. code-block:: text

   build/signoff/smr_fast: 135 windows, 0 judged markers, drc pass
   build/signoff/drc_seed2: 135 windows, 0 judged markers, drc pass
   build/signoff/drc_seed3: 134 windows, 0 judged markers, drc pass
   build/signoff/drc_seed4: 134 windows, 0 judged markers, drc pass
   build/signoff/drc_seed5: 135 windows, 0 judged markers, drc pass
   together: 254 of 672 windows (28 x 24)

The script exits 2 because in the draws of seeds 3 and 4 two streams fall on
the window of another stream: each holds only part of one cell beside the
notch, so the union may be up to two windows more. The stock-rule markers,
which are not judged, were 83,499, 80,390, 85,128, 81,934 and 82,637. No
draw found a judged marker, so none needed a fix. The other 418 windows
have not been judged.

Not run here: ``make check-own-bad``, the mutants check's seed-2 draw
(28 of 30 and 16 of 20 on the same RTL, tb/README.rst, Known survivors),
and CI (README, Status).
