Design specification
====================

Suitable-SMR registers one de-skewed lidar sweep against a hashed surfel map.
It is the flat ASAP7 hard macro ``smr``, closed at 1.1 GHz at SS, 0.63 V and
100 C (release 3.0; releases 1.0 to 2.1 at 1.0 GHz), with seven SRAM macros. Points from the front-end are de-skewed into a
point buffer. The CPU then runs iterations over that buffer. Each iteration
transforms every point by the current pose, finds the nearest surfel among
the eight voxels around it, and adds the point-to-plane normal equations
into 27 exact sums, which the CPU reads for its error-state update. What is
seen at the ports and registers is defined in Interface.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``smr``
     - top level, reset sequencing, port registers
   * - ``smr_axi``
     - AXI4-Lite slave, the only logic on ``axi_clk``
   * - ``smr_regs``
     - control, status, interrupt, next pose, result readout
   * - ``smr_pose_table``
     - 64x256 macro, staging register for CPU writes, de-skew reads
   * - ``smr_deskew``
     - marker decoding, pose interpolation, rotation and translation of each
       point into the sweep-end body frame, fill-buffer packing
   * - ``smr_point_buffer``
     - 256x256 macro, four 64-bit points a word (two instances)
   * - ``smr_issue``
     - iteration sequencer, point-buffer reads, credits
   * - ``smr_transform``
     - applies a pose (R, t) to a point with shared multipliers
   * - ``smr_voxel``
     - 2x2x2 block, eight voxel keys, bank choice and row hashes
   * - ``smr_map_bank``
     - 256x256 macro with its probe slice: probe queue, row choice, two tag
       compares, spill reissue, L1 distance, hit queue, map manager port
       (four instances)
   * - ``smr_probe``
     - joins the four hit queues by point tag in point order, nearest of four,
       result queue
   * - ``smr_inflight``
     - transformed point and tag from transform to accumulator
   * - ``smr_jacobian``
     - residual, cross product, 12-bit Jacobian
   * - ``smr_accum``
     - 21 Hessian and 6 gradient products, 27 sums of 48 bits, matched count
   * - ``smr_map_mgr``
     - insert and delete commands, map clear after reset
   * - ``smr_sram_256x256``, ``smr_sram_64x256``, ``smr_clock_gate``,
       ``smr_sync``, ``smr_reset_sync``
     - wrappers for every macro, clock gate and synchronizer

The RTL parameter ``ISSUE_INTERVAL`` is the number of cycles between two
points at peak rate, 2 or 3. It sets how many multipliers each arithmetic
stage shares. Its default is 3: the trial synthesis (run r01) counted 61,979
cells at 2 and 56,400 at 3, and the placed estimate at 3 lies nearer the
52,000-cell target. The iteration bound on a half-full map of spread keys
(Data flow and pipeline, Iteration) is then 4,000 cycles, and the block also
meets the tighter bound of 3,400 there while the busiest bank makes at most
about 1,200 spill reissues.

Arithmetic
----------

Rounding and narrowing
~~~~~~~~~~~~~~~~~~~~~~

``rnd(v, k)`` divides the integer v by 2^k and rounds to nearest with ties
away from zero::

    rnd(v, k) = (v + 2^(k-1) - (1 if v < 0 else 0)) >> k      (arithmetic shift)

``sat(v, n)`` limits v to the signed n-bit range. Whenever it changes a
value, the sticky bit ``ERROR.SATURATED`` is set. All other arithmetic is
exact.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Unit
   * - coordinate, translation, centroid
     - signed 20 bits
     - 1/1024 m
   * - rotation term, normal component
     - signed 16 bits, Q1.15
     - 2^-15
   * - voxel index
     - signed 11 bits
     - 0.5 m (512 coordinate units)
   * - rotation Jacobian J0 to J2
     - signed 12 bits
     - 1/16 m
   * - translation Jacobian J3 to J5
     - signed 12 bits, -1024 to 1024
     - 2^-10
   * - residual r
     - signed 12 bits
     - 1/1024 m
   * - sums
     - signed 48 bits
     - products of the above

Pose interpolation
~~~~~~~~~~~~~~~~~~

A sub-step index s selects entry e = s >> 4 and fraction f = s & 15. For each
of the 12 terms T of a pose (nine rotation terms and three translations),
with T(64) taken as T(63)::

    T_s = T(e) + rnd((T(e+1) - T(e)) * f, 4)

T_s lies between T(e) and T(e+1), so it needs no narrowing.

Applying a pose
~~~~~~~~~~~~~~~

De-skew and transform both apply a pose (R, t) to a point p::

    q_i = sat(rnd(R_i0 * p_0 + R_i1 * p_1 + R_i2 * p_2 + t_i * 2^15, 15), 20)

De-skew uses the interpolated pose of the point's sub-step and writes q to
the fill buffer. Transform uses the current pose, copied from ``NEXT_*`` by
``START``.

Voxel block
~~~~~~~~~~~

For each axis of a transformed point q, the voxel index is v = q >> 9
(arithmetic) and the offset is o = q & 511. The block takes v and its
neighbour n = v + 1 if o >= 256, else n = v - 1. A neighbour outside -1024 to
1023 is not probed and counts as empty. The eight voxel keys are the
combinations of the x, y and z choices.

The bank of a key (kx, ky, kz) is ``kx[0] + 2 * ky[0]``. Each bank therefore
receives exactly two keys of a point, both with the same x and y. Probe A is
the one with kz = v_z, probe B the one with kz = n_z.

The home row h of a key is an XOR fold of its bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row bit
     - XOR of
   * - 7
     - kx[8], ky[1], kz[3], kx[10]
   * - 6
     - kx[7], ky[2], kz[2], kx[9]
   * - 5
     - kx[6], ky[3], kz[1], ky[10]
   * - 4
     - kx[5], ky[4], kz[0], ky[9], kz[10]
   * - 3
     - kx[4], ky[5], kz[0], kz[7], kz[9]
   * - 2
     - kx[3], ky[6], kz[1], kz[6], kz[8]
   * - 1
     - kx[2], ky[7], kz[2], kz[5]
   * - 0
     - kx[1], ky[8], kz[3], kz[4]

The low x bits and the reversed low y bits fill different row bits, and the
low z bits enter both halves in opposite orders. A bank's 16 x 16 voxels of
flat ground, or 16 x 16 voxels of a wall in either vertical plane, aligned to
16 voxels, then fall on 256 different rows.

Surfel storage
~~~~~~~~~~~~~~

A map word holds two 128-bit slots: slot 0 in bits 127:0 and slot 1 in bits
255:128.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Slot bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - slot holds a surfel
   * - 10:1
     - ``kx[10:1]``
     - key, x without the bank bit
   * - 20:11
     - ``ky[10:1]``
     - key, y without the bank bit
   * - 31:21
     - ``kz[10:0]``
     - key, z
   * - 40:32
     - ``ox``
     - centroid offset within the voxel, 0 to 511
   * - 49:41
     - ``oy``
     -
   * - 58:50
     - ``oz``
     -
   * - 79:64
     - ``nx``
     - normal, Q1.15
   * - 95:80
     - ``ny``
     -
   * - 111:96
     - ``nz``
     -
   * - 127:126
     - ``spill``
     - slot 0 only: number of surfels whose home is this row and that live
       in the next row, 0 to 2
   * - others
     -
     - written as 0

The centroid of a stored surfel is ``k * 512 + o`` on each axis. The next row
of row 255 is row 0.

A lookup reads the home row and matches the key against both valid slots.
Only if it misses there and the home row's spill count is non-zero does it
read the next row and match again. A key is stored at most once, so a lookup
finds at most one surfel.

Nearest surfel
~~~~~~~~~~~~~~

