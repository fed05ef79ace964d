r31: release 3.3 built from a clean checkout, sign-off with record, view check missed
=====================================================================================

Run r31 cloned the repository at commit 37444fa into an empty folder, linked
an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the layout of the register-port fix from the RTL, ran ``signoff
run signoff/smr_fast.toml -j 8 --record``, every own script and ``make
mode-hold``, and ended after 54 minutes. The sign-off gave::

   SIGNOFF PASS smr_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` was not applicable because ``--record`` writes the figures: it
renewed the rows of ``smr_fast`` in ``runs/signoff.csv``, which commit
38778be holds alone. The routed DEF and GDS are byte for byte those of run
r30, from whose build the views were committed (``rebuilt`` 6 of 6), and
``goals`` passed 3 of 3 with ``power_mw`` at 68.502 mW against the goal of
72 mW. After the functional ECO round both modes read +3.123 ps, so no hold
round ran.

Every own script passed but one. The view check
(``flow/checks/own_views_timing.py``) found the Liberty hold of
``s_axi_araddr[3]`` 14.78 ps (SS), 10.43 ps (TT) and 7.62 ps (FF) more
pessimistic than the routed layout under the same constraints, against its
tolerance of 5 ps; the other 105 sampled port paths agreed within 2.08 ps,
and the standalone constraints equalled the committed ones. The target
therefore exited 2. Run r30 records the trial that followed (r30b), and
run r33 the cause that was found later. ``runs/r31_signoff.txt`` holds the check
lines, notes and verdicts of the log.

Figures against release 3.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r31 (release 3.3)
     - r28 (release 3.2)
   * - setup at SS
     - +31.4 ps, ``u_probe.res_normal[33]`` to ``u_jacobian.product_3[32]``
     - +29.5 ps, ``u_probe.res_normal[33]`` to ``u_jacobian.product[1][27]``
   * - hold at FF, functional / shift
     - +3.123 ps in both (``u_jacobian.dz[5]`` to ``u_inflight.head_point[8]/SI``)
     - +5.305 ps in both
   * - ``make mode-hold``, worst scan input in shift
     - +5.111 ps (``scan_in[3]`` to ``u_map_bank0.g_entry[1].word[68]``)
     - +8.273 ps (``scan_in[7]``)
   * - scan shift setup at SS
     - +344.1 ps (``axi_rst_n`` to ``s_axi_rvalid``)
     - +342.6 ps
   * - bench iteration
     - 3,109 cycles at 0.909 ns
     - 3,109 cycles
   * - cells synthesized / placed / routed
     - 55,815 / 59,165 + 693 spare (``make cell-budget``, r30) / 64,558
     - 55,416 / 58,605 + 693 / 63,937
   * - utilization over the L
     - 52.9% of 53,411 um2
     - 52.6%
   * - die area
     - 65,253 um2
     - 65,253 um2
   * - routed wire
     - 565,041 um
     - 563,692 um
   * - SLVT share
     - 0.00% (RVT 34,227, LVT 30,331)
     - 0%
   * - flops behind clock gates
     - 98.83% (10,423 of 10,546)
     - 98.83%
   * - SRAMs in idle
     - 0.902 mW
     - 0.902 mW
   * - block at TT, idle / ingest-only / full load
     - 2.220 / 2.832 / 28.606 mW
     - 2.172 / 2.801 / 28.139 mW
   * - idle / ingest-only of full load, standard cells
     - 7.5% (1.317 of 17.535 mW) / 10.7% (1.868 of 17.535 mW)
     - 7.4% / 10.8%
   * - static IR drop, VDD / VSS
     - 1.4646% at ``u_map_bank0`` / 1.428% at ``clkbuf_leaf_46_clk`` beside it
     - 1.4531% / 1.4377%
   * - sign-off power at full load
     - 68.502 mW, of it 49.507 mW in the SRAMs
     - 67.909 mW, 49.528 mW
   * - global-route overflow, first / repaired route
     - 0 / 0; highest band over a memory 100% (pose table's lowest band), then point buffer 1 89% / 93%, map bank 0 87% / 91%, map bank 3 88% / 82%
     - 0 / 0; map bank 0 76%, map bank 3 91%, point buffer 1 89%
   * - memory clocks against their targets after the tree
     - within 16.0 ps (tree step 44.9 ps)
     - within 21.8 ps (step 52.8 ps)
   * - DRC
     - 0 judged markers on 135 windows, 80,040 stock markers not judged
     - 0 on 135 windows
   * - mutants
     - 26 of 30 (86.7%) and 20 of 20 caught
     - 27 of 30 and 20 of 20
   * - scan chains
     - 8 of 1,318 or 1,319 flops, flushed
     - the same
   * - spare cells
     - 693 in 33 groups, none used, every cell within 36.19 um of a group centre (limit 40 um)
     - 36.16 um

The new survivor of the mutants draw, ``inflight != 0`` held at 1 in the
busy term of the de-skew unit gate, changes power alone; the unit-gate
watch, ``tb/smr_unit_watch.sv`` (commit ee50900), catches it in every run of
``smr_tb`` (tb/README.rst, Known survivors).

Not run here: ``make check-own-bad``, the mutants check's seed-2 draw, and
DRC draws beyond the default.
