r18: the release 2.1 layout timed at 1.1 GHz
============================================

Run r18 timed the routed layout of release 2.1 with ``clk`` at 0.909 ns and
``axi_clk`` at 1.818 ns, the speed grade planned for the next release under
the same abstract. It is a study, and nothing of release 2.1 changed. The
layout is ``build/smr/match_gate.def`` (SHA-256 9641213051...), byte for
byte the DEF that run r16 built and signed off as ``smr_eco`` at commit
45f3c46. The run was made at commit 557d03d, which adds the target and its
scripts and changes nothing that the layout is built from, and ran::

   make timing-grade GRADE_PERIOD_NS=0.909 THREADS=4
   make timing-grade GRADE_PERIOD_NS=1.0 THREADS=4
   make check-grade-bad GRADE_PERIOD_NS=0.909 THREADS=4

A first run of the same scripts on a copy of r16's build gave the same
tables byte for byte and the same SPEF but for its date line.
Each target writes its reports and tables to ``build/smr/grade/PERIODns/``,
the tables to ``grade.rst``.

Constraints and extraction
--------------------------

The constraints are ``constraints/func.sdc`` with its two ``create_clock``
lines changed by ``flow/grade_sdc.py``, which stops unless it finds exactly
one for each clock. At 0.909 ns they read::

   create_clock -name clk -period 909 -waveform {0 454.5} [get_ports clk]
   create_clock -name axi_clk -period 1818 -waveform {0 909} [get_ports axi_clk]

Every other line is read as written: the port budgets in ps against the
mean clock arrival at the registers (the SDC still sources the sign-off's
helper), the uncertainty, the 5% derates and the 10% derates of the
memories. The reset ports keep their bound of 1000 ps and the path from
``axi_rst_n`` to ``s_axi_bvalid`` and ``s_axi_rvalid`` keeps 1500 ps, so
the reset bound is no longer one core period. With the budgets fixed in ps,
the share of the period left inside the block at 0.909 ns is 559 ps for the
point stream, 409 ps for the map stream, the interrupt and the scan ports,
and 918 ps of the 1818 ps of ``axi_clk`` for the register port.

Parasitics are extracted in each session as the sign-off extracts them,
from the DEF with the kit's ``rcx_patterns.rules`` (one corner) and the
kit's via resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for
V6 and V7, 6.3 for V8), which the technology LEF leaves at zero. Setup is
timed at SS in one session and hold at FF in another, with one corner
loaded in each, because the port budgets follow the mean clock latency over
every corner loaded. Leakage is read at TT from the kit's Liberty, without
wires or constraints.

Check against the sign-off
--------------------------

At ``GRADE_PERIOD_NS=1.0`` the derived constraints are byte for byte
``constraints/func.sdc``, and the target gives the sign-off's figures of
the same layout in run r16 to the femtosecond. The extracted SPEF equals
the sign-off's ``SS.spef`` in every line but its date.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Sign-off, r16
     - ``make timing-grade`` at 1.0 ns
   * - setup at SS
     - +53.118 ps, ``u_probe.res_normal[10]`` to ``u_jacobian.product_3[33]``
     - +53.118 ps, the same path
   * - hold at FF
     - +4.080 ps, ``s_axi_wdata[27]`` to ``u_axi.req_wdata[27]``
     - +4.080 ps, the same path

The sessions run in the timer (``$(TIMER)``), as the sign-off's do, and not
in the router. The router's own extraction, with the same rules and via
resistances, read the layout at +31.0 ps setup and +3.0 ps hold, the 22 ps
gap that r15 noted for the flow's timer. The router's timer on the
timer's SPEF read +52.6 ps and +4.0 ps, so the gap lies in the extraction.

Classes of failing endpoints
----------------------------

