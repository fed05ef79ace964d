r21: release 3.0 built and signed off from a clean checkout, with record
=========================================================================

Run r21 cloned the repository at commit f144f33 into an empty folder, linked
an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the 3.0 layout from the RTL (synthesis, floorplan, placement, clock
tree, routing, the two ECO rounds on the sign-off's extraction, GDS and
views), ran ``signoff run signoff/smr_fast.toml -j 8 --record``, every own
script and ``make mode-hold``, and exited 0 after 44 minutes. The sign-off
gave::

   SIGNOFF PASS smr_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` was not applicable because ``--record`` writes the figures: it
added the 16 rows of ``smr_fast`` to ``runs/signoff.csv``, which commit
d89d5df holds alone. The routed DEF is byte for byte the one built before
the run in the working build (layout r20f of ``runs/r20_attempts.rst``),
and the committed LEF, Liberty and SDC equal the ones built (``rebuilt``
6 of 6). ``runs/r21_signoff.txt`` holds the check lines, notes and verdicts
of the log. The pictures ``runs/r21_layout.png`` (the routed layout) and
``runs/r21_vt.png`` (the standard cells by threshold voltage) were drawn
from this build with ``make picture-routed picture-vt``.

Commits 755d612 and a1ab10a, between f144f33 and d89d5df, add the ``make
router-timing`` target, its script and its line in ``tools/README.rst``;
``make signoff`` does not run them, and nothing that the layout or the
sign-off reads changed.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r21
     - README
   * - setup at SS
     - +33.218 ps, ``u_probe.res_normal[18]`` to ``u_jacobian.product[0][33]``
     - +33.2 ps, same path
   * - hold at FF, functional / shift
     - +2.730 ps (``s_axi_wdata[3]``) / +0.262 ps (``scan_in[4]`` to ``u_issue.word[1][59]``)
     - +2.73 / +0.262 ps, same paths
   * - ``make mode-hold``, functional / shift / worst scan input in shift
     - +2.730 / +0.262 / +0.262 ps (``scan_in[4]``)
     - the same as the sign-off
   * - scan shift setup at SS
     - +344.2 ps (``axi_rst_n`` to ``s_axi_bvalid``)
     - +344 ps
   * - bench iteration
     - 3,109 cycles at 0.909 ns
     - 3,109 cycles
   * - cells synthesized / placed / routed
     - 55,302 / 58,644 + 693 spare / 64,227 (sign-off ``placed_cells``)
     - the same
   * - utilization over the L
     - 52.7% of 53,411 um2
     - 52.7%
   * - die area
     - 65,253 um2
     - 65,253 um2
   * - SLVT share
     - 0.00% (RVT 34,955, LVT 29,272)
     - 0%
   * - flops behind clock gates
     - 98.83% (10,423 of 10,546)
     - 98.83%
   * - idle / ingest-only of full load
     - 8.5% (1.461 of 17.246 mW) / 11.6% (2.006 of 17.246 mW)
     - the same
   * - static IR drop, VDD / VSS
     - 1.4996% at ``u_point_buffer1`` / 1.5321% at ``u_pose_table``
     - 1.50% / 1.53%
   * - total power at TT
     - 79.242 mW, of it 60.504 mW in the SRAMs
     - 79.24 mW, 60.50 mW
   * - DRC
     - 0 judged markers (258 rules on 135 of 672 windows; 82,074 stock markers not judged)
     - 0 judged markers
   * - LVS
     - 0 shorts, 0 of 68,987 nets open, every port labelled
     - matched
   * - scan
     - 8 chains of 1,318 or 1,319 flops, 10,546 of 10,546 flops, flushed
     - the same
   * - spare cells
     - 693 in 33 groups, 0 misses, farthest cell 32.68 um from a group centre
     - 693 in 33 groups, none used
   * - mutants
     - 28 of 30 caught (1 proved equivalent), control 20 of 20; survivors 10 and 29 (a clock-gate clock inverted, a map bank's read-stage gate held open)
     - the two known survivors
   * - coverage
     - lines 99.4%, branches 98.6%
     -
   * - wire length
     - 568,237 um
     - 568,237 um (Release notes)