The distance of a found surfel with centroid c is the L1 distance
``|q_x - c_x| + |q_y - c_y| + |q_z - c_z|``. Each bank keeps the nearer of its
probes A and B (A on a tie), and the nearest of the four banks is kept (the
lower bank on a tie). A point with no surfel in any of its eight voxels is
unmatched. It adds nothing to the sums and sets no status bit of its own;
``SATURATED`` from its transform still stands.

From release 2.1 the nearest surfel is also gated by its distance
(Interface, ``MATCH_GATE``). With ``GATE`` at 1, 2 or 3 the surfel is taken
only if its distance is below 512, 256 or 128, and a point whose surfel is
not taken is unmatched. The probe unit decides this bank by bank at the
join, a cycle before the result register, because the nearest surfel lies
below a bound exactly when some found surfel does. A bank's surfel passes
when distance bits 11 to 9 are 0 (any gate), bit 8 is 0 (``GATE`` 2 or 3)
and bit 7 is 0 (``GATE`` 3). The point's latency is unchanged.

Jacobian and sums
~~~~~~~~~~~~~~~~~

For a matched point q with surfel centroid c and normal n::

    d   = q - c                                    (21 bits a component)
    r   = sat(rnd(n_x*d_x + n_y*d_y + n_z*d_z, 15), 12)
    J0  = sat(rnd(q_y*n_z - q_z*n_y, 21), 12)
    J1  = sat(rnd(q_z*n_x - q_x*n_z, 21), 12)
    J2  = sat(rnd(q_x*n_y - q_y*n_x, 21), 12)
    J3  = rnd(n_x, 5)
    J4  = rnd(n_y, 5)
    J5  = rnd(n_z, 5)

J3 to J5 keep one bit of headroom, so a full-scale normal component (such as
the ground normal 0x7FFF) needs no narrowing. Over the matched points of an
iteration the block sums, each exactly in 48
bits::

    H_ij = sum(J_i * J_j)     for 0 <= i <= j <= 5 (21 terms)
    G_i  = sum(J_i * r)       for 0 <= i <= 5

Each product is at most 2^22 in magnitude and an iteration has at most 1,024
points, so no sum can overflow and the sums do not depend on point order.
``MATCHED`` counts the matched points.

Map commands
~~~~~~~~~~~~

The key of a command is its centroid's voxel (``c >> 9`` on each axis), its
bank and home row follow as above, and its offsets are ``c & 511``. The
normal is stored as given.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Action
   * - insert, key found
     - replace offsets and normal in place
   * - insert, new key
     - first free slot of the home row (slot 0 first); else first free slot
       of the next row, and the home row's spill count rises by one; else
       dropped
   * - delete, key in home row
     - slot cleared
   * - delete, key in next row
     - slot cleared, home row's spill count falls by one
   * - delete, key not found
     - nothing changes, ``DELETE_MISSED``

The next row is read when the home row's spill count is non-zero, and also
for an insert of a new key whose home row is full. With uniformly spread keys,
filling an empty map to half drops about 3% of the inserts on average, while
an insert of a new key into a map that is already half full drops about 13%
of the time when the map was just filled to half, and about 11% after two
turnovers (reference model, 50 random maps). Every word is written back
whole, so a row's own spill count and its other slot are kept.

Data flow and pipeline
----------------------

Ingest
~~~~~~

De-skew takes one point word every ``ISSUE_INTERVAL`` cycles at most. A
marker reads pose table entries e and e+1 and forms the interpolated pose
before the next point is taken. Each point then passes the shared multipliers in
``ISSUE_INTERVAL`` cycles. Four de-skewed points (60 bits each, in bits
59:0 of their 64-bit slot) are packed into one 256-bit word, slot j of word w
holding point 4w + j. A word is written when it is full and when the sweep
ends.

Iteration
~~~~~~~~~

Issue reads the iteration buffer one word per four points and sends a point
every ``ISSUE_INTERVAL`` cycles, with a tag, when every bank's probe queue
and the in-flight buffer have room. No stage between issue and accumulator
ever stalls, and no stall signal fans out to the pipeline. Each bank works
through its own probe queue. The two probes of a point are read on
consecutive cycles, and a spill reissues to the next row on the next cycle.
That loop, from the macro's read data through the two tag compares and the
row choice back to the same macro's address, stays inside the bank slice.
No signal passes between banks within a cycle. Each bank pushes one result
for every point into its hit queue, and the probe unit joins the four queues
in point order. A result queue ahead of the Jacobian releases at most one
point every ``ISSUE_INTERVAL`` cycles.

The latency from point-buffer read to accumulator update is at most 20 cycles
without contention. The in-flight buffer has ceil(20 / ``ISSUE_INTERVAL``)
entries.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Interval 2
     - Interval 3
   * - point-buffer read and point select
     - 2
     - 2
   * - transform (shared multipliers, sum, rounding)
     - 3
     - 3
   * - voxel keys and row hashes
     - 1
     - 1
   * - transfer to the bank slices
     - 1
     - 1
   * - bank read A, compare and L1, then read B, compare and L1
     - 3
     - 3
   * - transfer of each bank's nearer hit, join by point tag
     - 1
     - 1
   * - nearest of four
     - 1
     - 1
   * - Jacobian (residual, cross product, quantization)
     - 3
     - 3
   * - transfer to the accumulator
     - 1
     - 1
   * - Hessian and gradient products
     - 2
     - 3
   * - accumulate
     - 1
     - 1
   * - total
     - 19
     - 20

At an interval of 2 the arithmetic uses 29 multipliers: 5 of 20 x 16 bits in
de-skew, 5 in transform, 5 in the Jacobian, and 14 of 12-bit operands in the
accumulator. At 3, de-skew uses 3 and the accumulator 9.

A 1,024-point iteration on a half-full map of spread keys ends within 3,400
cycles at an interval of 2 (4,000 at 3), while the busiest bank makes at most
about 1,200 spill reissues at an interval of 2 (about 1,900 at 3). Each bank
spends two read cycles on every point plus one for each spill reissue. When
every probe of every point reissues, the iteration takes up to about 4,120
cycles at either interval.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Instance
     - Macro
     - Contents
   * - ``u_pose_table``
     - fakeram7_64x256
     - 64 poses relative to the sweep-end body frame
   * - ``u_point_buffer0``, ``u_point_buffer1``
     - fakeram7_256x256
     - 1,024 de-skewed points each, four to a word
   * - ``u_map_bank0`` to ``u_map_bank3``
     - fakeram7_256x256
     - 256 rows of two surfels

The macros have no write mask and read one cycle after the address, so every
partial update is a read-modify-write. Macro contents are not reset. After a
core reset each bank slice writes zeros to its 256 rows, all four in
parallel, and the map stream and ``START`` are held off until every bank has
finished.

Each macro is clocked through a gate of its own (see Clocks and resets).

The map manager decodes each command into its bank, home row, key, offsets
and normal, and hands it to that bank's slice, which reads, merges and
writes back its own rows. Only this narrow command and the slice's done
pulse travel between the centre and a bank pair, so no 256-bit bus leaves a
macro's channel. The
point buffers and the pose table need no clear, because their fill counts and
``TABLE_VALID`` are reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 0.909 ns (1.0 ns up to release 2.1)
     - everything but the AXI slave
   * - ``axi_clk``
     - ``axi_clk``
     - 1.818 ns (2.0 ns up to release 2.1)
     - ``smr_axi``

``axi_clk`` is ``clk`` divided by two outside the block, with its rising edges
on rising edges of ``clk``. Transfers between the domains are timed as
ordinary synchronous paths and need no synchronizer.

