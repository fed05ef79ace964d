r19: clean checkout after release 2.1
=====================================

Run r19 cloned commit a9cd7df into an empty folder, linked an empty build,
and ran ``make signoff THREADS=8``. The commits after release 2.1
(45f3c46) stop the change's route stage on a routing fault, take the bench
period from ``design.json``, and add the timing study at another period;
none changes a source, configuration or view. The target exited 0 after 89
minutes (``runs/r19_signoff.txt``)::

   SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS smr_eco: 31 passed; not applicable: antenna, levels, faults

Both routed DEFs are byte for byte those of r16, and the power check's
report of the 2.1 layout is byte for byte that of r16, with the bench
period now read from ``design.json``. Every own script passed on both
layouts, and the new bad case of the route stage was rejected as due: the
stage stopped with its error that three violations remain after round 3::

   route round 3: 3 violations
   the route stage stops on the patch with the passed-over AO22 put back in, as it should

CI (``.ci/run`` with an empty home folder) passed 16 of 16 steps on a clean
clone of the same commit in 14 minutes.
