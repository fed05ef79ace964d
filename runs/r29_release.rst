r29: release 3.2 signed off with the release bars
=================================================

Run r29 cloned the repository at commit d0c4c7b, the record commit of run
r28, into an empty folder, linked an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt the 3.2 layout and views from the RTL, ran the sign-off with the
release bars, every own script and ``make mode-hold``, and exited 0 after
59 minutes, beside the last DRC draw of run r27 and a CI run. The sign-off
gave::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 (every recorded figure within its bound of run
r28's), ``rebuilt`` 6 of 6 and ``goals`` 3 of 3. Nothing was open:
``signoff/pending`` holds the one row of the placed-cell estimate, which no
check fails. ``runs/r29_signoff.txt`` holds the check lines, notes and
verdicts of the log.

The routed DEF is byte for byte that of runs r27 and r28. Every view has the
SHA-256 of run r28 (Release notes, Release 3.2) but the SPEF, which the open
timer writes with the date of its extraction: r29's differs from r28's in
its ``*DATE`` line alone.

Figures against the README
--------------------------

Every figure of the sign-off and of the own scripts equals that of run r28,
which the README gives: setup +29.503 ps, hold +5.305 ps in both modes,
worst scan input in shift +8.273 ps (``make mode-hold``), ``power_mw``
67.909 mW, IR drop 1.4531% (VDD) and 1.4377% (VSS), SRAMs in idle 0.902 mW,
block 2.172 / 2.801 / 28.139 mW, standard-cell ratios 7.4% and 10.8%, gated
share 98.83%, SLVT 0%, 8 chains flushed, spare check with no miss, no gcell
edge or band over capacity after either global route, 0 judged DRC markers
on 135 windows.

Not run here: ``make check-own-bad``, the mutants check's seed-2 draw, and
DRC draws beyond the default (run r27 on the same GDS).