Flops use synchronous reset, because the kit's scan flops have no
asynchronous reset. Each reset port passes a two-flop ``smr_reset_sync`` in
its own domain. The core's synchronized reset request first lowers the AXI
ready outputs at an ``axi_clk`` edge, and only then, one ``clk`` edge later,
asserts the core's internal reset. Release runs in the opposite order. Every
AXI ready output then comes straight from an ``axi_clk`` register, and no
``clk`` register drives an AXI output, whose 900 ps external delay would
leave too little of the cycle. Each domain's reset is ORed into every clock
gate enable of that domain, so every flop is clocked while its reset is
asserted. ``pt_ready`` and ``map_ready`` are gated by the synchronized
request, which is a register output.

From release 3.1 each macro is clocked through a gate of its own
(``u_gate_ram``, a ``smr_clock_gate``), so that ``clk`` reaches the macro
only in cycles in which it may be read or written. The macro's chip enable is
unchanged. Every enable is decoded from registers within the cycle, like the
other gate enables of the block, and none takes a late valid.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Macro
     - Gate enable
     - Accesses covered
   * - ``u_map_bank0`` to ``u_map_bank3``
     - ``rst | (waiting != 0) | read_valid | clearing | (state != IDLE)``
     - probe a, spill reissue and probe b, insert and delete, the clear of
       256 cycles after reset
   * - ``u_point_buffer0``, ``u_point_buffer1``
     - the chip enable, ``is_fill ? pb_we : rd_en``
     - fill writes, iteration reads
   * - ``u_pose_table``
     - the chip enable, ``pose_write | rd_en``
     - writes of the staged pose, de-skew reads

A map bank's gate does not take the probe's chip enable. That enable holds
``reissue``, which is decoded from the read data of the same cycle, and
after the clock tree the bank loop would then end at the gate's clock pin,
ahead of the macro's by the gate and its buffer (70 to 82 ps in run r23). The bank gate
therefore opens on registers alone: a probe waiting for the bank, a read in
the cycle before (a spill reissue and probe b follow only from one), the
command engine active or clearing, and reset. The cost is a clock edge in
some cycles without an access, which the power report gives as each bank's
clock duty beside its chip-enable duty.

A stopped macro holds its output, while the simulation model makes the
output unknown only after a clocked cycle without chip enable. A read taken
from a stopped macro would therefore show as a stale word and not as X, so
each wrapper asserts on the ungated ``clk`` that the chip enable implies the
gate's enable. In shift mode the test enable of every macro gate takes
``scan_en``, as every other gate does, so the macros are clocked in shift as
they were up to release 3.0, and the shift constraints' statement that
shift opens every clock gate stays true.

Power
-----

Each unit has a coarse clock gate near the root of its branch, enabled by a
registered busy signal that rises one cycle before its first valid. Finer
gates follow the stage valids, which are registered in the stage before, so
no gate enable is decoded from a late valid. The operand registers of every
multiplier are loaded only through their clock gates, so a multiplier's
inputs hold still when it has no work. No AND gate is placed in an operand
path.

The power of the standard cells is measured at TT on the extracted layout
in three windows of the testbench, each from its own run. Within a sweep
the block first ingests the points, then runs the sweep's iterations and
then idles, and each run replays the phases before its window, so every
window follows at least one full iteration. The datapath registers have no
reset, and before their first load they would stay unknown in the netlist
simulation and count no switching. The ingest-only window streams a sweep at
one word every 40 cycles with no iteration running, the full-load window
holds four iterations back to back, and the idle window holds 5,000 cycles
in which nothing runs. In idle every clock gate is closed except that of the
map port, which is enabled by ``map_ready`` so that a command can be taken
in any cycle.

In these windows every register is known. What stays unknown is the SRAM
read data, which the memory model leaves unknown after each cycle without
chip enable, and the logic that the data reaches before a register. A real
macro holds its output, so the switching from one read to a read after such
a cycle is not counted.

The SRAMs' power is taken from the kit's views in the same windows. The
views charge the clock pin's internal energy (1.345 pJ) on each rise and
each fall of the macro's clock, whatever the chip enable holds. Up to
release 3.0 every macro took the ungated ``clk``, so the seven macros drew
21.6 mW in every window, idle included, against 1.5 mW of standard cells in
idle. From release 3.1 each macro's clock is gated by its accesses (see
Clocks and resets), and in idle the macros draw their leakage alone. The
power check gives for each window the standard cells, the SRAMs and the
whole block, and for each macro its clock-pin power (the view's energy times
the edges at its pin), the rest of its internal power, the switching of its
outputs, its leakage, and its clock duty beside its chip-enable duty. The
limits are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Limit
   * - standard cells, idle / full load
     - at most 15%
   * - standard cells, ingest-only / full load
     - at most 30%
   * - SRAMs in idle
     - at most 1.0 mW, their leakage with no clock edge
   * - whole block in idle, ingest-only and full load
     - at most 3.0, 4.0 and 32.0 mW
   * - sign-off power at full load, with 6 mW stated for each 256 x 256
       macro and 2 mW for the pose table
     - at most 72 mW (a goal of the sign-off configuration)

These figures rest on the kit's SRAM views. A memory whose view charges
less clock energy while its chip enable is low would save less from the
gates.

Timing budgets
--------------

Every path is timed at SS, 0.63 V and 100 C with 5% on-chip variation on
cells and nets, early and late, and 10% on the SRAM macros, whose only
timing view is typical. Hold is also checked at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - within ``clk``
     - 909 ps
     - 30 ps
     - 8 ps
   * - within ``axi_clk``
     - 1,818 ps
     - 30 ps
     - 8 ps
   * - between ``clk`` and ``axi_clk``, both ways
     - 909 ps
     - 50 ps
     - 28 ps
   * - scan shift, both clocks
     - 10,000 ps
     - 30 ps
     - 8 ps

Paths between the clocks see 909 ps, because every ``axi_clk`` edge is also
a ``clk`` edge. Release 3.0 runs both clocks 10% faster than releases 1.0 to
2.1 (1,000 and 2,000 ps); the port budgets below stay in picoseconds as
they were, because the front-end, the fabric and the CPU's bus on the other
side of each port do not get faster with this block, so the block's own
share of each port path shrinks. Their uncertainty carries the 20 ps of skew that the
integration notes allow between the two clock ports.

Port delays count from the mean clock arrival at the registers, so the
figures below hold for any insertion delay of the macro's own tree. Inputs
are driven by a BUFx4 of the kit, the cell a neighbouring block would use to
drive a few tens of micrometres, and every output carries 5 fF, about a
receiver's pin and 20 um of top-level wire.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Interface
     - External delay
     - Left inside
     - Note
   * - point stream
     - 350 ps
     - 529 ps (620 ps up to release 2.1)
     - registered at the port, pins near the notch corner
   * - map stream
     - 500 ps
     - 379 ps (470 ps)
     - registered at the port
   * - AXI4-Lite
     - 900 ps
     - 888 ps (1,070 ps)
     - ``axi_clk``; ready outputs come straight from ``axi_clk``
       registers, so no ``clk`` register reaches an AXI output
   * - ``irq``
     - 500 ps
     - 379 ps (470 ps)
     - register output
   * - ``axi_rst_n`` to ``bvalid`` and ``rvalid``
     - 900 ps
     - 464 ps (600 ps)
     - asynchronous, bounded by a maximum delay of 1,364 ps, three
       quarters of the ``axi_clk`` period as 1,500 ps was of 2,000 ps
   * - ``rst_n``, ``axi_rst_n`` to their synchronizers
     -
     - 909 ps (1,000 ps)
     - asynchronous, maximum delay without clock latency, one core
       period

Floorplan
---------

The macro is an L inside a 279.72 x 233.28 um box. The northeast notch,
111.888 x 105.84 um with its inner corner at (167.832, 127.44), holds the
lidar front-end and is blocked on every layer from M1 to M9. Rows that would
enter the notch, or whose top rail comes within 0.11 um of it, end one site
short of its west edge.

