r15: release 2.1 from a clean checkout
======================================

Run r15 cloned commit 93e3ea6 into an empty folder, linked an empty build,
and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. It rebuilt every
2.0 stage from the RTL, signed the 2.0 layout off as ``smr`` with every own
script, then patched a copy of the sources, synthesized it, built the 2.1
change on the routed 2.0 database, wrote its views, signed it off as
``smr_eco`` and ran every own script on its layout. The lines that decide
are in ``runs/r15_signoff.txt``::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       12 of 12 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS smr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS smr_eco: 30 passed; not applicable: antenna, levels, faults, record

Every own script passed on both layouts: gating 98.83%, SLVT 0%, outline
misses 0, power ratios 8.5% and 11.8% on each, eight chains flushed, view
checks of both view folders, the four-state check, the floorplan check, and
the spare check of 2.1 with 60 spares used and 633 left, whose bad case
(a table without the used OAI22s) was rejected. The target exited 0 after
161 minutes (79 for release 2.0 alone in r14).

The routed 2.0 DEF is byte for byte that of r13 and r14, and every 2.0 view
has the SHA-256 of the release notes. The 2.1 DEF is byte for byte the one
built in the working tree before the run, so the change rebuilds from
committed files. ``--record`` wrote the ``smr_eco`` rows of
``runs/signoff.csv`` and left the ``smr`` rows as they were. A run with
``--release`` was not made at this commit, so the record bars of
``smr_eco`` have not yet been compared.

How the change reached this layout
----------------------------------

The first layouts of the change were judged at the change's own timing
report and one partial sign-off, and each fix went into the next build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Build
     - Worst setup (flow)
     - Cause and fix
   * - gate decoded from a 2-bit copy, x1 gates over seven groups
     - -481 ps at ``res_found``
     - the spare flop's x1 output drove 8 loads (483 ps slew); buffered the
       copy, cut the gate to four levels, and placed the gate's cells first
   * - gate four levels deep
     - -185 ps at ``refused``, -77 ps at ``write_allowed``
     - the 2.0 decode path took the new word through five more gates; the
       patched RTL now decodes the gate word apart and leaves both registers
       as in 2.0
   * - decode apart
     - +9.2 ps at ``res_found``
     - the copy's flops stood in ``spare_g22``, 60 um away; they now take the
       group nearest the probe unit, and two gates share the wide term
   * - copy near the probe
     - +38.4 ps (a 2.0 path)
     - partial sign-off: 7 pins over the slew limit on the gate word's flop
       output (0.42 ns against 0.32 ns) and the clock move unlisted in
       ``frozen``; a spare BUFx4 drives the five loads, and the move is under
       ``except``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0 (r15)
     - 2.1 (r15)
   * - setup at SS, functional
     - +53.3 ps
     - +53.1 ps
   * - hold at FF, functional / shift
     - +4.1 / +3.9 ps
     - +4.1 / +4.1 ps
   * - worst setup and hold through the change
     -
     - +68.3 ps / +9.4 ps
   * - iteration cycles
     - 3,109
     - 3,109
   * - placed / routed standard cells
     - 57,475 / 62,443
     - 57,475 / 62,443
   * - nets rerouted
     -
     - 126
   * - total power at TT
     - 75.495 mW
     - 75.509 mW
   * - idle / ingest-only of full load
     - 8.5% / 11.8%
     - 8.5% / 11.8%
   * - IR drop VDD / VSS
     - 1.8814% / 1.9211%
     - 1.8816% / 1.9211%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Not checked in this run: the ``--release`` bars of ``smr_eco``, as said
above. The flow's own timer read the 2.1 layout 22 ps worse for setup and
1 ps worse for hold than the sign-off, as on 2.0.
