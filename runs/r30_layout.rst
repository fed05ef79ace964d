r30: the layout of the register-port fix
========================================

Run r30 built the layout of the register-port fix (commit f22eb52: a write of
a ``NEXT_*`` word needs an aligned address with bits 15:9 zero, and the AXI4-Lite
slave commits a transfer only at an edge where its valids are 1 with its
readies) in the working checkout, with ``make views picture-routed
THREADS=8``, from synthesis on, under the floorplan, constraints and
settings of release 3.2.

Before the fix, the testbench of the lock failed two runs on the RTL of
release 3.2 (``signoff run --only design,bench``): ``errors`` with 12
errors, one for each ``NEXT_*`` word read back after the writes to its
aliases (0x0000FFFF for 0x00000A50 and on), and ``reset_axi`` with
``NEXT_R4`` holding the idle data (0x000088nn) in 4 of 10 trials, in each
of which the reset fell while ``awready`` and ``wready`` were up. Both stood
in ``signoff/pending`` (commit a974a18). After the fix all 16 items of the
bench passed, both runs included, with the workload's iteration at 3,109
cycles and the power windows at the same times as before.

Tree stage
----------

Synthesis gave 55,815 standard cells (release 3.2: 55,416). The first
attempt, at commit f22eb52, stopped at the tree stage: map bank 0's clock
missed its target by -40.5 ps, over the tree step of 39.5 ps, after the
second of its two rounds had moved it onto a net further off than the first.
Commit 2582191 gives each hanging up to four rounds and keeps the net whose
measured arrival came nearest. On the second hanging, bank 0 had two nets
within reach: one 15.9 ps early and one 53.4 ps late, and it ends on the
first. The stage then passed:

.. list-table:: Memories after the tree, slow corner, run r30 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - SRAM
     - Write setup at launch mean
     - Read setup at launch mean
     - Input hold
     - Lead
     - Clocked at
     - Missed by
   * - map bank 0
     - 84.3
     - -52.8
     - 7.7
     - 68.5
     - 266.5
     - -16.0
   * - map bank 1
     - 63.9
     - -44.1
     - 6.6
     - 54.0
     - 303.5
     - +6.9
   * - map bank 2
     - 14.5
     - -95.0
     - 7.5
     - 54.8
     - 304.8
     - +7.4
   * - map bank 3
     - -41.7
     - -79.9
     - 17.4
     - 19.1
     - 327.1
     - -4.4
   * - point buffer 0
     - 308.2
     - 399.4
     - -6.7
     - 29.8
     - 329.3
     - +7.5
   * - point buffer 1
     - 318.4
     - 402.2
     - -7.6
     - 31.4
     - 327.6
     - +7.4
   * - pose table
     - 261.5
     - -22.0
     - -28.2
     - 80.0
     - 275.0
     - +7.3

The mean step of the feeding tree buffers was 44.9 ps, and ``axi_clk`` took 7
balance buffers (mean arrivals 355.8 and 362.9 ps at SS).

Stages
------

.. list-table:: Worst slack after each stage, run r30 (ps, the router's timing)
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup
     - Hold
   * - detailed placement (ideal clocks)
     - -62.67
     - -14.56
   * - clock tree and repair
     - +25.43
     - +0.80
   * - global route, first / repaired
     - +19.14 / +12.84
     - -7.28 / +1.56
   * - detailed route
     - +24.94
     - -1.32
   * - final
     - +24.75
     - -1.31
   * - functional ECO round
     - +30.55
     - +3.16

After the functional ECO round both modes read +3.123 ps of hold in the
sign-off's extraction, so no hold round ran. Both global routes ended with no
gcell edge over its derated capacity (wire 699,466 and 702,960 um). The LEF
came out byte for byte that of release 3.2; the Liberty views and both
standalone SDCs changed and were committed (commit 32935fd). ``make
cell-budget`` counts 59,165 functional standard cells placed and 693 spare
cells (release 3.2: 58,605). Runs r31 and r32 rebuilt this routed DEF and GDS
byte for byte from clean checkouts.

The routed timing grade at 0.909 ns (``flow/grade_timing.tcl`` on
``7_eco.odb``, the sign-off's extraction) gives +31.4 ps of setup
(``u_probe.res_normal[33]`` to ``u_jacobian.product_3[32]``), the macro gate
enables at +187.1 ps at worst (map bank 2, from ``u_map_bank2.clearing``),
the worst path inside each map bank at +47.1, +62.0, +47.9 and +42.5 ps
(banks 0 to 3), and +3.1 ps of hold at FF (``u_jacobian.dz[5]`` to
``u_inflight.head_point[8]/SI``).

Band check
----------

The band check (``flow/checks/own_band.py``) could not be made on the
repaired route: ``flow/band_demand.py`` found one M6 gcell edge over its
capacity where the router found none. The edge lies at x = 134.52 um, y =
189.24 to 189.81 um, beside the pose table's west face, in a gcell row where
the supply straps leave one of nine M6 tracks free, and one guide crosses it.
The model rounded 1 x 0.7 down to 0; the router keeps at least one track on
an edge that has any free. With that rule (commit 37444fa) both routes agree
at 0 edges over, the model's derated M6 total lies 1.78% above the router's
(tolerance 2%), and the check passes, both bad cases still judged as before.
Highest band demand over each memory, first / repaired route: map bank 0
87% / 91%, map bank 1 16% / 14%, map bank 2 18% / 18%, map bank 3 88% /
82%, point buffer 0 0% / 0%, point buffer 1 89% / 93%, pose table 100% /
100% (its lowest band, which the notch's edge leaves with few tracks).

Trial r30b: the address select from ``write_ready``
---------------------------------------------------

Run r31's own view check (``flow/checks/own_views_timing.py``) found the
Liberty hold of ``s_axi_araddr[3]`` 14.78 ps (SS), 10.43 ps (TT) and 7.62 ps
(FF) more pessimistic than the layout, against a tolerance of 5 ps, while the
other 105 sampled port paths agreed within 2.08 ps. The layout's worst hold
path from that port runs through the slave's address select, an AO32 whose
select comes from the port valids (``write_take``), into ``u_axi.req_addr[3]``.
Commit d0be7ad took the select from the registered ``write_ready`` again, as
in release 3.2 (the same function, since the address register loads only at a
taken transfer), and the trial rebuilt the layout in the working checkout:

- the tree stage passed with every memory within 13.0 ps of its target;
- map bank 1's slice was placed west of map bank 0 (753 of its named cells
  beyond bank 0, against 305 in run r30), 137 nets crossed bank 0 on M6
  (95), and the first global route left one M6 edge over bank 0 one track
  over its derated capacity (row y = 51.87 um, 7 of 6 tracks); the repaired
  route had none, but the band check fails on the first;
- the own view check then found the Liberty hold of ``s_axi_awvalid``
  13.69 ps (SS), 9.36 ps (TT) and 6.09 ps (FF) more pessimistic than the
  layout, with ``s_axi_araddr[3]`` within tolerance.

The discrepancy of the timing model moved from one AXI input to another
rather than going, and the layout lost the band margin that release 3.2
gained, so commit 89c7f0e restored the RTL of 37444fa, whose layout run r31
signed off. A trial on the r30b RTL that held map bank 1's named cells in a
placement region beside its pins (the corridor under bank 0, the channel and
the room above bank 1) gave 366 M6 edges over at the first global route
and was dropped at that stage. The view discrepancy stays open (``signoff/pending``).