Each failing endpoint is classed by its worst path at SS, and the first
rule that matches wins. Names are those of the routed netlist, in which a
unit's registers keep their RTL names below the unit's instance.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class
     - Rule
   * - bank loop
     - start and end in the same ``u_map_bankN``, its macro included (the
       read, the tag compares and the choice of the next row)
   * - multipliers
     - end at a register that takes a product: ``u_transform.g_five.product``
       and ``product_r20``, ``u_deskew.u_transform.g_three.product``,
       ``u_jacobian.product``, ``product_3`` and ``product_qx_ny``,
       ``u_accum.g_multiplier[M].product``, and ``u_deskew.g_term[K].delta``,
       which takes the scaled difference of the pose interpolation
   * - pose broadcast and stall
     - register to register, either from a pose register
       (``u_regs.current_r``, ``current_t``, ``u_deskew.g_term[K].high``,
       ``low``) into ``u_transform`` or ``u_deskew.u_transform``, or from a
       register behind a backpressure signal: ``u_map_bankN.room``
       (bank_room), ``u_inflight.reserved`` (inflight_room),
       ``u_map_mgr.command_valid`` and ``port_valid`` (map_busy),
       ``u_issue.start_pending`` and ``iter_busy`` (the map manager's hold),
       ``u_map_mgr.ready`` and ``u_deskew.pt_ready_reg`` (map_ready,
       pt_ready), ``u_accum.retire``
   * - clock-gate enables
     - end at the ``ENA`` pin of an ICG
   * - SRAM inputs and outputs
     - end at a macro input pin, or start at a macro clock pin
   * - port groups
     - start at an input port or end at an output port, classed by the
       start port if there is one: ``pt_*`` point stream, ``map_*`` map
       stream, ``irq`` interrupt, ``s_axi_*`` AXI4-lite, ``scan_*`` scan,
       and ``rst_n``, ``axi_rst_n`` resets, which have a bound in place of
       a budget
   * - AXI paths
     - launched or captured by ``axi_clk``
   * - rest
     - every other path

Setup at SS
-----------

At 0.909 ns, 311 endpoints fail. The summary of ``setup.txt``::

   worst slack max -37.882
   tns max -3272.070

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Failing endpoints
     - Worst (ps)
     - TNS (ps)
   * - bank loop
     - 42
     - -24.8
     - -419.9
   * - multipliers
     - 216
     - -37.9
     - -2543.8
   * - pose broadcast and stall
     - 0
     -
     -
   * - clock-gate enables
     - 0
     -
     -
   * - SRAM inputs and outputs
     - 0
     -
     -
   * - point stream, map stream, interrupt, AXI4-lite, scan and reset ports
     - 0 in each
     -
     -
   * - AXI paths
     - 1
     - -22.7
     - -22.7
   * - rest
     - 52
     - -21.3
     - -285.8

The worst path of each class that fails, with its data path from the
startpoint pin to the endpoint pin (derated delays in ps) and its standard
cells by threshold voltage:

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 6 8 9 9 9 8

   * - Class
     - Path
     - Slack
     - Depth
     - Data path
     - SRAM
     - Cells
     - Wires
     - RVT / LVT / SLVT
   * - bank loop
     - ``u_map_bank3.u_ram.u_macro`` to ``u_map_bank3.near_dist[1][7]``
     - -24.8
     - 20
     - 872.1
     - 239.8 (27%)
     - 604.9 (69%)
     - 27.4 (3%)
     - 1 / 18 / 0
   * - multipliers
     - ``u_probe.res_normal[10]`` to ``u_jacobian.product_3[33]``
     - -37.9
     - 22
     - 840.4
     - 0
     - 836.1 (99%)
     - 4.2 (1%)
     - 2 / 20 / 0
   * - AXI paths
     - ``u_axi.req_addr[3]`` to ``spare_g30_sdfhx1_1``
     - -22.7
     - 9
     - 786.0
     - 0
     - 733.1 (93%)
     - 52.9 (7%)
     - 10 / 0 / 0
   * - rest
     - ``u_jacobian.product_3[0]`` to ``u_jacobian.saturated``
     - -21.3
     - 27
     - 848.0
     - 0
     - 842.8 (99%)
     - 5.2 (1%)
     - 2 / 26 / 0

Depth counts the cell arcs from the launch clock pin to the endpoint, the
clock-to-output arc included. The sum of the classes' negative slack equals
the timer's TNS, which ``flow/grade_classes.py`` checks.

The multipliers take 78% of the TNS. The jacobian's first phase multiplies
the probe's result registers as they arrive, so its worst paths run from
``u_probe.res_normal`` into ``product``, ``product_3`` and
``product_qx_ny`` (80 endpoints) through 22 arcs of logic and almost no
wire. The shared multipliers of ``u_transform`` (62 endpoints, worst
-31.0 ps), ``u_deskew.u_transform`` (38, -24.7 ps) and ``u_accum``
(30, -17.4 ps) fail from their own operand registers, and five ``delta``
registers of the pose interpolation fail by up to 5.4 ps. In the bank
loop, 41 endpoints are ``near_dist`` registers behind a read of the bank's
macro, whose clock to output alone takes 240 ps, and one is the address
of bank 3's macro (``addr_in[5]``, -15.6 ps), the choice of the next row.
The one AXI path is the decode of the gate word
of release 2.1, from ``u_axi.req_addr`` across four spare groups to the
spare flop that holds it. Its ten cells are x1 spares (RVT) and it had
+68.3 ps at 1 GHz. The rest are adders and rounding behind the product
registers (``held_j0``, ``held_j1``, ``out_j``, ``saturated``, the
transforms' ``partial`` and ``out_point``, the accumulator's totals chosen by
``add_second`` and ``add_third``) and the subtraction of the centroid in
``u_jacobian.dx``, ``dy`` and ``dz``. No path of the pose broadcast, the
stall signals, the clock-gate enables, the memories outside the bank loop
or the ports fails.

Hold at FF
----------

No endpoint fails hold at FF at 0.909 ns, and the figures equal those at
1.0 ns. Both clocks start at zero and keep their ratio, so the hold edges
between them do not move with the period.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Launch
     - Capture
     - Worst (ps)
     - Path
   * - clk
     - clk
     - +4.5
     - ``u_deskew.g_slot[0].point[14]`` to ``u_point_buffer0.u_ram.u_macro/wd_in[14]``
   * - clk
     - axi_clk
     - +4.4
     - ``u_regs.resp_rdata[2]`` to ``u_axi.s_axi_rdata[2]``
   * - axi_clk
     - clk
     - +29.4
     - ``u_axi.req_wdata[0]`` to ``spare_g32_sdfhx1_0``
   * - axi_clk
     - axi_clk
     - +4.1
     - ``s_axi_wdata[27]`` to ``u_axi.req_wdata[27]``

Leakage at TT
-------------

Leakage does not depend on the period. It is summed over the instances of
each group from the timer's power report:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Group
     - Instances
     - Leakage (uW)
   * - RVT
     - 36,026
     - 4.874
   * - LVT
     - 26,417
     - 24.094
   * - SLVT
     - 0
     - 0
   * - fill, decap and tap cells
     - 130,744
     - 0
   * - macros
     - 7
     - 902.300
   * - total
     -
     - 931.268

The memories' Liberty gives each macro 128.9 uW, 97% of the total. The
timer's own total is 931.293 uW, 0.025 uW above the sum over instances.

Runs and checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run, 4 threads
     - Wall time
   * - ``make timing-grade GRADE_PERIOD_NS=0.909``
     - 5 min 52 s
   * - ``make timing-grade GRADE_PERIOD_NS=1.0``
     - 5 min 8 s
   * - ``make check-grade-bad GRADE_PERIOD_NS=0.909``
     - 6 s

Each target runs three sessions of one corner each. The bad case cuts the
setup report of 0.909 ns off halfway, inside a path, and also gives an
empty report. ``flow/grade_classes.py`` rejects both with exit 1::

   rejected: build/smr/grade/0.909ns/bad/setup_cut.txt: sections ['summary', 'worst', 'failing'], where ['summary', 'worst', 'failing', 'end'] are due
   rejected: build/smr/grade/0.909ns/bad/setup_empty.txt: sections [], where ['summary', 'worst', 'failing', 'end'] are due

What was not checked
--------------------

Only the functional mode was timed, setup only at SS and hold only at FF.
The shift mode, the typical corner and the electrical limits were not
judged at the new period. Pulse width and minimum period were looked at
once, outside the target, at 0.909 ns: the worst pulse width has 375.2 ps
of slack (``spare_g21_sdfhx1_0/CLK`` low) and the macros need 157 ps of
period. The port budgets, the uncertainty and the clock tree are those of
1 GHz, and the bounds of the reset ports were not scaled. Leakage takes the
timer's default state probabilities, not the workload's activity. The class
rules are written on the instance names of this netlist, so a register
renamed by a later synthesis would fall into the rest.
