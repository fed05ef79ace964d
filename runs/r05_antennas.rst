r05: antenna steps, and sign-off of the current flow
====================================================

The flow gained an antenna repair after global routing and an antenna check
after detailed routing. ``make signoff THREADS=8`` then redid the stages
from global routing onwards on the r03 build, at commit 4be089b.

.. code-block:: text

   [INFO GRT-0012] Found 0 antenna violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The kit's LEFs give no antenna ratios, so both steps find nothing, and the
routed DEF after the ECO round is byte for byte that of r03. The sign-off
run ended with:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts repeated r03's results: idle 6.9% and ingest-only 9.7% of
full load, 98.87% of flops gated, 0% SLVT, every chain flushed, no unknown
control output, 52.6% utilization. The sign-off's ``antenna`` check is not
applicable for the same reason, since the kit has no antenna rules.

Run r06 repeated ``make signoff`` on this build at commit e5ae9a8, after the
open-items list had moved to ``signoff/pending`` with the placed cell count
in it. It gave the same ``SIGNOFF PASS smr: 29 passed`` and the same own
results.

The DRC deck of the sign-off command judges a sample of 140 of the die's 696
windows. Three more draws on this layout (``signoff run --only drc --seed N``
for N = 2, 3 and 4; draws may overlap) found no judged marker either, beside
68,348 to 71,820 markers in the 14 or 15 rules that stock blocks also break.

Run r07 repeated ``make signoff`` on this build at commit 81ac387, after the
bench gained deletes of absent keys in every bank and a full read-back of
the pose staging words. It gave ``SIGNOFF PASS smr: 29 passed`` again, with
the mutants check at 27 of 30 and 20 of 20, coverage at 99.1% of lines and
98.3% of branches, and the same own results. A mutant draw with seed 2 on
that bench catches 29 of 32 and 17 of 21.
