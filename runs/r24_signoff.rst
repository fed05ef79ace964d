r24: release 3.1 built and signed off from a clean checkout, with record
=========================================================================

Run r24 cloned the repository at commit 25f1ab4 into an empty folder, linked
an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the 3.1 layout from the RTL (synthesis, floorplan, placement, clock
tree with the macro gates, routing, the ECO rounds on the sign-off's
extraction and the hold check of both modes after them, GDS and views), ran
``signoff run signoff/smr_fast.toml -j 8 --record``, every own script and
``make mode-hold``, and exited 0 after 46 minutes. The sign-off gave::

   SIGNOFF PASS smr_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` was not applicable because ``--record`` writes the figures: it
renewed the rows of ``smr_fast`` in ``runs/signoff.csv``, which commit
d51c383 holds alone. The routed DEF is byte for byte that of run r23, from
whose build the views were committed (``rebuilt`` 6 of 6), and ``goals``
passed 3 of 3 with ``power_mw`` at 68.243 mW against the goal of 72 mW.
After the functional ECO round both modes read +4.073 ps, so no hold round
ran. ``runs/r24_signoff.txt`` holds the check lines, notes and verdicts of
the log. The pictures ``runs/r24_layout.png`` (the routed layout, with the
seven SRAM clock gates marked) and ``runs/r24_vt.png`` (the standard cells
by threshold voltage) were drawn from this build with ``make picture-routed
picture-vt``.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r24
     - README
   * - setup at SS
     - +30.233 ps, ``u_issue.issue_point[26]`` to ``u_transform.g_five.product[3][21]``
     - +30.2 ps, same path
   * - hold at FF, functional / shift
     - +4.073 ps / +4.073 ps (``u_map_bank1.cmd_done`` to ``u_map_bank1.near_kz[1][0]``, SI)
     - +4.073 ps in both modes, same path
   * - ``make mode-hold``, functional / shift / worst scan input in shift
     - +4.073 / +4.073 / +4.405 ps (``scan_in[7]`` to ``u_deskew.pb_addr[1]``)
     - the same
   * - scan shift setup at SS
     - +340.9 ps (``axi_rst_n`` to ``s_axi_bvalid``)
     - +341 ps
   * - bench iteration
     - 3,109 cycles at 0.909 ns
     - 3,109 cycles
   * - cells synthesized / placed / routed
     - 55,416 / 58,556 + 693 spare (``make cell-budget`` on the same layout, r23) / 64,574 (``placed_cells``)
     - the same
   * - utilization over the L
     - 52.8% of 53,411 um2
     - 52.8%
   * - die area
     - 65,253 um2
     - 65,253 um2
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
     - 2.198 / 2.840 / 28.375 mW (at most 3.0 / 4.0 / 32.0)
     - the same
   * - idle / ingest-only of full load, standard cells
     - 7.5% (1.296 of 17.266 mW) / 10.9% (1.876 of 17.266 mW)
     - the same
   * - macro clock duty at full load
     - 80.6%, 80.6%, 80.5%, 80.8% (map banks), 6.7% (point buffer 0), 0% (point buffer 1, pose table)
     - 80.6% and 6.7%
   * - static IR drop, VDD / VSS
     - 1.3774% at ``u_map_bank1`` / 1.212%
     - 1.38% / 1.21%
   * - sign-off power at full load
     - 68.243 mW, of it 49.600 mW in the SRAMs
     - the same
   * - global-route overflow after the repair
     - 7 gcell edges, one track each (61 at the first route)
     - 7
   * - DRC
     - 0 judged markers on 135 windows, 83,499 stock markers not judged
     - 0
   * - scan chains
     - 8 of 1,318 or 1,319 flops, flushed
     - the same
   * - spare cells
     - 693 in 33 groups, none used, every cell within 32.83 um of a group centre
     - 693 in 33 groups

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS smr_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SRAMs idle 0.902 mW (at most 1.0 mW) met
   block idle 2.198 mW (at most 3.0 mW) met
   block ingest 2.840 mW (at most 4.0 mW) met
   block workload 28.375 mW (at most 32.0 mW) met

Not run here: ``make check-own-bad`` (its power case ran in the flow's
commit), the mutants check's seed-2 draw (run separately on the same RTL),
and DRC draws beyond the default (runs on the r23 build, Release notes,
Release 3.1).