The kit's cells draw their M1 rails, wells and implants centred on the row
boundary, so a row that starts on the die edge puts up to 25 nm of them, and
of the rail via stacks up to M5, outside the outline. The rows therefore
stand back one whole row (0.27 um) from the south and north edges, as they
already stand back from the notch, while the core stays equal to the die so
that the tracks, the macro grid and the straps keep their places. The rails,
taps and fill follow the rows. The two rows held 120.8 um2 of sites, about
85 um2 of it outside the memories, which is 0.16% of the L. No row reaches
beyond the west or east edge, and the stream of the layout has no drawn
shape outside the L (Verification, Sign-off).

.. code-block:: text

   233.28 +------------------------------+
          | B2 ch B3        de-skew   PT |
          |                              |  notch (front-end)
          |                              +------------------------+ 127.44
          | PB0 ch PB1   issue  transform  voxel  probe   B0 |    |
          |              jacobian  accum  regs  corridor     | B1 |
        0 +-------------------------------------------------------+
          0        south-edge pins       167.832                279.72

Every macro has its pins on its west edge on M4, and the macros keep R0 or MY
so that those pins stay horizontal. Map banks 0 and 1 sit in the southeast
leg and banks 2 and 3 in the northwest corner, so each leg of the L carries
one bank pair. The inner bank of each pair (bank 0 in R0, bank 3 in MY)
faces the core logic, and the outer bank (bank 1 in R0, bank 2 in MY) faces
the channel. Banks 2 and 3 stand 30 um apart. Since release 3.2 map bank 1
stands at the east edge from the south edge up (y = 0 to 84 um) and map
bank 0 against the notch's south edge (y = 43.2 to 127.2 um), 10 um west of
bank 1, so that the channel between them holds only bank 1's pin escapes and
a corridor of 41 um under bank 0 joins bank 1's slice to the core on every
layer. In release 3.1 both stood on the south edge 30 um apart: 729 of bank
1's 1,061 named cells stood west of bank 0, 257 nets crossed bank 0 on M6,
the only horizontal layer over a memory, and the first global route left 61
gcell edges over their derated capacity in one row across bank 0 (7 after
the repaired route). With the 3.2 places 109 of bank 1's cells stand beyond
bank 0, 96 nets cross it, its highest 5.4 um band is at 76% of its derated
M6 capacity, and no gcell edge is over after either route. Raising bank 0
with the 30 um channel still left bank 1's logic beside bank 0 and edges over
at its west face, and letting the M6 straps over the memories give way in
bands raised the drop at the memory freed over 1.5% or left the overflow
(run record r26, which gives every arrangement tried and its figures).
``flow/band_demand.py`` measures the M6 usage over each memory from the
router's guides after each global route, and the own check ``own_band.py``
fails on any gcell edge or band over its derated capacity. In r03 both banks of a pair faced the
channel, but the two bank slices did not fit in it, so the slice of the inner
bank was placed on the far side of its macro and its 523 pin wires crossed
the macro on M6. That was the cause of 13 of the 18 gcell edges over
capacity at the pin edge of bank 0 in r03. The point buffers face each other
across their channel on the west edge below banks 2 and 3, and the pose table
sits on the north edge against the notch, beside the de-skew logic. Macros
lie on a grid of 0.432 um in x (sites and M5 tracks) and 2.16 um in y (M4
tracks at the macro pins and row boundaries), with a 2 um halo.

Global placement keeps logic out of a 4 um strip along each macro's pin
edge, so that the escapes of its 523 pins find free tracks, and out of a
5 um square at the inner corner of the notch, whose routing cells lose most
of their tracks to the notch blockage. It also keeps logic out of a 2 um
strip along each notch edge over the span of its pins. The notch pins end on
the notch edges, in gcells that the notch blockage takes almost whole, and
in the first layout of release 2.0 the cells beside them left 10 gcell edges
over capacity at the west notch pins (Integration notes, Outline and pins).
The keep-outs are soft, so repair buffers and taps may still stand there.

The signal pins are placed from ``flow/pins.txt``, which
``flow/pin_table.py`` writes from the abstract of release 1.1, because the
chip's top integrates that abstract and a new layout must not move a pin.
The point-stream pins are on the two notch edges, 6 um from its inner
corner, on M4 up the west edge and on M5 along the south edge, each with its
outer end on the edge. Every other signal pin is on M5 on the south edge
between x = 20 and 165 um, west of banks 0 and 1, clear of the M5 strap
columns. The pin stage opens the notch blockage of M4 and M5 round each
notch pin by 0.072 um, the spacing that the kit asks between wide metal and
a minimum-width wire.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of standard cells, taps and macros over the area of
the L, measured on the routed design. It is planned at 53% and held to 52
to 54% by the floorplan check (``flow/checks/floorplan.py --routed``). The
trial outline was a 270 x 225 um box with a 108 x 101.25 um notch, an L of
49,815 um2. The first routed design on it (r02) had 28,566 um2 of cells and
macros and 188 um2 of taps, 57% of that L, so the outline of r03 grew both
sides by 4.4% to a 282.42 x 235.71 um box with a 112.968 x 106.11 um notch,
an L of 54,582 um2.

After the cell changes of the Cell budget and the smaller hold repair of
r08, the routed design covered only 50.9% of that L. Both sides were
therefore scaled by 0.99 and rounded to the 0.27 um row pitch and the 0.054
um site (279.72 and 233.28 um). The notch keeps 40% of the width (111.888
um) and 45% of the height, rounded so that its lower edge falls on the 2.16
um macro grid (105.84 um). The L covers 53,411 um2 and its bounding box
65,253 um2, within the 66,600 um2 of the die-area goal.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Area (um2)
     - r03 scan-mapped
     - r03 routed
     - r08 scan-mapped
     - r08 routed
   * - macros (six 256x256, one 64x256)
     - 18,314
     - 18,314
     - 18,314
     - 18,314
   * - taps
     - 174
     - 174
     - 172
     - 172
   * - standard cells
     - 8,903
     - 10,233
     - 8,574
     - 9,407
   * - utilization over the L
     -
     - 52.6% of 54,582
     -
     - 52.2% of 53,411

Cell budget
~~~~~~~~~~~

The requirements estimate about 52,000 placed standard cells, taps, fill
and decap aside. Trial synthesis (r01) gave 61,979 cells at an issue
interval of 2 and 56,400 at 3, and the interval of 3 was kept as the one
nearer the estimate. In r03 synthesis gave 55,251 cells, detailed placement
58,847 (13% over) and the routed design 69,308. After the two changes below,
r08 synthesizes 53,206 cells, places 56,665 and routes 61,860. The layout of
release 2.0 (r13) places 56,782 functional cells and 693 spare cells and
routes 62,443, spares included. Release 2.1 places and routes the same
cells and puts 60 of the spares to use (Spare cells used), so 56,842 placed
cells serve the function and 633 spares are left.

The planned size of the block is therefore 57,000 placed functional cells, with
the spare cells apart. The
architecture's 42,000 synthesized cells at an interval of 2 assumed fewer
flops (9,000 against 10,475) and less logic around the shared multipliers
than synthesis builds. At the interval of 3, 53,206 cells come out of
synthesis, and placement adds 3,459 for port, slew and scan-enable buffers
and the repair of the placed timing. The estimate of about 52,000 stays the
requirements' figure, and the block is 9% over it (Open items in the
README).

The table counts the standard cells and flops of each unit after synthesis
and after detailed placement, for run r13 at an issue interval of 3. The
spare cells are counted apart from the functional cells, with their 66
flops. ``make cell-budget`` writes it from the two netlists with
``flow/checks/cell_budget.py``. Synthesis leaves most combinational cells
without a name, so each is counted with the unit whose flops, clock gates or
macros it feeds, or with the unit that drives it where it feeds several
units. The buffers that placement adds have a row of their own, and macros,
taps and endcaps are not counted. ``u_deskew`` includes its own transform,
which holds the three multipliers of de-skew. The multipliers are those of
Iteration, and the last row is the architecture plan's estimate at an
interval of 2 beside the budget.

