r01: trial synthesis and the issue interval
===========================================

The full design was synthesized at commit 7d37492 at both values of
``ISSUE_INTERVAL``, at SS, mapped to RVT and LVT, with registers kept under
their RTL names. The interval whose placed-cell estimate lies nearer the
52,000-cell target is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Interval 2
     - Interval 3
   * - synthesized cells
     - 61,979
     - 56,400
   * - registers
     - 10,629
     - 9,824
   * - standard-cell area (um2)
     - 8,540
     - 7,768
   * - estimated worst setup slack, ``clk`` (ps)
     - -221
     - -176
   * - placed cells, estimate
     - 66,750
     - 60,740

The placed estimate applies the growth from synthesis to detailed placement
seen on the first placed run, an RTL draft from before commit d348266: 65,510
synthesized cells became 70,571 placed cells without taps (x1.077), mostly
scan flops, port buffers and repair. The clock tree and hold buffers are not
in that figure yet, so both estimates will grow, by about the same amount.

Both values exceed the target, and interval 3 lies nearer it, so the RTL
default becomes 3. The iteration bound of the specification moves to 4,000
cycles at 3, while the locked limit stays at 3,400. The workload run at
interval 3 measured 3,108 cycles at commit 7d37492 (four-state simulator),
within both.

The estimated misses at 3 come from two paths, which the RTL is changed to
fix: the register read multiplexer decoded straight from the AXI request
address within one ``clk`` cycle (-176 ps), and the pose interpolation of
de-skew in one cycle (-170 ps).

Not measured here: clock tree, hold repair and routing growth; SLVT share
(synthesis reads no SLVT).
