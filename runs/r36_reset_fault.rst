r36: a register flop left out of the core reset, and the test that shows it
==========================================================================

Run r36 applied one fault to a copy of the RTL of commit 0107689 (release
3.4's RTL) and ran on it every check that could show it: the testbench's
``idle`` run in four states and from random two-state starts, and the
four-state check (``flow/checks/own_xprop.py``) on the RTL and on the placed
netlist. The copy and the placements were built in scratch folders outside
the repository; the figures below come from their logs. The checks' scripts
are those of commit 684b4af, which adds the four-state check to CI and
changes nothing that they run.

The fault
---------

In ``rtl/smr_regs.sv``, line 200, the reset assignment
``table_valid_set <= 1'b0;`` is left out (replaced by an empty statement).
``table_valid_set`` is the one-cycle pulse that a ``CTRL`` write with bit 2
(``TABLE_VALID``) sends to the de-skew unit, which sets its
``table_valid`` at the next edge. Without the reset the flop keeps through
the core reset whatever it held before it; the de-skew unit resets its own
``table_valid``, but sets it again at the first edge after the reset ends
if the pulse flop holds 1. At the ports ``STATUS.TABLE_VALID`` then reads 1
with no table written, ``pt_ready`` rises, and a ``POSE_WRITE`` is refused.

Interface (Resets) asks that ``pt_ready`` stay 0 after a core reset until
the CPU sets ``TABLE_VALID``. A core reset in operation cannot find the
pulse at 1: the core logic enters reset at the ``clk`` edge after the
``axi_clk`` edge that closes the register port, and the pulse of the last
write taken before that edge has already ended. So the fault shows only
from the state before the first reset after power-up, which in silicon is
the flops' power-up state and in simulation is unknown or drawn.

What each check gave
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Check
     - Verdict
     - Output
   * - testbench, ``+test=idle``, four states, ``+period_ns=0.909``
     - passes
     - the bench drives 0 on every register-port input from time 0, the
       request registers take it at the first ``axi_clk`` edge, and while
       the core reset is still unknown the simulator runs the branch
       without reset (an ``if`` on an unknown condition takes its ``else``):
       the pulse flop loads 0 at edge 2, the core reset rises at edge 4,
       and the flop keeps 0
   * - testbench, ``+test=idle``, random two-state start of ``smr``, seeds
       1 to 200
     - fails on 9 of 200
     - seeds 16, 34, 42, 89, 108, 147, 149, 153 and 195 fail with
       ``pt_ready high while TABLE_VALID is 0`` from edge 45; CI runs
       seeds 1 and 2, which pass. The unchanged RTL passes seeds 16, 34
       and 42.
   * - four-state check, RTL (``make check-own-xprop-reset-bad`` builds
       the same copy)
     - fails
     - ``pt_ready`` unknown from the first judged cycle (46) on, 654
       unknown samples, and the ``STATUS`` read at cycle 90 returns
       ``0000000X`` (bit 2, ``TABLE_VALID``, unknown); the check's bench
       leaves the data inputs unknown while their valid is low, so the
       pulse flop stays unknown through the reset
   * - four-state check, placed netlist of the copy (synthesis through
       detailed placement at ``THREADS=4``)
     - fails
     - the same: ``pt_ready`` unknown from cycle 46, 654 unknown samples,
       ``STATUS`` reads ``0000000X``
   * - four-state check, unchanged RTL and its placed netlist
     - passes
     - no control output unknown after reset, on both

The missing test
----------------

The four-state check showed the fault on the RTL and on the netlist, but
until commit 684b4af only ``make signoff`` ran it, and CI did not. CI now
has a step ``xprop`` after the flow step: ``make own-xprop`` on the RTL and
on the placed netlist, the check's existing bad case
(``make check-own-xprop-bad``) and ``make check-own-xprop-reset-bad``,
which applies this fault to a copy of the RTL and must be rejected. The
step passes on the unchanged RTL in about a second once the flow step has
placed the design.

What the four-state check does not see: a flop left out of the reset whose
unknown value reaches no control output and none of the registers that the
check's bench reads (``ID``, ``STATUS``, ``IRQ_STATUS``) in its 600 cycles,
such as a flop that reaches only the sums. Such a fault would pass it.

CI (``.ci/run`` with an empty HOME) on a clean clone of commit cf15aac
passed 13 of 13 steps (the ``xprop`` step in 2 s, both bad cases rejected).
On a clean clone of the same commit with the fault applied to
``rtl/smr_regs.sv`` it passed 12 and failed one, ``xprop``, where the
four-state check failed on the RTL and on the placed netlist; every other
step, the sign-off's bench, coverage and mutants groups and the bench from
random starts among them, passed.