.. generated by flow/checks/cell_budget.py from run r13 at commit a1cb67d

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Unit
     - Multipliers (plan)
     - Synthesized cells
     - Placed cells
     - Flops
   * - ``u_accum``
     - 9
     - 6,908
     - 6,889
     - 1,481
   * - ``u_axi``
     -
     - 238
     - 237
     - 95
   * - ``u_axi_reset_sync``
     -
     - 3
     - 3
     - 2
   * - ``u_core_reset_sync``
     -
     - 4
     - 3
     - 2
   * - ``u_deskew``
     - 3
     - 9,468
     - 9,432
     - 1,466
   * - ``u_inflight``
     -
     - 1,007
     - 999
     - 561
   * - ``u_issue``
     -
     - 1,146
     - 1,143
     - 374
   * - ``u_jacobian``
     - 5
     - 6,339
     - 6,289
     - 403
   * - ``u_map_bank0``
     -
     - 4,098
     - 4,082
     - 1,043
   * - ``u_map_bank1``
     -
     - 4,070
     - 4,043
     - 1,043
   * - ``u_map_bank2``
     -
     - 4,097
     - 4,053
     - 1,043
   * - ``u_map_bank3``
     -
     - 4,060
     - 4,046
     - 1,043
   * - ``u_map_mgr``
     -
     - 534
     - 493
     - 239
   * - ``u_point_buffer0``
     -
     - 12
     - 28
     - 0
   * - ``u_point_buffer1``
     -
     - 11
     - 27
     - 0
   * - ``u_pose_table``
     -
     - 552
     - 551
     - 256
   * - ``u_probe``
     -
     - 2,119
     - 2,111
     - 166
   * - ``u_regs``
     -
     - 2,014
     - 2,010
     - 606
   * - ``u_transform``
     - 5
     - 5,954
     - 5,912
     - 482
   * - ``u_voxel``
     -
     - 519
     - 509
     - 168
   * - smr (top level)
     -
     - 19
     - 4
     - 2
   * - shared between units
     -
     - 34
     - 31
     - 0
   * - timing and slew repair
     -
     - 0
     - 3,886
     - 0
   * - scan
     -
     - 0
     - 1
     - 0
   * - functional
     - 22
     - 53,206
     - 56,782
     - 10,475
   * - spare cells
     -
     - 0
     - 693
     - 66
   * - total
     - 22
     - 53,206
     - 57,475
     - 10,541
   * - plan estimate at interval 2
     - 29
     - 42,000
     - 52,000
     - 9,000

Two RTL changes removed cells that served no function:

- The 27 sums are accumulated in 34 bits and sign-extended to 48 bits. An
  iteration adds at most 1,024 products of at most 2^22 (Jacobian and sums),
  so bits 47:34 only repeated bit 33.
- The last slot of a fill word is written from ``out_point`` itself. Its
  register only copied ``out_point`` for the cycle in which the word is
  written, and points leave the transform at least two cycles apart, so
  ``out_point`` still holds the point in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL
     - Synthesized cells
     - Placed cells
     - Flops
   * - before the changes (commit 28b348b)
     - 55,244
     - 58,847
     - 10,913
   * - 34-bit sums (eb36e2f)
     - 53,290
     - 57,042
     - 10,535
   * - last fill slot from ``out_point`` (a1dc749)
     - 53,206
     - 56,945
     - 10,475

The placed count fell by 1,902 cells (3.2%) and stays 9.5% above the budget.
Synthesis gives the same netlist for the same RTL, but a change in one unit
moves the counts of units that it does not touch by up to about 400 cells,
most of all in ``u_jacobian``. A saving of less than a few hundred cells
therefore cannot be read from the whole netlist. Four smaller changes were
tried and left out:

- no reset on the read response registers of ``u_regs``, which are loaded
  with ``resp_valid`` (``u_regs`` +15, whole netlist +105 synthesized),
- no register for the constant low bit of the x and y keys in ``u_voxel``
  (``u_voxel`` +4 with 4 flops fewer, whole netlist +136),
- the read select of ``u_regs`` decoded from the registered word in place of
  85 one-hot flops (``u_regs`` -106, whole netlist +423, placed +383),
- no reset on the four counters of ``u_issue`` that every start loads
  (``u_issue`` +19).

Neither of the two units whose resets were dropped became smaller, so the
resets of data registers cost little in this synthesis.

Spare cells
~~~~~~~~~~~

A logic fix after release is meant to change the metal layers alone, so the
layout carries spare cells that such a change can wire in. They are added
after global placement, when the logic has found its places and the free
space beside it is known, and before the scan chains are stitched, so that
the spare flops join the chains. There are 33 groups of 21 cells, 693 cells
in all, which is 1.2% of the placed cells, with 88.5 um2 of area and 97 nW
of leakage at TT (Spare cell groups).

.. list-table:: Cells of each group
   :header-rows: 1
   :widths: 18 30 10 42

   * - Kind
     - Cells
     - Count
     - Use
   * - inverter
     - INVx1, INVx3
     - 2, 1
     - a polarity change, the x3 for a longer net
   * - buffer
     - BUFx2, BUFx4
     - 1, 1
     - a signal taken further, or a slow net
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2, 2
     - a term added to an enable or a select
   * - AOI, OAI
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - 1 each
     - an and-or term in one stage
   * - two-input mux
     - AO22x1 with one INVx1
     - 1
     - a select, since the kit has no mux cell
   * - XOR2
     - XOR2x1
     - 1
     - a compare, a parity bit or a controlled inversion
   * - scan flop
     - SDFHx1
     - 2
     - a state bit or a pipeline stage
   * - clock gate
     - ICGx1, OR2x2
     - 1, 1
     - the clock of the group's flops, and its enable
   * - tie cells
     - TIELOx1, TIEHIx1
     - 1, 1
     - the ties of the inputs of the group

The cells are RVT, for low leakage, at drive strengths of x1 to x4. The
groups stand at the
middles of the cells of a 7 by 6 grid over the die, 39.96 by 38.88 um, with
none in the nine grid cells over the notch. A point that falls on a memory,
its 2 um halo or its 4 um pin strip, or within 4 um of the outline, moves to
the nearest free point, so the channels between the memories each take two
groups. The grid is regular, so five groups (``spare_g00``, ``g01``,
``g10``, ``g11`` and ``g62``) stand where placement left no logic, in the
southwest corner and at the east end below the notch. Every standard cell lies within 40 um of a group's centre, which
``flow/spare_table.py`` checks on the routed layout. A spare is thus at most
about 40 um of wire from the logic that a fix touches.

Every gate input is tied low by the group's TIELOx1, and every gate output
is left open. The gates and tie
cells are marked dont_touch, which keeps them from the resizer and from
removal. The flops and the clock gate are left free, because the clock tree
builder stops on a dont_touch sink, and the routed layout shows each of them
at its planned size. The spare flops take their clock from the group's clock
gate, whose test enable is ``scan_en``. Its functional enable is the OR of
the two flops' inverted outputs, and both flops have their D input tied high
by the group's TIEHIx1. Whatever they hold after power-up or a shift, the
first clock edge loads two 1s and closes the gate, which then stays closed,
so the next state of each spare flop is 1 in every state. The spare flops
therefore shift with their chain, hold still in functional operation and add
no functional clock power but that of the gate's clock pin. Two simpler
enables were tried on the routed layout and failed the sign-off. With the
enable tied low, the timers see no clock at the spare flops, so the chain
inputs after them were unconstrained in both modes (44 endpoints,
``constrained``), and the equivalence check left the next state of 44 of
the 66 flops undecided, since a closed gate holds whatever they held. With
the enable from the first flop alone, 26 second flops stayed undecided, for
the same reason. Every flop, spares included, is on one
of the eight chains and is clocked from a clock gate, as the own scan and
gating checks require.
The names give the group by its grid column and row and then the kind, as
in ``spare_g03_nand2x1_1``, ``spare_g03_icg`` and ``spare_g03_tie``.

