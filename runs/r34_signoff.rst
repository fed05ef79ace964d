r34: the 3.3 layout with renewed Liberty views, sign-off with record
=====================================================================

Run r34 cloned the repository at commit 5a3a992 into an empty folder, linked
an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

Commit 5a3a992 is release 3.3 with the timing views written with the inputs
of a gate that carry one signal timed one by one (run r33), and with the
three Liberty views that ``make views`` built so committed. An earlier
clone of the commit before it, 3b7a2e8, had built the same layout and those
views, and was stopped once the ``rebuilt`` check had found the committed
Liberty of release 3.3 different from the built one; its views were then
committed as 5a3a992.

The run rebuilt the layout and views from the RTL in under 7 minutes and ended
after 54 minutes with make exit 0. The sign-off gave::

   SIGNOFF PASS smr_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rebuilt`` 6 of 6, and every own script and ``make mode-hold``
passed. The view check's largest difference over its 108 comparisons was
0.81 ps, against 14.78 ps in run r31, and the standalone constraints agreed
with the committed ones to 0.00 ps. The record rows that it wrote into
``runs/signoff.csv`` are those of run r31 byte for byte, so commit 5a3a992
already holds them and no record commit follows. ``runs/r34_signoff.txt``
holds the check lines, notes and verdicts of the log.

The routed DEF and GDS are byte for byte those of run r31. Every view has
the SHA-256 of run r31 but the three Liberty views, which are new, and the
SPEF, whose ``*DATE`` line alone differs (Release notes, Release 3.4).

Every other figure of the sign-off and of the own scripts equals that of
run r31: setup +31.401 ps, hold +3.123 ps in both modes, worst scan input in
shift +5.111 ps, ``power_mw`` 68.502 mW, IR drop 1.4646% and 1.428%, block
2.220 / 2.832 / 28.606 mW, gated share 98.83%, SLVT 0%, 8 chains flushed,
no gcell edge or band over capacity, 0 judged DRC markers on 135 windows,
mutants 26 of 30 and 20 of 20 with the same four survivors.

Not run here: ``make check-own-bad`` and DRC draws beyond the default; the
GDS is that of run r31, whose draws the release notes give (Release 3.3,
DRC).
