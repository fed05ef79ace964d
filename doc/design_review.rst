Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone. Each finding below came with a concrete failing case. The
fixes are in the specification, and each row names the testbench run or
layout run that covers it. Testbench runs are named by their ``+test``
argument (Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A row overflow flag that only a map clear resets marks most rows
       after a few turnovers of a half-full map, and every probe of an
       empty voxel then reissues, giving up to 4,114 cycles an iteration.
     - high
     - Each word holds an exact 2-bit spill count, raised by a spilling
       insert and lowered when that surfel is deleted.
     - ``workload`` (iteration measured after two turnovers, bound 3,400),
       ``map_ops`` (count through spill, delete and re-insert)
   * - R2
     - Banks in lockstep need a same-cycle stall across about 315 um of the
       L. Registered transfers let the banks drift, and a one-cycle join
       then pairs hits of different points.
     - high
     - Each bank has its own probe and hit queues, the probe unit joins by
       point tag in point order, and issue checks every bank's credits.
     - ``spill_bank`` (spills in bank 0 only, sums checked against the
       model), ``match_gate`` (the gate decided from each bank's hit at the
       join, with surfels in every bank and probe at each bound), tag
       assertion in the join, placed timing with no path between banks
   * - R3
     - A synchronous reset while de-skew is clock gated leaves the fill
       pointer and sub-step count as they were, so the next point lands in
       mid-buffer. At power-up such flops stay unknown.
     - high
     - Each domain's synchronized reset is ORed into every clock gate
       enable of that domain.
     - ``reset_core`` (reset in idle and during ingest, first point after
       reset found at word 0, slot 0), four-state simulation
   * - R4
     - With a synchronized reset, the port readies and AXI valids stay high
       for one to three edges after the reset port asserts, and a point or
       address accepted there is lost.
     - medium
     - A domain is in reset from the edge at which its synchronized reset
       asserts, and every port ready and valid is gated by it. AXI
       readiness also follows the core's reset, and the AXI valids are low
       while ``axi_rst_n`` is low.
     - ``reset_core``, ``reset_axi`` (handshakes checked at every edge
       around entry and exit)
   * - R5
     - C spills from row 17 to 18, A is deleted from row 17, and C
       re-inserted with a new centroid lands in row 17 beside the stale C
       in row 18, which a later delete of C exposes.
     - medium
     - With a non-zero spill count, inserts and deletes match the key in
       both rows first, and an insert of a present key updates it in place.
     - ``map_ops`` (this exact sequence, checked against the model)
   * - R6
     - At an interval of 3 the planned sharing gave 21 cycles of latency
       and an in-flight buffer too small for the credit loop, and banks
       catching up after a spill could overrun the slower stages.
     - medium
     - At 3 only de-skew and the accumulator share more (19 cycles), and a
       result queue ahead of the Jacobian releases one point every
       interval.
     - built only if the interval is 3: latency assertion and ``workload``
       at 3
   * - R7
     - 42,000 synthesized cells plus 15% gives 48,300 placed cells, not
       52,000, scan flops lift the trial utilization to 54%, and the hold
       buffers on the 1,860 SRAM inputs alone are about 3,700 cells.
     - low
     - The size target counts placed cells without taps, fill and decap,
       growth is taken from the trial, and the outline is sized at RTL
       freeze from the scan-mapped area plus that growth.
     - trial run record (synthesized, scan-mapped and placed counts and
       areas)
   * - R8
     - A point at x = 524,287 lies in voxel 1023, and its neighbour 1024
       wraps to -1024, about 1 km away, where it can match a surfel and
       add a residual near 2^20.
     - low
     - A neighbour index outside the 11-bit range is not probed and counts
       as empty.
     - ``edges`` (points at both ends of the range, surfels placed where a
       wrap would hit)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Flat ground of 32 x 32 voxels gives each bank 256 surfels that differ
       only in x[4:1] and y[4:1]. An aligned XOR of the axes maps them to 16
       rows and drops 222 of 256.
     - high
     - The row hash is defined bit by bit, with the low x bits and the
       reversed low y bits on different row bits and the low z bits in both
       halves in opposite orders.
     - ``ground`` (ground patch with no dropped insert, a wall with a
       bound), model unit test of a 16 x 16 patch on 256 rows
   * - S2
     - A sweep of 1,025 points stalls the stream with its end marker behind
       the last point, and a swap on the marker alone lets a later
       iteration of sweep N read sweep N+1.
     - high
     - Points beyond 1,024 are accepted, discarded and counted. The
       buffers swap only when the end marker has been taken and the CPU
       has released the iteration buffer, and ``pt_ready`` is low between.
     - ``errors`` (1,100 points), ``sweeps`` (sweep N+1 arrives during
       iterations on sweep N)
   * - S3
     - The first points of sweep N+1 follow the end marker of sweep N at
       once and are de-skewed with the old or a half-written pose table.
     - high
     - ``TABLE_VALID``, set by the CPU after writing the table and cleared
       by the end marker. No point is taken while it is clear, and table
       writes are refused while it is set.
     - ``sweeps``, ``errors`` (``POSE_WRITE_REJECTED``)
   * - S4
     - A core reset alone clears an accepted AXI request, and the CPU waits
       for a response forever. An AXI reset alone lets an old response
       answer the first new read.
     - medium
     - An open transaction ends with SLVERR on a core reset. After an AXI
       reset the slave waits until the core's response is withdrawn before
       it accepts a transaction.
     - ``reset_core``, ``reset_axi``
   * - S5
     - Paths between ``clk`` and ``axi_clk`` are repaired to about zero hold
       slack with the ports taken as aligned, and 40 ps of skew between
       the ports on the chip breaks them.
     - medium
     - The integration notes limit the skew between the two clock ports
       to 20 ps, and the constraints add it to the setup and hold
       uncertainty between the clocks in both directions.
     - timing sign-off in ``func`` at every corner
   * - S6
     - An AXI ready gated straight by the core's reset, which changes at a
       ``clk`` edge in mid-period, leaves 70 ps for the output path.
     - medium
     - The core reset is sequenced. The AXI ready registers fall at an
       ``axi_clk`` edge first and the core's internal reset asserts one
       ``clk`` edge later, and release runs the other way.
     - ``reset_core`` (exact edges), timing of the AXI outputs

Release 3.0 plan review
-----------------------

The plan of release 3.0, a 1.1 GHz speed grade of release 2.1 under the
same abstract, was reviewed before its work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top budgets its own static IR drop against the share that the
       integration notes of release 2.1 leave it. At 1.1 GHz the standard
       cells draw about 10% more, which would take part of that share
       without saying so.
     - high
     - Each rail's drop held at or below that of release 2.1 with the grid
       below M8, the M8 and M9 straps and the supply pins unchanged; else
       the integration notes restate the share.
     - sign-off ``ir`` of runs r21 and r22 against 1.8816% (VDD) and
       1.9211% (VSS); the grid study of run r20
   * - G2
     - Taking the limits of ``smr`` or ``smr_eco`` out of ``signoff/``, or
       leaving CI and ``make early`` on ``signoff/smr.toml``, fails the
       ``lock`` check or signs off the old level in CI.
     - high
     - All three locked limits files stay; every CI step and ``make
       early`` name ``signoff/smr_fast.toml``.
     - ``lock`` (3 of 3) in runs r21 and r22 and in CI; ``flow/ci.py``
   * - G3
     - A power window or cycle count simulated at 1.0 ns under a 0.909 ns
       SDC gives the figures of another design.
     - medium
     - Every simulation takes its period from ``design.json``.
     - the sign-off's ``power period/clk`` item (0.91 ns run, 0.909 ns
       signed off); the power check's bench clock line; the random-start
       and watch runs at ``+period_ns=0.909`` (run r20);
       ``make check-bench-period-bad``
   * - G4
     - A ``--release`` line on a run with open items would claim a missed
       grade as signed off.
     - high
     - After three recorded attempts the release rests on a SIGNOFF OPEN
       run and the README says that 3.0 is not signed off.
     - not needed: the grade was met on the first layout (run r20); the
       release claims only the ``--release`` pass of run r22
   * - G5
     - Copying the lock before applying the bench patch of release 2.1
       leaves a patch that no longer applies and a ``tb/`` that differs
       from the lock.
     - medium
     - The patches first, then the lock's copy; ``signoff lock`` shows no
       difference.
     - ``lock`` (3 of 3, run r20 and later); the source commit that
       applied both patches before the copy

