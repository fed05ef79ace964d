r28: release 3.2 built and signed off from a clean checkout, with record
=========================================================================

Run r28 cloned the repository at commit 090c524 into an empty folder, linked
an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the 3.2 layout from the RTL (synthesis, floorplan with map bank 0
against the notch, placement, clock tree with the macro gates, both global
routes with their band dumps, detailed routing, the ECO rounds on the
sign-off's extraction and the hold check of both modes after them, GDS and
views), ran ``signoff run signoff/smr_fast.toml -j 8 --record``, every own
script and ``make mode-hold``, and exited 0 after 53 minutes, beside DRC
draws of run r27 on the same machine. The sign-off gave::

   SIGNOFF PASS smr_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` was not applicable because ``--record`` writes the figures: it
renewed the rows of ``smr_fast`` in ``runs/signoff.csv``, which commit
d0c4c7b holds alone. The routed DEF is byte for byte that of run r27, from
whose build the views were committed (``rebuilt`` 6 of 6), and ``goals``
passed 3 of 3 with ``power_mw`` at 67.909 mW against the goal of 72 mW.
After the functional ECO round both modes read +5.305 ps, so no hold round
ran. ``runs/r28_signoff.txt`` holds the check lines, notes and verdicts of
the log. The pictures ``runs/r27_layout.png``, ``runs/r27_vt.png`` and
``runs/r27_congestion_3.2.png`` were drawn from the build of run r27, whose
DEF this run rebuilt, with ``make picture-routed picture-vt
picture-congestion``.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r28
     - README
   * - setup at SS
     - +29.503 ps, ``u_probe.res_normal[33]`` to ``u_jacobian.product[1][27]``
     - +29.5 ps, same path
   * - hold at FF, functional / shift
     - +5.305 ps / +5.305 ps (``u_map_bank3.g_entry[2].word[94]`` to ``u_map_bank3.near_kz[1][6]``, SI)
     - +5.305 ps in both modes, same endpoint
   * - ``make mode-hold``, functional / shift / worst scan input in shift
     - +5.305 / +5.305 / +8.273 ps (``scan_in[7]`` to ``u_pose_table.g_staging[7].value[2]``)
     - the same
   * - scan shift setup at SS
     - +342.6 ps (``axi_rst_n`` to ``s_axi_rvalid``)
     - +342.6 ps
   * - bench iteration
     - 3,109 cycles at 0.909 ns
     - 3,109 cycles
   * - cells synthesized / placed / routed
     - 55,416 / 58,605 + 693 spare (``make cell-budget`` on the same layout, r27) / 63,937 (``placed_cells``)
     - the same
   * - utilization over the L
     - 52.6% of 53,411 um2
     - 52.6%
   * - die area
     - 65,253 um2
     - 65,253 um2
   * - routed wire
     - 563,692.8 um
     - 563,692 um
   * - SLVT share
     - 0.00%
     - 0%
   * - flops behind clock gates
     - 98.83% (10,423 of 10,546)
     - 98.83%
   * - SRAMs in idle
     - 0.902 mW (at most 1.0)
     - 0.902 mW
   * - block at TT, idle / ingest-only / full load
     - 2.172 / 2.801 / 28.139 mW (at most 3.0 / 4.0 / 32.0)
     - the same
   * - idle / ingest-only of full load, standard cells
     - 7.4% (1.270 of 17.059 mW) / 10.8% (1.836 of 17.059 mW)
     - the same
   * - static IR drop, VDD / VSS
     - 1.4531% at ``u_map_bank0`` / 1.4377% at ``clkbuf_4_13_0_clk`` beside it
     - 1.45% / 1.44%
   * - sign-off power at full load
     - 67.909 mW, of it 49.528 mW in the SRAMs
     - the same
   * - global-route overflow, first / repaired route
     - 0 / 0 gcell edges; no row or 5.4 um band over any memory (``own_band.py``)
     - 0 and 0
   * - DRC
     - 0 judged markers on 135 windows, 82,615 stock markers not judged
     - 0 in the default draw
   * - mutants
     - 27 of 30 (90%) and 20 of 20 caught
     - as in release 3.1
   * - scan chains
     - 8 of 1,318 or 1,319 flops, flushed
     - the same
   * - spare cells
     - 693 in 33 groups, none used, every cell within 36.16 um of a group centre (limit 40 um)
     - 693 in 33 groups

Not run here: ``make check-own-bad``, the mutants check's seed-2 draw, and
the DRC draws beyond the default (run r27 on the same GDS). Only the draws
of seeds 2 to 4 of run r27 had ended when this run began; those of seeds 5
to 17 ran beside it, so the order of the release's steps, every draw before
the record, was not kept for those thirteen draws (Release notes, Release 3.2, DRC).
