r35: release 3.4 signed off with the release bars
=================================================

Run r35 cloned the repository at commit 5a3a992 into an empty folder,
checked that commit out, linked an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt the layout and views from the RTL, ran the sign-off with the
release bars, every own script and ``make mode-hold``, and ended after 47
minutes with make exit 0. The sign-off gave::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 (every recorded figure within its bound of the
rows that the commit holds, which run r34 wrote again unchanged),
``rebuilt`` 6 of 6 and ``goals`` 3 of 3. Nothing was open:
``signoff/pending`` at that commit holds the one row of the placed-cell
estimate, which no check fails. Every own script passed; the view check's
largest difference over its 108 comparisons was 0.81 ps and the standalone
constraints agreed with the committed ones to 0.00 ps.
``runs/r35_signoff.txt`` holds the check lines, notes and verdicts of the
log.

The routed DEF, the GDS and every view are byte for byte those of run r34
but the SPEF, whose ``*DATE`` line alone differs; the DEF and GDS are those
of runs r30 to r32 (release 3.3).

Every figure of the sign-off and of the own scripts equals that of run r34:
setup +31.401 ps, hold +3.123 ps in both modes, worst scan input in shift
+5.111 ps (``make mode-hold``), ``power_mw`` 68.502 mW, IR drop 1.4646% and
1.428%, block 2.220 / 2.832 / 28.606 mW, standard-cell ratios 7.5% and
10.7%, gated share 98.83%, SLVT 0%, 8 chains flushed, spare check with no
miss, no gcell edge or band over capacity after either global route, 0
judged DRC markers on 135 windows, mutants 26 of 30 and 20 of 20 with the
same four survivors.

Not run here: ``make check-own-bad`` and DRC draws beyond the default; the
GDS is that of release 3.3, whose nine further draws the release notes give
(Release 3.3, DRC).
