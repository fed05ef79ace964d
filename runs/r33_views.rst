r33: the view check's miss at ``s_axi_araddr[3]`` traced to the router's timer
=============================================================================

Run r33 is a set of timing sessions on the routed 3.3 layout of run r31 (its
``eco.def``, ``eco.spef`` and database, with the FF libraries of the views
unless said), written for this study and not kept in the repository; the
figures below come from their logs. It followed the view check's miss of
release 3.3: the Liberty hold of ``s_axi_araddr[3]`` was 14.78 ps (SS),
10.43 ps (TT) and 7.62 ps (FF) more pessimistic than the layout, against a
tolerance of 5 ps.

The path
--------

The open timer (OpenROAD, which the sign-off and the view check run) and the
router's timer both end the earliest path from ``s_axi_araddr[3]`` at
``u_axi.req_addr[3]``, through the port buffer, a hold buffer and the AO32
cell ``_081521_``, whose inputs A2 and A3 both carry the hold buffer's
output. On the falling edge through A2 the open timer gives the cell
20.03 ps and a hold slack of +15.05 ps; the router's timer gives it 12.63 ps
and +7.43 ps. The FF Liberty of release 3.3, written by the router, gives
the wrapper +7.43 ps as well, so the view repeated the router's timing of
that cell.

The cells
---------

Over the first 3,000 cells of the netlist among AND2x2, AO21x1, AO22x1,
AO32x1 and OA21x2, 10,976 pairs of an input and the output, the early
delays of the two timers compared so:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pairs
     - Count
     - Over 1 ps apart
     - Largest gap (ps)
   * - AO32 inputs that share a net with another input
     - 2,386
     - 2,386
     - 12.26
   * - other inputs of those AO32 cells
     - 3,579
     - 1,830
     - 3.14
   * - AO32 cells without a shared net
     - 530
     - 146
     - 10.84
   * - AO22
     - 524
     - 276
     - 2.55
   * - AND2, AO21, OA21
     - 3,957
     - 2
     - 1.96

The router's timer times the inputs of a gate that carry one signal as
switching together, by default; with that setting at 0 (tools/README.rst,
Notes), every one of the 10,976 pairs agreed with the open timer within
0.07 ps.

The views
---------

The three Liberty views were written again from the same database with the
setting at 0, into a scratch folder, and the view check ran on them with
the routed DEF and views of run r31: 108 comparisons (setup and hold of the
sampled port paths at SS, TT and FF), largest difference 0.81 ps, no miss;
the standalone constraints against the committed ones, largest difference
0.00 ps. The LEF, netlists and scan chains written in the same session equal
those of run r31 but for the generator line.

The open timer's own ``write_timing_model``, on the DEF in one corner a
session with the same constraints, wrote scalar checks and arcs that put
100 of the 108 comparisons more than 5 ps off the layout, up to 101.2 ps at
the hold of ``pt_ready``, so it is no stand-in for the router's model.

The flow now writes the timing views with the setting at 0 (run r34).
