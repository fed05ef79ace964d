r04: sign-off from a clean checkout
===================================

``make signoff THREADS=8`` ran in a fresh clone of commit 948e703 with an
empty build folder, to show that the signed-off layout rebuilds from
committed files alone and that its figures match ``runs/signoff.csv``.

The flow wrote a DEF identical byte for byte to that of r03 (the GDS differs
only in its time stamps), and the sign-off run ended with:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS smr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own scripts gave the same results as in r03: idle 6.9% and ingest-only
9.7% of full load, 98.87% of flops gated, 0% SLVT, every chain flushed, no
unknown control output, 52.6% utilization.

The clone lay outside the project's usual folder, so the ``lock`` check,
which compares the locked limits with their source beside the project, had
nothing to compare and was not applicable there. It passed in r03.
