r17: one clock period for every bench simulation
================================================

The power check ran the bench without ``+period_ns``, so it took the bench's
default of 1 ns, and the runs from random starts and with the watch passed
``+period_ns=1`` as a constant. Neither would follow a change of the clock
in ``design.json``. Both now take the argument from
``flow/checks/bench_period.py``, which reads the period of ``clk`` from the
design's clocks and refuses a design whose ``axi_clk`` is not twice ``clk``,
since the bench makes ``axi_clk`` from every second rising edge of ``clk``.
The patched runs of release 2.1 read the patched copy's ``design.json``. The
sign-off's own bench runs already take the first clock's period: the
command files of run r16 end each run with ``+period_ns=1`` (for example
``+test=match_gate +period_ns=1``).

Run r17 repeated, on the working tree of this change with the build of
release 2.1 (DEFs identical to r16), each simulation that gives activity or
counts cycles, before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run
     - Before (constant or default)
     - After (from ``design.json``)
   * - power check on the 2.1 layout: idle, ingest and workload windows
     - 19,520 to 24,520, 18,177 to 33,569, 39,244 to 54,519 ns
     - the same
   * - standard-cell power, idle / ingest / workload
     - 1.347 / 1.870 / 15.860 mW
     - the same, each power report byte for byte
   * - ratios, idle and ingest over workload
     - 8.5% and 11.8%
     - 8.5% and 11.8%
   * - bench, 2.0: 24 random-start runs, 12 watch runs, the watch's bad case
     - every log
     - byte for byte the same, iteration 3,109 cycles
   * - bench, 2.1: 26 random-start runs, 13 watch runs
     - every log
     - byte for byte the same, iteration 3,109 cycles

The "before" power figures are those of r16's own power check at 45f3c46,
and the "after" ones a run of ``make own-power`` with the 2.1 layout's
variables of ``make own-checks-eco``. ``make check-bench-period-bad`` gives
the script a ``design.json`` with ``axi_clk`` at 1.5 ns and sees it refused.

The scan and X-propagation checks keep their own clocks, since they
simulate without delays and give neither activity nor cycle counts. No run
was made at another period.
