r32: release 3.3 with the release bars, not signed off (view check missed)
==========================================================================

Run r32 cloned the repository at commit 38778be, the record commit of run
r31, into an empty folder, linked an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt the 3.3 layout and views from the RTL, ran the sign-off with the
release bars, every own script and ``make mode-hold``, and ended after 53
minutes, beside three DRC draws on the GDS of run r31. The sign-off gave::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18 (every recorded figure within its bound of run
r31's), ``rebuilt`` 6 of 6 and ``goals`` 3 of 3. Nothing was open:
``signoff/pending`` at that commit holds the one row of the placed-cell
estimate, which no check fails.

Every own script passed but the view check, which found, as in run r31,
the Liberty hold of ``s_axi_araddr[3]`` 14.78 ps (SS), 10.43 ps (TT) and
7.62 ps (FF) more pessimistic than the layout against its tolerance of 5 ps,
so the target exited 2 on that check alone, and release 3.3 is not signed
off. The item was listed in ``signoff/pending`` after the release commit;
run r33 found its cause, and release 3.4 mends it with new Liberty views of
the same layout. ``runs/r32_signoff.txt`` holds
the check lines, notes and verdicts of the log.

The routed DEF and GDS are byte for byte those of runs r30 and r31. Every
view has the SHA-256 of run r31 (Release notes, Release 3.3) but the SPEF,
which the open timer writes with the date of its extraction: r32's differs
from r31's in its ``*DATE`` line alone.

Figures against the README
--------------------------

Every figure of the sign-off and of the own scripts equals that of run r31,
which the README gives: setup +31.401 ps, hold +3.123 ps in both modes,
worst scan input in shift +5.111 ps (``make mode-hold``), ``power_mw``
68.502 mW, IR drop 1.4646% (VDD) and 1.428% (VSS), SRAMs in idle 0.902 mW,
block 2.220 / 2.832 / 28.606 mW, standard-cell ratios 7.5% and 10.7%, gated
share 98.83%, SLVT 0%, 8 chains flushed, spare check with no miss, no gcell
edge or band over capacity after either global route, 0 judged DRC markers
on 135 windows, mutants 26 of 30 and 20 of 20 with the same four survivors.

Not run here: ``make check-own-bad`` and DRC draws beyond the default (the
further draws ran on the GDS of run r31, which is this run's byte for byte;
Release notes, Release 3.3, DRC). The mutants check's seed-2 draw ran
afterwards on this run's checkout (``--only mutants --seed 2``, own
``--out``): 28 of 30 and 16 of 20 caught, with the six survivors of that draw
on the 3.1 RTL. Each was applied to a copy of the release RTL, in its module
(so in every instance and term that the module holds), and run with ``make
bench-watch``: the watches or the stream bench failed on every one
(tb/README.rst, Known survivors).
