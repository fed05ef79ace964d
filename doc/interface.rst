Interface
=========

The ``smr`` macro has two point-rate streams, an AXI4-Lite register port and
one interrupt. Everything in this chapter can be observed at those ports, and
a testbench can be written from it without reading the RTL. Number formats
and the arithmetic of an iteration are defined in the plan (Design
specification, Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (0.909 ns; 1.0 GHz up to release 2.1)
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 550 MHz (500 MHz up to release 2.1), ``clk``
       divided by two outside the macro,
       rising edges on rising edges of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``pt_valid``
     - in
     - 1
     - ``clk``
     - point stream valid
   * - ``pt_data``
     - in
     - 64
     - ``clk``
     - point word
   * - ``pt_ready``
     - out
     - 1
     - ``clk``
     - point stream ready
   * - ``map_valid``
     - in
     - 1
     - ``clk``
     - map stream valid
   * - ``map_data``
     - in
     - 128
     - ``clk``
     - map command
   * - ``map_ready``
     - out
     - 1
     - ``clk``
     - map stream ready
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave: ``awaddr[15:0]``, ``awvalid``, ``awready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[15:0]``,
       ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``,
       ``rvalid``, ``rready``
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - scan chain outputs

Both streams follow the usual valid/ready rule. A word is transferred at a
rising edge of ``clk`` at which valid and ready are both 1. Valid must not
wait for ready, and data must hold while valid is 1 and ready is 0. Ready may
fall without a transfer.

Point stream
------------

Each 64-bit word on ``pt_data`` is a point or a marker.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``marker``
     - 0 for a point, 1 for a marker
   * - 19:0
     - ``x``
     - point: signed x in 1/1024 m, in the sensor frame at its sample time
   * - 39:20
     - ``y``
     - point: signed y
   * - 59:40
     - ``z``
     - point: signed z
   * - 62:60
     - 
     - point: ignored
   * - 9:0
     - ``substep``
     - marker: absolute sub-step index (0 to 1023) of the points that follow
   * - 62
     - ``sweep_end``
     - marker: the sweep ends here; ``substep`` is then ignored
   * - 61:10
     - 
     - marker: ignored

Points arrive in time order. A sweep starts with sub-step 0, and each marker
sets the sub-step of the points after it. A marker whose index is lower than
the current one is still applied, and sets ``MARKER_ORDER``. An equal index
and the sweep-end marker never set it. The sub-step
index selects pose table entry ``substep[9:4]`` and fraction
``substep[3:0]``, as the plan gives.

The de-skewed points of a sweep are written to the fill buffer in arrival
order. A buffer holds 1,024 points. Points beyond the 1,024th are accepted,
discarded and counted in ``DISCARDED_POINTS``, and set ``POINT_OVERFLOW``.
They are not de-skewed, so they never set ``SATURATED``, and they never stall
the stream.

The sweep-end marker is taken after every earlier point of its sweep has been
de-skewed. It then clears ``TABLE_VALID`` (interrupt ``TABLE_RELEASED``) and
ends the fill. The filled buffer changes roles with the iteration buffer as
soon as the iteration buffer is free (``BUFFER_HELD`` is 0). The swap sets
``BUFFER_HELD`` and ``SWEEP_POINTS`` and raises ``SWEEP_READY``. If the
iteration buffer is still held, ``SWAP_PENDING`` is set and the swap waits for
``RELEASE``.

``pt_ready`` is 1 only while all of these hold: the core is out of reset,
``TABLE_VALID`` is 1, no swap is pending and the de-skew unit has room. Every
iteration of a sweep therefore reads the same points, and no point is moved
with a pose table that the CPU is rewriting. Between two markers the stream
takes one point every three cycles in the delivered macro (every two at
``ISSUE_INTERVAL`` 2), never two on consecutive edges. A marker holds ``pt_ready`` low for
a few cycles while the pose pair is fetched. The testbench must not depend on
that number.

Map stream
----------

Each 128-bit word on ``map_data`` is one command.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``cx``
     - signed centroid x in 1/1024 m, map frame
   * - 39:20
     - ``cy``
     - signed centroid y
   * - 59:40
     - ``cz``
     - signed centroid z
   * - 75:60
     - ``nx``
     - normal x, Q1.15
   * - 91:76
     - ``ny``
     - normal y, Q1.15
   * - 107:92
     - ``nz``
     - normal z, Q1.15
   * - 126:108
     - 
     - ignored
   * - 127
     - ``delete``
     - 0 inserts the surfel, 1 deletes the surfel of this voxel

The voxel key of a command is the voxel of its centroid. An insert of a key
already in the map replaces that surfel's centroid and normal in place. An
insert of a new key is placed in its home row, or in the next row if the home
row is full, which raises the home row's spill count. An insert that finds
both rows full is dropped, counted in ``DROPPED_INSERTS`` and sets
``INSERT_DROPPED``. A delete clears the surfel of its key wherever it lives
and lowers the home row's spill count if it lived in the next row. A delete
of a key that is not in the map changes nothing and sets ``DELETE_MISSED``.
The normal of a delete is ignored. Commands take effect in stream order.

``map_ready`` is 1 only while the core is out of reset, the map clear after
reset has finished, and no iteration is running or waiting to start. Every
command taken while ``map_ready`` is 1 completes before the iteration reads
the map. Commands never change the map during an iteration.

Register port
-------------

The registers are 32 bits wide at 16-bit byte addresses. The slave handles one
transaction at a time. When a write address and write data are both valid it
takes them together, and a write is taken before a read offered in the same
cycle. ``awready`` and ``wready`` rise together for one cycle, and so do
``arready`` alone for a read. A transfer takes place only at a rising edge
of ``axi_clk`` at which its valids and readies are all 1. The response follows within 12 cycles of
``axi_clk``. A write acts at the second rising edge of ``clk`` after its
handshake, and a ``CTRL`` command, a staging word and ``POSE_WRITE`` take
effect one edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Case
     - Response
     - Effect
   * - mapped register, ``wstrb`` 1111
     - OKAY
     - written or read as the table below says
   * - mapped register, any other ``wstrb``
     - SLVERR
     - nothing written
   * - write to a read-only register, ``wstrb`` 1111
     - OKAY
     - nothing written
   * - unmapped or unaligned address
     - SLVERR
     - nothing written, read data 0
   * - transaction open when the core enters reset
     - SLVERR
     - see Resets

Registers
---------

Every register resets to 0 except ``ID``. Fields not listed read as 0 and
ignore writes. W1C bits are cleared by writing
1. Values written to the ``NEXT_*`` registers read back in the field's low
bits, with 0 above.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534D_5202
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``START``, bit 1 ``RELEASE``, bit 2 ``TABLE_VALID``, each acting
       when written as 1. With ``START`` and ``RELEASE`` both 1, an accepted
       ``START`` refuses the ``RELEASE`` (``COMMAND_REJECTED``), and
       ``TABLE_VALID`` acts on its own. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``ITER_BUSY``, bit 1 ``MAP_CLEARING``, bit 2 ``TABLE_VALID``,
       bit 3 ``BUFFER_HELD``, bit 4 ``SWAP_PENDING``, bit 5 ``MAP_BUSY``,
       bit 6 ``START_PENDING``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``ITER_DONE``, bit 1 ``SWEEP_READY``, bit 2 ``TABLE_RELEASED``,
       bit 3 ``ERROR``, bit 4 ``MAP_READY``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - bits 4:0, one for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``ERROR``
     - W1C
     - bit 0 ``SATURATED``, bit 1 ``COMMAND_REJECTED``, bit 2
       ``POSE_WRITE_REJECTED``, bit 3 ``MARKER_ORDER``, bit 4
       ``POINT_OVERFLOW``, bit 5 ``INSERT_DROPPED``, bit 6 ``DELETE_MISSED``
   * - 0x018
     - ``DROPPED_INSERTS``
     - RW
     - bits 15:0, dropped inserts since reset, saturating; any write clears it
   * - 0x01C
     - ``DISCARDED_POINTS``
     - RW
     - bits 15:0, discarded points since reset, saturating; any write clears
       it
   * - 0x020
     - ``SWEEP_POINTS``
     - RO
     - bits 10:0, points in the iteration buffer, kept after ``RELEASE``
       until the next swap
   * - 0x024
     - ``FILL_POINTS``
     - RO
     - bits 10:0, points stored in the fill buffer so far; from a sweep end
       until the swap it holds that sweep's count, and the swap clears it
   * - 0x028
     - ``ITER_CYCLES``
     - RO
     - bits 15:0, ``clk`` cycles of the last iteration, from the edge at which
       it started to the edge at which ``ITER_DONE`` was set
   * - 0x02C
     - ``MATCH_GATE``
     - RW
     - bits 1:0 ``GATE``, the distance bound on the nearest surfel for the
       next iteration (Matching)
   * - 0x040 to 0x05C
     - ``POSE_DATA0`` to ``POSE_DATA7``
     - RW
     - staging word k holds bits 32k+31:32k of a pose table entry
   * - 0x060
     - ``POSE_WRITE``
     - WO
     - bits 5:0 entry index; copies the staging words into that entry.
       Reads return 0.
   * - 0x080 to 0x0A0
     - ``NEXT_R0`` to ``NEXT_R8``
     - RW
     - bits 15:0, rotation terms R00, R01, R02, R10, R11, R12, R20, R21, R22
       of the next pose, Q1.15
   * - 0x0A4 to 0x0AC
     - ``NEXT_T0`` to ``NEXT_T2``
     - RW
     - bits 19:0, translation x, y, z of the next pose, 1/1024 m
   * - 0x100 + 8k
     - ``SUM_LO``\ k, k = 0 to 26
     - RO
     - bits 31:0 of sum k
   * - 0x104 + 8k
     - ``SUM_HI``\ k
     - RO
     - bits 47:32 of sum k, sign-extended to 32 bits
   * - 0x1D8
     - ``MATCHED``
     - RO
     - bits 10:0, matched points of the iteration

Sums 0 to 20 are the Hessian terms H00, H01, H02, H03, H04, H05, H11, H12,
H13, H14, H15, H22, H23, H24, H25, H33, H34, H35, H44, H45, H55, and sums 21
to 26 the gradient terms G0 to G5.

A pose table entry has the same layout as the staging words: R00 to R22 in
bits 16j+15:16j for j = 0 to 8, then tx, ty and tz in bits 163:144, 183:164
and 203:184. Bits 255:204 are ignored.

Offset 0x02C answered SLVERR up to release 2.0 and is mapped from release
2.1, so software reads ``ID`` to tell whether ``MATCH_GATE`` exists.

Control
-------

``TABLE_VALID`` written as 1 sets the status bit of that name. It says that
the CPU has written every entry of the pose table for the next sweep.
``POSE_WRITE`` while ``TABLE_VALID`` is 1 is refused and sets
``POSE_WRITE_REJECTED``. The staging words can be written at any time.

``START`` is accepted when the map clear after reset has finished, no
iteration is running or waiting, and ``BUFFER_HELD`` is 1. Otherwise it is
refused and sets ``COMMAND_REJECTED``. An accepted ``START`` copies
``NEXT_R*`` and ``NEXT_T*`` into the current pose and ``GATE`` into the
current gate, clears the 27 sums and ``MATCHED``, and sets
``START_PENDING``. The iteration begins once a map command in progress has
completed (``ITER_BUSY``), reads the ``SWEEP_POINTS`` points of the
iteration buffer in order, and ends by setting ``ITER_DONE``. Writes to
``NEXT_*`` and ``MATCH_GATE`` during an iteration take effect at the next
``START``, so every point of one iteration meets the same gate. An
iteration over 0 points ends at once.

``RELEASE`` frees the iteration buffer (``BUFFER_HELD`` to 0), which lets a
pending swap go ahead. It is refused during an iteration or while ``START`` is
pending, and sets ``COMMAND_REJECTED``.

The sums and ``MATCHED`` are final from ``ITER_DONE`` until the next accepted
``START``. Read during an iteration they give the partial value at that
moment, and the two halves of one sum can then come from different points.

``ERROR`` bits are sticky. Every error event sets ``IRQ_STATUS.ERROR``, also
when its ``ERROR`` bit is already set.
``irq`` is the registered OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit by bit,
so it follows a change of either one cycle of ``clk`` later.

Matching
--------

A point is matched when its nearest surfel is taken. The current gate
decides which nearest surfels are taken, from the L1 distance by which the
nearest surfel was chosen (Design specification, Nearest surfel).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - ``GATE``
     - Nearest surfel taken
   * - 0
     - always (reset value)
   * - 1
     - if its distance is below 512 (0.5 m)
   * - 2
     - if its distance is below 256 (0.25 m)
   * - 3
     - if its distance is below 128 (0.125 m)

A surfel at exactly the bound is not taken. A point whose nearest surfel is
not taken is unmatched, like a point with no surfel in its eight voxels. It
adds nothing to the sums and is not counted in ``MATCHED``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - CPU ``POSE_WRITE`` and de-skew read of the pose table
     - cannot meet: writes are refused while ``TABLE_VALID`` is 1, and
       points and markers are taken only while it is 1
   * - sweep-end marker and the CPU still iterating on the previous sweep
     - the marker is taken; the swap and the next sweep's points wait for
       ``RELEASE``
   * - map command and ``START``
     - every command taken while ``map_ready`` is 1 completes first; later
       commands wait for ``ITER_DONE``
   * - ``START`` during an iteration, while pending, before the map clear
       has finished, or with no buffer held
     - refused, ``COMMAND_REJECTED``
   * - ``NEXT_*`` or ``MATCH_GATE`` write during an iteration
     - takes effect at the next ``START``
   * - result read during an iteration
     - partial value, order free
   * - ``RELEASE`` during an iteration
     - refused, ``COMMAND_REJECTED``
   * - more than 1,024 points in a sweep
     - the rest are accepted, discarded and counted
   * - marker with a lower index than the last
     - applied, ``MARKER_ORDER``
   * - write and read offered in the same ``axi_clk`` cycle
     - the write is taken first
   * - register write and a status event in the same ``clk`` cycle on one
       W1C bit
     - the event wins and the bit stays set
   * - write to ``DROPPED_INSERTS`` or ``DISCARDED_POINTS`` and an event of
       that counter in the same ``clk`` cycle
     - the count is 1
   * - sweep-end marker and a CPU command (``START``, ``RELEASE``,
       ``TABLE_VALID``, ``POSE_WRITE``) that acts before ``TABLE_RELEASED``
       is raised
     - order free: the command may act before or after the marker clears
       ``TABLE_VALID`` and swaps the buffers

Resets
------

Each reset port is synchronized in its own clock domain by two flops. For
``rst_n``, E2 is the second rising edge of ``clk`` after the port falls, and
X2 the second after it rises. For ``axi_rst_n``, A2 and AX2 are the same
edges of ``axi_clk``.

Core reset alone, entry:

- ``pt_ready`` and ``map_ready`` are 0 from E2.
- ``awready``, ``wready`` and ``arready`` are 0 from the first ``axi_clk``
  edge after E2.
- The core logic is in reset from the ``clk`` edge after that ``axi_clk``
  edge, and stays in reset while ``rst_n`` is low. Registers return to their
  reset values, the pose table and both point buffers are emptied (their
  contents are lost), and ``irq`` is 0.
- A register transaction that was accepted and has no response yet ends
  with SLVERR. A transaction whose response was already given is not
  affected.

Core reset alone, exit:

- The core logic leaves reset at X2 + 1. Register transactions are accepted
  again from the first ``axi_clk`` edge after X2 + 1.
- The map manager then clears all four banks in 256 cycles (``MAP_CLEARING``),
  sets ``IRQ_STATUS.MAP_READY`` and raises ``map_ready``.
- ``pt_ready`` stays 0 until the CPU sets ``TABLE_VALID``.

Register-port reset alone:

- ``bvalid`` and ``rvalid`` are 0 whenever ``axi_rst_n`` is 0 at the port.
- The slave is in reset from A2, and its ready outputs are 0 from A2 until
  AX2.
- A transaction accepted before A2 gets no response. A write among them
  may or may not have taken effect. A write or read whose valids fall before
  its handshake, as a master entering reset drops them, is not taken,
  whatever the address and data lines then carry. Its response from the core is discarded
  before a new transaction is accepted.
- The core, both streams, the map and ``irq`` carry on unchanged.

Both resets together act as each alone. After power-up both must be
asserted, and every reset pulse of either port lasts at least four
``axi_clk`` cycles. After power-up the ready outputs are undefined until E2
(A2 for ``awready``, ``wready`` and ``arready``), since their flops have a
synchronous reset, and no source may offer a transfer before that edge.

Scan
----

In functional operation ``scan_en`` is 0 and ``scan_in`` is ignored. With
``scan_en`` at 1 and both clock ports driven by one 100 MHz scan clock, the
flops form eight chains from ``scan_in[k]`` to ``scan_out[k]``. The chain
order is set by layout and is listed with the netlist.
