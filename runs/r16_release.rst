r16: release 2.1 sign-off with its own record
=============================================

Run r16 cloned commit 45f3c46 into an empty folder, linked an empty build,
and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. That commit holds
the ``smr`` and ``smr_eco`` rows of ``runs/signoff.csv`` that run r15 wrote,
and changes no source, script, configuration or view against 93e3ea6, the
commit that r15 built. The target rebuilt every 2.0 stage from the RTL,
signed the 2.0 layout off as ``smr``, built the 2.1 change on it, signed that
off as ``smr_eco``, ran every own script on both layouts, and exited 0 after
92 minutes. The lines that decide are in ``runs/r16_signoff.txt``::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       12 of 12 items passed, 214 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS smr_eco: 31 passed; not applicable: antenna, levels, faults

With ``--release`` the ``record`` check compares each figure with its row,
and passed 18 of 18 items in each configuration. Commit 45f3c46 is therefore
release 2.1. Commit 93e3ea6 builds the same layout, but its
``runs/signoff.csv`` has no ``smr_eco`` row, so the same command there ends
in a failed ``record`` check of ``smr_eco``.

Results
-------

Every view of both releases has the SHA-256 given in the release notes (22
files compared), so the routed DEFs of 2.0 and 2.1 are those of r13 to r15.
The sign-off figures equal those of r15.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off)
     - ``smr`` (2.0)
     - ``smr_eco`` (2.1)
   * - setup at SS, functional
     - +53.3 ps
     - +53.1 ps
   * - hold at FF, functional and shift
     - +4.1 and +3.9 ps
     - +4.1 and +4.1 ps
   * - setup at SS, shift
     - +475 ps
     - +475 ps
   * - total power at TT, workload
     - 75.495 mW
     - 75.509 mW
   * - IR drop, worse rail
     - 1.92%
     - 1.92%
   * - wire length
     - 573,060 um
     - 576,541 um
   * - iteration cycles
     - 3,109
     - 3,109
   * - nets rerouted against the 2.0 DEF
     - not judged (no frozen table)
     - 126

The own scripts gave on each layout what r15 gave: gating 98.83%, SLVT 0%,
outline misses 0, power ratios 8.5% and 11.8% (1.347, 1.870 and 15.860 mW
on 2.1), eight chains flushed, both view folders checked, the four-state
check, and the spare check of 2.1 (60 used, 633 left) with its bad case
rejected.

Not run
-------

The run repeats r15's layout, so no new layout picture was drawn;
``runs/r15_layout.png`` shows the same DEF. The sign-off's DRC judged 135 of
the die's 672 windows, as in every earlier run.
