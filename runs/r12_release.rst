r12: release 1.1 from a clean checkout
======================================

Run r12 cloned commit 351469e into an empty folder, linked an empty build,
and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. It rebuilt every
stage from the RTL, the ECO round of release 1.0, the edge ECO, the views
and the feed points, ran the sign-off's release bars and then every own
script. The target exited 0 after 33 minutes. The lines that decide are in
``runs/r12_signoff.txt``::

   PASS  frozen       22 of 22 items passed, 190 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr: 31 passed; not applicable: antenna, levels, faults

The routed DEF of the ECO round is byte for byte that of release 1.0 (r10),
so release 1.0 still builds from committed files, and the DEF of the edge
ECO is byte for byte that of r11. Each of the eleven views has the SHA-256
that the release notes give, and the committed LEF, Liberty and SDC equal
the built ones (``rebuilt``, 6 of 6). The clone's working tree was clean at
the end, so the feed points written during the run equal the committed
ones. The table compares each figure of the README with r12.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - README
     - r12
   * - setup at SS
     - +47.4 ps
     - +47.4 ps (0.047369 ns)
   * - hold at FF, functional / shift
     - +4.4 / +0.5 ps
     - +4.4 / +0.5 ps (0.004369 / 0.00053 ns)
   * - scan shift setup at SS
     - +477 ps
     - +477 ps (0.477483 ns)
   * - iteration cycles
     - 3,109
     - 3,109
   * - synthesized / routed cells
     - 53,206 / 61,860
     - 53,206 / 61,860
   * - utilization over the L
     - 52.2% of 53,411 um2
     - 52.2% of 53,411 um2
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
     - 8.1% / 11.4%
     - 8.1% / 11.4%
   * - static IR, VDD / VSS
     - 1.88% / 1.93% (1.92% in r11)
     - 1.8836% / 1.9239%
   * - total power at TT
     - 75.49 mW, 58.62 mW in SRAMs
     - 75.49 mW, 58.62 mW in SRAMs
   * - DRC
     - 0 judged markers
     - 0 judged markers (135 of 672 windows), 69,181 markers in stock rules
   * - scan
     - 8 chains of 1,309 or 1,310
     - 8 chains of 1,309 or 1,310, flushed
   * - frozen against release 1.0
     - 0 cells added, removed, resized or moved, 66 nets changed
     - the same
   * - trial top
     - 332 nets routed, no violation, no open
     - not part of ``make signoff``; CI ran it on the same commit and passed

Every figure agrees. The own checks found the LEF with no miss against the
layout and every signal pin reachable, no drawn shape outside the L but the
edge rows, the Liberty within 1.30 ps of the routed design's timing and the
standalone SDC equal to the committed constraints. CI (``.ci/run`` with an
empty home folder) passed on a clean clone of the same commit in 7 minutes,
11 of 11 steps, among them the trial top and its bad case.
