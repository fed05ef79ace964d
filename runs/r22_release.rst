r22: release 3.0 signed off from a clean checkout of the release commit
========================================================================

Run r22 cloned the repository at commit d89d5df, the release commit of
release 3.0, into an empty folder, linked an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt the 3.0 layout and views from the RTL, ran ``signoff run
signoff/smr_fast.toml -j 8 --release``, every own script and ``make
mode-hold``, and exited 0 after 51 minutes. The sign-off gave::

   SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` 18 of 18: every main figure within its bound of the rows
that run r21 wrote. ``runs/r22_signoff.txt`` holds the check lines, notes
and verdicts of the log.

The routed DEF is byte for byte that of run r21. Every view has the SHA-256
of run r21 (Release notes, Release 3.0, Delivered views) but the SPEF,
whose first lines carry the date of its extraction: ``smr.spef`` of r22
(327d57efeec82b51...) differs from r21's only in its ``*DATE`` line. The
SPEF of release 3.0 is written by the open timer, which dates it, where the
router wrote the SPEF of earlier releases without a date.

Figures against the README
--------------------------

Every figure of r22 equals that of r21, which the README gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r22
     - README
   * - verdict
     - SIGNOFF PASS smr_fast, 30 passed, ``--release``
     - signed off by r22
   * - setup at SS
     - +33.218 ps, ``u_probe.res_normal[18]`` to ``u_jacobian.product[0][33]``
     - +33.2 ps
   * - hold at FF, functional / shift
     - +2.730 ps (``s_axi_wdata[3]``) / +0.262 ps (``scan_in[4]``)
     - +2.73 / +0.262 ps
   * - ``make mode-hold``, functional / shift
     - +2.730 / +0.262 ps, the same endpoints
     - the same as the sign-off
   * - bench iteration
     - 3,109 cycles
     - 3,109 cycles
   * - synthesized cells, cell area, wire length
     - 55,302, 9,656.0 um2, 568,237 um
     - 55,302, 9,656.0 um2 (Release notes), 568,237 um
   * - total power at TT
     - 79.242 mW
     - 79.24 mW
   * - static IR drop
     - VDD 1.4996%, VSS 1.5321%
     - VDD 1.50%, VSS 1.53%
   * - idle / ingest-only of full load
     - 8.5% / 11.6%
     - 8.5% / 11.6%
   * - flops behind clock gates, SLVT share
     - 98.83%, 0.00%
     - 98.83%, 0%
   * - scan
     - 8 chains of 1,318 or 1,319 flops, 10,546 of 10,546, flushed
     - the same
   * - spare cells
     - 693, 0 misses
     - 693 in 33 groups, none used
   * - DRC, LVS
     - 0 judged markers; 0 shorts, 0 opens
     - clean
   * - mutants
     - 28 of 30, control 20 of 20, the same two survivors
     - the two known survivors