Release 3.1 plan review
-----------------------

The plan of release 3.1, which gates the clock of each SRAM by its accesses
under the abstract of release 3.0, was reviewed before its work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The clock tree stage looks for each memory's feed among the nets
       below the memory's own clock net, which becomes the gate's output,
       so the memories' leads (27 to 111 ps) fall away without an error,
       and the bank reads and the memories' input hold fail again. A gate
       that drives the pin alone gives about 200 ps of slew.
     - high
     - The gate's clock pin is hung at the memory's target less the gate
       and its buffer, a BUFx6f drives the pin, and the stage stops where a
       memory misses its target by more than one tree step.
     - the tree stage of run r23 (every memory within 30.3 ps of its
       target, one step 51.3 ps); sign-off ``slack`` and ``electrical`` of
       runs r23 to r25
   * - H2
     - A map bank's gate enabled by the probe's chip enable, which holds
       ``reissue`` from the read data of the same cycle, ends the bank loop
       at the gate's clock pin after the clock tree, about 60 ps ahead of
       the macro's pin. The placed grade with ideal clocks cannot show it.
     - high
     - The bank gates open on registers alone. The bank loop and the gate
       enables are judged after the tree and after routing.
     - ``make timing-grade`` with ``GRADE_STAGE=cts`` and ``routed`` on the
       layout of run r23 (classes "bank loop" and "macro clock-gate
       enables")
   * - H3
     - A registered enable misses a probe that starts from the backlog in a
       cycle after one with no issue and no read. The macro gets no edge and
       the probe compares a stale word, which the model shows as a wrong
       result, not as X.
     - high
     - The bank enable holds ``waiting != 0`` and ``read_valid``, and each
       wrapper asserts that ``ce`` implies its gate's enable.
     - the wrapper assertions in every bench run; ``make
       check-ram-gate-bad`` (a bank enable without ``waiting != 0`` fails
       the ``edges`` run)
   * - H4
     - The layout tool times a second mode read into a running session
       wrongly, so a last eco round over both modes would not assure the
       shift margin.
     - medium
     - One mode a session. After the functional round each mode is timed
       afresh, and a mode under 1 ps gets a round of its own until both
       reach 1 ps.
     - ``reports/hold_rounds.rpt`` of run r23 (both modes +4.073 ps, no
       round needed); run r23f (a goal of 5 ps met by one shift round);
       sign-off hold of runs r23 to r25
   * - H5
     - A test enable held low leaves the macros' gates to the functional
       enable in shift, which is decoded from shifting flops, so the macros
       are clocked at random, and the specification and shift constraints
       misstate it.
     - medium
     - The test enable of every macro gate takes ``scan_en``, as every gate
       does.
     - the RTL (``u_gate_ram`` in the three wrappers); the sign-off's
       ``clocks`` and ``slack`` checks in shift mode, runs r23 to r25

Release 3.2 plan review
-----------------------

The plan of release 3.2, which removes the global-route overflow over map
bank 0 at its cause and widens the DRC draws under the abstract of release
3.0, was reviewed before its work began.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A count of the nets that cross a whole memory cannot fail: bank 0 is
       about 147 gcell rows tall and takes some 880 crossings at six
       derated M6 tracks a row, so 3.1's crossings would pass while 61 edges
       overflowed in one row.
     - high
     - Demand is judged in each gcell row and each 5.4 um band over each
       memory, from the router's guides, against the derated capacity.
     - ``flow/band_demand.py`` (its capacity model checked against the
       router on every reported edge over a memory); the own check
       ``own_band.py`` in ``make signoff``; ``make check-own-band-bad``;
       band tables of runs r26 and r27
   * - J2
     - Ideas judged at placement against sign-off targets: on 3.0 the
       router read +25.5 ps of setup and +4.5 ps of hold where the sign-off
       read +33.2 and +2.73 ps, and the global-route wire is not the routed
       one.
     - medium
     - 3.1's own figures at each stage are measured first, ideas are
       screened against them, and the best are taken through detailed
       routing and the sign-off before the choice.
     - run record r26 (section 1 and the trial table; trials d1 and j1
       through the sign-off's timing and layout checks)
   * - J3
     - At most three of the six 256x256 memories can back onto an edge, the
       others have logic on both sides, and a closed pair can leave a spare
       group with no place.
     - medium
     - The arrangement states which unit stands on each side of each free
       memory; the M6 straps over the memories are tried as a second idea;
       the spare stage is watched.
     - run record r26 (trial a2 stopped at the spare stage; trials b1 to i1
       on the straps); the spare table of run r27
   * - J4
     - DRC over the whole die cannot be reached: notch windows hold no
       layout, the draw favours wired windows, and "until a draw adds none"
       would stop early while the notes claimed the die.
     - medium
     - Coverage counted over the 562 windows that hold layout, a stated
       number of draws (16 beyond the default), the coverage after each
       draw and the kinds of windows never drawn reported; no claim of the
       whole die.
     - ``flow/drc_windows.py``; the DRC draws of run r27 (Release notes,
       Release 3.2)
   * - J5
     - Draws and fixes after the release run would change the GDS that the
       record and views describe, and a new layout fails ``record`` and
       ``rebuilt`` until its views and rows are committed.
     - medium
     - The draws and any fix are made on the candidate before ``--record``.
     - run r27: 16 draws on the candidate's GDS, of which seeds 2 to 4
       ended before the record run r28 and seeds 5 to 17 ran beside it (a
       deviation that the release notes state); no draw judged a marker, so
       no fix was due