The spare flops are timed in both modes like any flop behind a clock gate,
and their scan inputs in shift mode (Hold repair in shift mode).

A fix takes its cells from the nearest group. The used inputs are cut from
the tie net and wired, and the outputs are wired to their loads. A spare
flop that is taken into use keeps its place in the chain, and its D input
leaves the tie net. Where both flops of a group are used, the group's clock
gate is rewired to their enable. A single used flop takes the clock of the
logic that it joins, and its group keeps the OR2 enable, which still holds
the other flop's next state at 1.

Release 2.1 change
~~~~~~~~~~~~~~~~~~

Release 2.1 added the correspondence gate (Nearest surfel) and the register
``MATCH_GATE`` as a metal-only change on the routed database of release
2.0, and this section describes that change as commit 45f3c46 builds it.
There the 2.0 RTL, testbench, model and flow stayed as they were, and
``make`` rebuilt the 2.0 database from them. The RTL, model and testbench
changes were patches in ``eco/``, which ``make eco-source`` applied to a
copy in ``build/eco/src``. Synthesis of that copy, with the 2.0 script, was
the netlist that the sign-off's equivalence check proved the 2.1 layout
against (``signoff/smr_eco.toml``).

Release 3.0 is a new base-layer implementation. Both patches are applied
to the sources, the RTL keeps the 2.1 logic as written (the gate on each
bank's found surfel, the gate word decoded apart), and synthesis builds it
with the rest; the 693 spare cells of the 2.0 plan are placed again and none
is used. The patches, the change's stages and its configuration are no
longer in the head of the repository.

The patched RTL is written so that its change fits the spares. The gate word
is decoded apart from the 2.0 words, so the decode registers of 2.0 keep
their logic. Its register and the copy taken at START are 2-bit, each pair
in one spare group behind that group's clock gate, whose enable is rewired
to the register's write enable and to the current pose's enable. The gate
is two gates deep per bank, and the four banks join in an AOI22 pair and a
NAND2 that drive the result register's D input.

``flow/eco_patch.py`` derives and builds the change:

1. It compares the synthesis of the 2.0 RTL with that of the patched RTL,
   register by register, by random simulation of both netlists. The patched
   RTL adds five registers (``match_gate``, ``current_gate`` and
   ``gate_word``), and the next state of ``u_probe.res_found`` and
   ``u_regs.resp_err`` differs. The new ID changes ``resp_rdata[1:0]``
   only where the select of ``ID`` and another select are both 1, which the
   simulation does not reach, and the equivalence proof covers it.
2. It builds the logic of those points from spare gates, on nets of the
   routed 2.0 netlist that it finds by their function. Each gate takes the
   free spare of its kind nearest to the cells that it joins, the gate's own
   logic first. The read data of bits 0 and 1 takes a NAND2 in place of the
   inverter that ends each bit's read multiplexer, and the select of ``ID``
   leaves the bit 0 multiplexer for its group's TIEHI.
3. It simulates the patched netlist against the patched synthesis, register
   by register (10,480 registers), and stops on any difference.
4. It writes the connections for the layout stage and the table of the
   spares used, ``eco/spares_used.csv`` (Spare cells used).

The layout stage ``flow/8_1_match_gate.tcl`` applies the connections to the
routed 2.0 database, checks that no cell was added, removed, moved or
resized, and takes the wires off every net whose pins changed (126 nets).
``flow/8_2_match_gate_route.tcl`` then reads that layout into a scratch
database, turns every other signal net's wiring into fixed special wiring,
and routes the 126 nets there, so that the router moves no other wire. The
router gets up to three rounds, each going on from the wires of the one
before, and the stage stops with an error if any violation is left after
the third, so that no routing fault reaches the stream. ``make
check-match-gate-route-bad`` shows the stop: with the passed-over AO22 put
back in, its B1 and B2 on ``eco_current_gate0_n`` and ``_009738_``, three
end-of-line faults on M2 stay through all three rounds.
``flow/def_splice.py`` takes their new wiring into the patched DEF, and
``flow/8_3_match_gate_final.tcl`` reads it back, writes the netlist and the
parasitics, and reports timing. The sign-off's ``frozen`` check holds the
2.1 layout to the 2.0 routed DEF (ports, placement, base layers, clock tree,
pins, pin order, outline, and M8, M9, V7 and V8).

The gate word's decode register is the only used flop of its group. It
takes the decode registers' clock, the one change of the clock tree that
``frozen`` lists under ``except``. That clock reaches it later than the flop
before it on its scan chain, so three spare buffers stand ahead of its scan
input for hold in shift mode. Its output drives its five loads through a
spare BUFx4, since the x1 flop alone gave them a 0.42 ns slew against the
0.32 ns limit. The first routes of the change showed the other timing
limits of the spares: x1 gates spread over seven groups gave the gate's path
-481 ps, and the 2.0 decode path into ``refused`` and ``write_allowed``
-185 ps and -77 ps. The patched RTL therefore decodes the gate word apart,
and the gate was cut to four gate levels from the distance registers. One AO22 was passed
over, since with the wiring around it held the router left three
end-of-line faults between its B1 and B2 pins. The gate of four levels
asks for no AO22, so the derivation now needs none, and the AO22 stays on
the script's list of spares to pass over.

Spare cells used
~~~~~~~~~~~~~~~~

.. list-table:: Spares that release 2.1 uses, by kind
   :header-rows: 1
   :widths: 30 12 12

   * - Cell
     - Used
     - Left
   * - NAND2x1
     - 15
     - 51
   * - NOR2x1
     - 8
     - 58
   * - INVx1, INVx3
     - 6, 3
     - 60, 30
   * - BUFx2, BUFx4
     - 2, 3
     - 31, 30
   * - AOI21x1, AOI22x1
     - 4, 2
     - 29, 31
   * - OAI21x1, OAI22x1
     - 6, 4
     - 27, 29
   * - AO22x1, XOR2x1
     - 0, 0
     - 33, 33
   * - SDFHx1
     - 5
     - 61
   * - ICGx1 (enable rewired)
     - 2
     - 31
   * - OR2x2, TIELOx1, TIEHIx1
     - 0
     - 33 each
   * - all
     - 60
     - 633

In release 2.1 every used spare, with its function and nets, was listed in
``eco/spares_used.csv``, which ``flow/eco_patch.py`` wrote. The spare check
(``flow/spare_table.py --used``) checked every unused spare as before and each
used one against that table, and ``make check-spares-used-bad`` showed that it
rejected a used spare that the table left out. The used spares came from
the ten groups around the probe unit and the register block (``spare_g20``
to ``g22``, ``g30`` to ``g32``, ``g40`` to ``g42`` and ``g33``), and
``runs/r15_spares.png`` marks them. In release 3.0 no spare is used, and the
spare check runs without a table of used spares.

Cells added after detailed placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make repair-classes`` (``flow/repair_classes.py``) compares the placed and
the routed netlist by instance name and classes each added cell. A hold
buffer is classed by the pins that its chain drives and by the clocks of the
registers at both ends. Repair also rebuilds some logic, and the cells that
it removes are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - r03 cells
     - r03 um2
     - r08 cells
     - r08 um2
   * - clock tree
     - 1,112
     - 173.0
     - 1,162
     - 178.9
   * - hold at SRAM inputs
     - 493
     - 39.8
     - 100
     - 5.8
   * - hold on scan data paths
     - 4,409
     - 363.5
     - 919
     - 59.6
   * - hold between clk and axi_clk
     - 101
     - 8.3
     - 16
     - 1.1
   * - hold from input ports
     - 415
     - 40.1
     - 166
     - 15.3
   * - hold between registers
     - 1,792
     - 148.6
     - 74
     - 4.7
   * - setup
     - 4,822
     - 463.4
     - 4,666
     - 411.2
   * - slew and capacitance
     - 13
     - 1.0
     - 8
     - 0.7
   * - ports
     - 295
     - 22.7
     - 307
     - 22.9
   * - added
     - 13,452
     - 1,260.5
     - 7,418
     - 700.2
   * - removed by repair
     - 2,991
     - 279.8
     - 2,223
     - 194.7
   * - routed over placed
     - +17.8%
     -
     - +9.2%
     -

Most hold buffers of r03 were not needed by any limit. Hold repair at a
margin of zero or more also pads every endpoint that meets hold by a small
amount, against coupling that no limit asks for, and the scan chains, whose
hops from one flop's output to the next flop's scan input are short, had
thousands of such endpoints. Repair now runs just under zero, so it mends
misses alone, and takes the kit's delay cells (HB1xp67 to HB4xp67), which
give more delay per cell than a buffer. The eco round keeps hold in hand on
extracted wires as extra hold uncertainty rather than as a margin (3 ps up to
release 2.1, 1 ps from release 3.0, Hold repair in shift mode). The SRAM input class shrank with
the SRAM clocks (Clock trees). The setup class is sizing of rebuilt logic
and rebuffering, and it stays the largest because the repair aimed 30 ps
above zero before routing (15 ps from release 3.0, Release notes) and aims
15 ps in the eco round. The
hold buffers left on scan data paths sit at hops between flops of different
gated branches, which stitching by location does not avoid.

Standard-cell area grew 9.7% from the scan-mapped netlist to the routed
design in r08 (14.9% in r03).

Hold repair in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired at FF in both modes. The functional constraints hold
``scan_en`` at 0, and the shift constraints hold it at 1. Under the second,
the layout tool's timer passes no clock edge through a clock gate whose test
enable is 1, so it would leave every register behind a gate untimed, which
is almost every register. The shift-mode repair therefore reads the shift
constraints with ``scan_en`` left free, which opens every gate and times
both data pins of each scan flop. The committed shift constraints keep their
case analysis, and the sign-off times shift mode with them.

.. list-table:: Hold repair of each mode, run r13
   :header-rows: 1
   :widths: 30 12 30 14 14

   * - Stage
     - Mode
     - Margin
     - Misses found
     - Cells added
   * - clock tree (``4_1_cts``)
     - func
     - -0.01 ps
     - 627
     - 1,377
   * - after the tree (``4_2_shift_hold``)
     - shift
     - -0.01 ps
     - 0
     - 0
   * - global route (``5_1_global_route``)
     - func
     - -0.01 ps
     - 12
     - 334
   * - eco round (``7_0_shift_eco``)
     - shift
     - -0.01 ps, 11 ps uncertainty
     - 7
     - 7
   * - eco round (``7_eco``)
     - func
     - -0.01 ps, 11 ps uncertainty
     - 0
     - 0

The margins are the same in both modes, for the same reasons. Repair just
under zero mends misses alone. Up to release 2.1 the eco rounds kept 3 ps in
hand, as hold uncertainty of 11 ps in place of the constraints' 8 ps, for the
gap between the flow's extraction and the sign-off's. From release 3.0 each
eco round reads the layout extracted as the sign-off extracts it
(``flow/7_extract.tcl``, in the open timer, before each round) and keeps
1 ps in hand (9 ps of uncertainty) for the wires of the nets that the round
changes, which it estimates until the extraction after it. ``make
mode-hold`` then reads the delivered layout with that extraction and the
constraints as written, and gives the sign-off's worst hold in both modes
and at the scan inputs (run r20, Release notes, Release 3.0). The shift round runs
before the functional one, so that the functional round can take back any
setup that the shift round's cells cost. Each round reads its own
constraints in a session of its own, because the layout tool does not time
a second mode read into a running session as it times a fresh one.

The functional round can still take hold from a shift path: in release 3.0
it changed a cell on the path from ``scan_in[4]``, and shift ended at
+0.262 ps. From release 3.1 the layout after the functional round is
extracted and each mode is timed afresh in a session of its own, as ``make
mode-hold`` times it (``flow/hold_rounds.py``). Where a mode is under 1 ps,
shift first, a hold round in that mode alone follows
(``flow/7_1_hold_round.tcl``, keeping the goal in hand on top of the 9 ps of
uncertainty of the other rounds), the layout is extracted again and both
modes are timed afresh, until both reach 1 ps. The stage stops with an
error after four rounds, or after a round that changes no hold slack.
``reports/hold_rounds.rpt`` lists the rounds. In run r23 both modes met the
goal after the functional round (+4.073 ps), so no round ran. With a goal of
5 ps on a trial layout (run r23f) one shift round took both modes from
+4.277 to +6.481 ps.

In the layout tool's timer the functional repair leaves the scan inputs of
the flops untimed, since ``scan_en`` at 0 selects the data input. In run r13
the shift repair after the tree found no miss, and the shift eco round found
7, the worst at -2.5 ps in the flow's extraction, each mended by one delay
cell. In an earlier layout of this release, whose spare flops had no clock
in functional mode, the shift repair after the tree found 15 misses, most at
the scan inputs of spare flops, the worst at ``spare_g03_sdfhx1_1/SI``
(-21.1 ps). The sign-off gives +4.1 ps of hold at FF in functional mode
and +3.9 ps in shift, at ``scan_in[5]`` (r13), where release 1.1 had
+4.4 ps and +0.5 ps at ``scan_in[3]``.
``make mode-hold`` reports each scan input's hold in shift with the flow's
extraction: the worst is +10.6 ps at ``scan_in[5]``, where release 1.1 had
+3.9 ps at ``scan_in[3]`` in the same report. The report reads the scan
inputs about 7 ps better than the sign-off, so it ranks them and does not
replace the sign-off's figure.

Clock trees
-----------

``clk`` and ``axi_clk`` each get a tree of LVT buffers (BUFx4 to BUFx12, a
BUFx12 at the root) with a skew target of 20 ps, and the clock wires are
estimated on M5. The two trees are balanced to each other, because paths
between the clocks are timed as synchronous with the ports taken as
aligned. Each unit's coarse clock gate is moved to the centre of the flops
that it clocks before the tree is built, so its branch grows from there.

The tree builder puts SRAMs on a tree of their own, clocked well ahead of
the flops, and from release 3.1 it would do the same with the SRAMs' clock
gates. Each SRAM's gate therefore has its clock pin taken off before the
trees are built, and is then hung on the ungated ``clk`` tree, fed from the
tree net whose arrival comes nearest to the SRAM's target less the delays of
the gate and of the buffer after it. The gate and a BUFx6f stand beside the
SRAM's clock pin, and the buffer drives the pin, since the smallest gate
alone gives about 200 ps of slew into the pin's 25 fF. Up to release 3.0 a
buffer alone stood there. The search looks for the SRAM's feed among the
nets below the gate's clock net, not below the SRAM's own clock net, which
is now the gate's output.

The target follows from each SRAM's own paths. Every ps by which an SRAM's
clock comes ahead of the flops that launch its inputs takes a ps from the
setup of its write side (flop to SRAM input) and adds one to the hold of
its inputs and to the setup of its read side (SRAM output to flop, the bank
loop among them). The SRAM is first hung at the mean slow-corner arrival of
its launching registers, and its three slacks are read. The lead is half
the gap between write and read setup slack, raised where the input hold at
the fast corner falls short of 10 ps (scaled to the slow corner by the
ratio of the mean tree arrivals) as far as the write side keeps 20 ps, and
held to 80 ps. The SRAM is then hung again at that lead. Each hanging takes
up to four rounds, each correcting its aim by what the last one missed, and
stops at a round within half a buffer delay (11 ps) of the target; the SRAM
ends on the net whose measured arrival came nearest, since a correction can
overshoot onto a net a whole tree step away. The arrivals are those of the slow corner,
midway between early and late, as the port budgets take them. The stage
stops with an error where an SRAM misses its target by more than one step
of the tree (the mean delay from one tree level's output to the next at the
feeding buffers, 51.3 ps in run r23).

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 11 11 11 11

   * - SRAM (r23, tree stage)
     - Write setup (ps)
     - Read setup (ps)
     - Input hold (ps)
     - Lead (ps)
     - Missed by (ps)
     - Gate to pin (ps)
   * - map bank 0
     - 17.2
     - -26.1
     - 21.0
     - 21.6
     - -3.0
     - 74.5
   * - map bank 1
     - 25.8
     - -61.0
     - 17.1
     - 43.4
     - +16.9
     - 70.3
   * - map bank 2
     - 91.4
     - -83.3
     - 15.9
     - 80.0
     - -17.6
     - 82.0
   * - map bank 3
     - 13.2
     - -61.7
     - 26.3
     - 37.5
     - -15.5
     - 77.1
   * - point buffer 0
     - 179.7
     - 437.3
     - 9.6
     - 0.8
     - -10.3
     - 76.3
   * - point buffer 1
     - 181.6
     - 441.3
     - 8.2
     - 3.1
     - -10.1
     - 75.2
   * - pose table
     - 227.9
     - -30.4
     - -64.7
     - 80.0
     - +30.3
     - 77.1

The slacks are those before timing repair, at the SRAM's launch mean. The
map banks need the lead for their read side, and the point buffers and the
pose table for the hold of their inputs. The column "Missed by" is the
SRAM's arrival less its target at the end of the tree stage: the nets of the
tree near each SRAM offer arrivals in steps of 20 to 50 ps, which bounds how
closely a target is met. The last column is the delay from the gate's clock
pin to the SRAM's, through the gate, its buffer and their wires, which the
first choice of a feed takes as 75 ps. In r03 the target was 80 ps ahead of the mean flop
for every SRAM, but it was compared with an arrival averaged over the slow
and fast corners, so the SRAMs came out near the mean flop on the routed
layout. With the lead from each SRAM's paths, the hold buffers at SRAM
inputs fell from 493 to 100, and the bank loop has +63.7 ps after the eco
round (r08, ``make path-classes``).

``flow/checks/clock_tree.py`` (``make clocks``) reads the arrivals of every
register, SRAM and clock-gate clock pin on the routed layout. Insertion is
the mean arrival midway between early and late, and skew is the spread of
the late arrivals.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 18 16

   * - Clock (r08)
     - Corner
     - Group
     - Pins
     - Insertion (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - flops
     - 10,378
     - 366.7
     - 51.3
   * - ``clk``
     - SS
     - SRAMs
     - 7
     - 293.8
     - 89.5
   * - ``clk``
     - SS
     - clock gates
     - 145
     - 275.1
     - 203.3
   * - ``axi_clk``
     - SS
     - flops
     - 97
     - 380.6
     - 3.4
   * - ``axi_clk``
     - SS
     - clock gates
     - 2
     - 269.3
     - 61.0
   * - ``clk``
     - FF
     - flops
     - 10,378
     - 212.6
     - 24.8
   * - ``clk``
     - FF
     - SRAMs
     - 7
     - 171.5
     - 53.1
   * - ``clk``
     - FF
     - clock gates
     - 145
     - 162.3
     - 108.5
   * - ``axi_clk``
     - FF
     - flops
     - 97
     - 219.2
     - 3.4
   * - ``axi_clk``
     - FF
     - clock gates
     - 2
     - 155.9
     - 35.1

The SRAMs arrive 27 to 111 ps ahead of the mean flop at SS and 15 to 65 ps
at FF, each by its own lead. The clock gates lie at several depths of the
tree, each a level or two above its flops, so their spread is the depth of
the tree and not a skew between timed endpoints. The mean insertion delays
of ``clk`` and ``axi_clk`` flops differ by 13.9 ps at SS and 6.6 ps at FF,
and the ``axi_clk`` latch is the scan lockup.

Power grid and IR drop
----------------------

The grid has M1 and M2 followpins, M5 straps (0.12 um at a 5.4 um pitch) and
M6 straps (0.288 um at 5.4 um) over the core and over every macro, M7 straps
(0.544 um at 10.8 um), and M8 and M9 straps of 1.6 um that are the macro's
``VDD`` and ``VSS`` pins. The M8 pairs run at a 25 um pitch from y = 4 um.
The M9 pairs run at a 24.9 um pitch from x = 1.3 um, so that twelve pairs
span the whole width and a bump column at either edge finds a strap of its
rail. The grid builder runs the M9 straps 9 nm beyond the south and north
edges, and the grid stage cuts the M6 to M9 straps and the supply pins back
to the die edge. The M5 straps end on the pads of the rail via stacks of the
outermost rows, 0.369 um inside the south edge and 0.423 um inside the north
edge. No signal uses M8 or M9.

The IR check feeds the grid as the chip's bumps would, not over whole
straps. Each rail has bumps on a 50 um grid centred on the block, and the
two rails' grids are offset by 25 um in both directions. Each bump is taken
as a 16 um pad, and the M9 strap of its rail under the pad gets three feed
points, at the pad's centre and 8 um either side. The points are written
from the routed layout by ``flow/feed_points.py``. With 6 mW for each
256x256 macro, 2 mW for the pose table and the standard cells' own power,
the worst static drop in r09 is 1.88% on ``VDD`` and 1.93% on ``VSS``, both
at map bank 1, within the 3% of each rail. In r08 the M9 pairs ran at 25 um
from x = 4 um and ended 22 um short of the east edge, where the VSS bump
column found no strap, and ``VSS`` dropped 2.94%. The bump pitch and pad
size are assumptions of this block, and the chip's own grid adds its drop on
top (Integration notes, section Supply).

Over a memory M6 is the only horizontal signal layer, and its straps take
about one gcell row in each 5.4 um. The grid stage can let the M6 straps
over a memory and its halo give way in named bands (``m6_strap_free_bands``
in ``flow/settings.tcl``), the memory keeping its supply through its M5
straps to the M6 straps beyond the band. Release 3.2 names no band: with
whole memories freed the drop reached 29.5% at map bank 3, fed through
170 um of M5, and with bank 0's lowest 21.6 um freed it reached 1.55% on
VSS at bank 0, which against the notch has no bump above it (run record
r26). With bank 0 against the notch and every strap in place the worst drop
is 1.45% on VDD at bank 0 and 1.44% on VSS (run r27), against 1.38% and
1.21% in release 3.1, within the 1.5% that the release holds.

Scan
----

Flops are mapped to DFFHQNx1 by synthesis and swapped to SDFHx1 after the
floorplan. After global placement they are stitched into eight chains along
a serpentine of horizontal bands 10.8 um high, the ``axi_clk`` flops first,
so the chains are balanced to within one flop (1,364 or 1,365 flops in r03,
and 1,317 or 1,318 in r13 with the 66 spare flops).
The one chain that passes from ``axi_clk`` to ``clk`` flops has a DLLx1
lockup latch at the change. No chain ends on a synchronizer's first stage.
SDFHx1 has only an inverted output, so the chains invert from flop to flop.
``scan_en`` reaches the chains through a buffer tree of its own, and every
clock gate takes it on its test enable.
