r14: release 2.0 from a clean checkout
======================================

Run r14 cloned commit 83b405b into an empty folder, linked an empty build,
and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. It rebuilt every
stage from the RTL, the two eco rounds, the views and the feed points, ran
the sign-off's release bars and then every own script. The target exited
0 after 79 minutes. The lines that decide are in
``runs/r14_signoff.txt``::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  constrained  19 of 19 items passed, 1082 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF is byte for byte that of r13, so the layout rebuilds from
committed files. Each of the eleven views has the SHA-256 that the release
notes give, and the committed LEF, Liberty and SDC equal the built ones
(``rebuilt``, 6 of 6). ``record`` compared the run's figures with
``runs/signoff.csv``, which r13 wrote. The clone's working tree was clean at
the end, so the feed points written during the run equal the committed
ones. The table compares each figure of the README with r14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README
     - r14
   * - setup at SS
     - +53.3 ps
     - +53.3 ps (0.053258 ns)
   * - hold at FF, functional / shift
     - +4.1 / +3.9 ps
     - +4.1 / +3.9 ps (0.004099 / 0.003859 ns)
   * - scan shift setup at SS
     - +475 ps
     - +475 ps (0.475186 ns)
   * - iteration cycles
     - 3,109
     - 3,109
   * - synthesized / routed cells
     - 53,206 / 62,443
     - 53,206 / 62,443
   * - utilization over the L
     - 52.4% of 53,411 um2
     - 52.4% of 53,411 um2
   * - die area
     - 65,253 um2
     - 65,253 um2
   * - SLVT share
     - 0%
     - 0%
   * - flops behind clock gates
     - 98.83%
     - 98.83%
   * - idle / ingest-only of full load
     - 8.5% / 11.8%
     - 8.5% / 11.8%
   * - static IR, VDD / VSS
     - 1.88% / 1.92%
     - 1.8814% / 1.9211%
   * - total power at TT
     - 75.49 mW, 58.62 mW in SRAMs
     - 75.49 mW, 58.62 mW in SRAMs
   * - DRC
     - 0 judged markers
     - 0 judged markers (135 of 672 windows), 69,517 markers in stock rules
   * - drawn shapes outside the L
     - none
     - none (misses 0)
   * - scan
     - 8 chains of 1,317 or 1,318
     - 8 chains of 1,317 or 1,318, flushed
   * - spare cells
     - 693 in 33 groups, within 34.6 um
     - 693 in 33 groups, within 34.57 um, misses 0
   * - global-route overflow
     - 0
     - 0, both routes
   * - trial top
     - 332 nets routed, no violation, no open
     - not part of ``make signoff``; CI ran it on the same commit and passed

Every figure agrees, and every sign-off figure equals that of r13 but the
RTL simulation time. CI (``.ci/run`` with an empty home folder) passed on a
clean clone of the same commit, 11 of 11 steps, among them the trial top and
its bad case, while this run went on beside it.
