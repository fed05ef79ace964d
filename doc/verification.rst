Verification
============

The design is verified against a bit-exact reference model, by a
self-checking testbench that drives the ports only, and by the sign-off
command with the project's own scripts beside it.

Reference model
---------------

The Python model implements the arithmetic of the plan and the port
behaviour of Interface. Its generator writes the test cases from fixed
seeds: stream words, map commands, pose tables, next poses and the expected
sums of every iteration. The model's unit tests check hand-worked values of
the specification and that the committed cases are current. The chapter
Reference model gives the file formats.

Testbench
---------

The testbench has thirteen runs, each selected by ``+test=NAME``. Every run
compares sums and counts bit-exactly with the model's case and checks the
handshake and reset rules of Interface at every edge. The chapter Testbench
lists what each run checks. The review findings map onto runs as the table
in Design review shows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Purpose
   * - ``workload``
     - full load: iterations of 1,024 points on a half-full map after two
       turnovers, prints ``FIGURE iteration_cycles``
   * - ``ingest``
     - ingest-only load, one point every 40 cycles
   * - ``idle``
     - clocks running with no traffic, register behaviour
   * - ``map_ops``, ``spill_bank``, ``edges``, ``ground``
     - map commands, spills in one bank, range edges, ground and wall maps
   * - ``errors``, ``sweeps``
     - refused commands, unmapped and unaligned addresses (writes to the
       aliases of every ``NEXT_*`` word among them), overflow, saturation,
       sweep and pose-table hand-over
   * - ``nearest``
     - nearest-surfel choices on y distances near 512 units in every bank,
       and an upper bound on the iteration's cycles from the model's
       reissue count
   * - ``match_gate``
     - each ``GATE`` on nearest surfels at and beside each bound, a
       ``MATCH_GATE`` write during an iteration, reset value and field
   * - ``reset_core``, ``reset_axi``
     - each reset alone in mid-traffic and in idle, an access in the first
       cycle after it ends, and register-port resets that drop the valids
       of a write after the slave's readies rose

The workload, ingest and idle runs also give the activity for the three
power figures.

Every simulation of the bench that gives activity or counts cycles runs at
the period of ``clk`` in ``design.json``: the runs from random starts and
with the watch, and the power check's windows. ``flow/checks/bench_period.py``
writes the ``+period_ns`` argument from the design's clocks, as the
sign-off adds the first clock's period to each of its bench runs. The bench
makes ``axi_clk`` from every second rising edge of ``clk``, so a design whose
``axi_clk`` is not twice ``clk`` is refused (``make check-bench-period-bad``).
The scan and X-propagation checks simulate the netlist without delays and
give neither activity nor cycle counts, so they keep clocks of their own.
For release 3.0 every such run is at ``+period_ns=0.909``: in run r20 the
random-start runs (13 tests from two seeds) and the watch runs (13 tests)
passed, 39 of 39, the watch's and the assertion's bad cases were rejected
and the period's bad case (``axi_clk`` at 1.5 ns) was refused; the
iteration takes 3,109 cycles (ITER_CYCLES of the workload run, and the
sign-off's figure in run r21); and the power check of run r21 took its
windows at 17,763 to 22,313 ns (idle), 16,541 to 30,547 ns (ingest) and
35,712 to 49,612 ns (full load).

A second bench, ``tb/smr_stream_tb.sv``, streams three sweeps while
iterations run on the other buffer and compares all nine results with the
model (chapter Testbench). It runs from random starts and with the macro
pin watch in the simulator, beside the thirteen runs; the sign-off's bench
and mutants checks take the bench of ``design.json`` alone.

From release 3.1 each SRAM macro is clocked through a gate of its own, and
a stopped macro holds its output where the memory model leaves it unknown
only after a clocked cycle without chip enable. A read that met a stopped
clock would therefore show as a stale word and not as X, so each wrapper
asserts that the chip enable implies its gate's enable, and ``make
check-ram-gate-bad`` shows that a map bank gate blind to the waiting probes
and a pose table gate held closed both fail. The macro pin watch checks on
the ungated clock that no point buffer or pose table macro is clocked
without its chip enable, which only power would otherwise show.

The RTL assertions are armed in each module once its reset has been seen,
so the runs also pass from random start states of the design. A watch bound
into every clock gate and SRAM macro checks that gated clocks rise with
``clk``, that gates stay closed where their stage holds no work, that
point-buffer words are written once and in order and that the pose table is
not written in reset. The sign-off's bench may not reach inside the design,
so the watch runs in the simulator only. The chapter Testbench gives its
rules and the mutants that only it catches.

Sign-off
--------

``signoff run signoff/smr_fast.toml`` is the sign-off of releases 3.0 to 3.2 (level
``smr_fast``, ``clk`` at 0.909 ns). It runs the testbench on
the RTL and on the netlists, coverage and mutants, equivalence, crossings,
timing in both modes at SS, TT and FF with extracted parasitics, the
layout checks, power, IR drop, DRC and LVS. Only its verdict SIGNOFF PASS
signs the design off. Its DRC runs the kit's deck on a fifth of the die's
672 windows of about 10 um, drawn so as to favour windows with many signal
wires; ``--only drc --seed N`` with its own ``--out`` draws others, and
``flow/drc_windows.py`` counts the windows that a set of draws checked
together, over the 562 that hold layout (the 110 wholly in the notch hold
none), after each draw, with the kinds of the windows never drawn. No set of
draws here covers the whole die (Release notes, Release 3.2, DRC). Items that are not met yet stand in ``signoff/pending``
with their figures. ``make signoff`` builds the layout from the RTL through
the two ECO rounds, runs the command, and then runs the project's own
scripts on the database after the ECO rounds, whatever the command found.

The project's own scripts cover what the command does not measure. Each is
shown to fail on a bad input: ``make check-own-bad`` runs the power, gating,
SLVT and four-state checks on their cases under ``tests/cases``, the
four-state check also on a copy of the RTL whose ``TABLE_VALID`` set pulse is
left out of the core reset (``make check-own-xprop-reset-bad``), the scan
shift on a netlist with one chain cut by ``tests/break_scan_chain.py``, and
the view checks on copies of the views that ``tests/break_views.py`` breaks
(a pin of the LEF moved by one track, the arcs of ``pt_valid`` taken out of
the SS Liberty, an input budget of the standalone SDC 20 ps late), the LEF
check also on the release 1.0 abstract, and the outline check on the layout
with one row put back on the south edge by ``tests/edge_row_back.py``.
``make check-spares-bad`` runs the spare-cell check on the layout with one
group taken out by ``tests/drop_spare_group.py``. ``make check-own-band-bad``
runs the band check on the two cases of ``tests/gen_band_case.py``: five
nets across a memory within capacity must pass, seven one track over must
fail. CI runs the floorplan and
log checks on theirs, and the trial top on the release 1.0 abstract.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Target
   * - floorplan check
     - utilization over the L core, keep-outs, pin sides, macro
       orientation, scan chains, routing layers
   * - log check
     - no unconstrained endpoint, no constraint that matches nothing, no
       illegal macro, no unconnected supply
   * - power
     - standard-cell power at TT for idle and ingest-only at most 15% and
       30% of full load; from release 3.1 the SRAMs in idle at most 1.0 mW
       and the block (cells and SRAMs) at most 3.0, 4.0 and 32.0 mW in idle,
       ingest-only and full load, with each macro's clock-pin power and
       clock duty; ``make check-own-power-gate-bad`` places a copy of the
       RTL whose pose table gate is held open, which must fail the SRAM
       bound
   * - clock gating
     - at least 90% of flops behind a clock gate
   * - SLVT share
     - at most 25% of cells
   * - scan shift
     - a pattern flushed through every chain of the final netlist
   * - four-state simulation
     - no control output unknown after reset, on RTL and netlist, with the
       data inputs unknown while their valid is low and the ``ID``,
       ``STATUS`` and ``IRQ_STATUS`` reads known
   * - LEF abstract
     - outline property and ``OVERLAP`` polygon as the die and notch of the
       settings, every signal pin on the layer and box of the layout,
       ``VDD`` and ``VSS`` as the M8 and M9 straps, obstructions over the L
       on M1 to M7 with no opening wider than 0.1 um round a pin, nothing in
       the notch on any layer, and every signal pin on the outline with a
       minimum-width approach across it that keeps the kit's spacing to the
       obstructions (0.072 um, since the technology LEF times them as wide
       metal) and to the other pins
   * - outline
     - no drawn shape of the stream outside the L, on any layer
   * - spare cells
     - every group of the grid present with every kind and count, gate
       inputs and flop D on the group's tie net, gate outputs open, every
       standard cell within 40 um of a group's centre
   * - routing over the memories
     - after the first and after the repaired global route, no gcell edge
       over its derated capacity, and the M6 demand over each memory within
       its derated capacity in every gcell row and every 5.4 um band
       (``own_band.py``, through ``flow/band_demand.py``, whose model of the
       router's capacity must agree with every capacity that the router
       reports over a memory and with the router's count of M6 edges over,
       or the check cannot run)
   * - hold in each mode
     - worst hold at FF of each mode and of each scan input, on the
       delivered layout with the sign-off's extraction and the constraints
       as written (``make mode-hold``, a report, not a check; run by ``make
       signoff``)
   * - view timing
     - slack of a few ports of each interface, in both modes, from the
       Liberty and from the routed layout with its SPEF, within 5 ps at SS,
       TT and FF; the standalone SDC of each mode against the committed
       one within 0.1 ps, setup at SS and hold at FF

The view timing check reads the layout in the sign-off's timer and times
the Liberty models in a one-cell wrapper, both with the standalone SDC
without its port drivers, as the models were written. Its tolerance of 5 ps
is the hold margin that the ECO round keeps. Each model merges the paths
behind a port into one arc and interpolates its tables between slew and
load points. The router writes the models with the inputs of a gate that
carry one signal timed one by one, as the sign-off's timer times them
(tools/README.rst, Notes); with the router's default the 3.3 models were up
to 14.78 ps off at the hold of ``s_axi_araddr[3]`` (run r33). On the 3.4
views the two sides differed by 0.81 ps at most, at the setup of
``pt_ready`` at SS, where the Liberty was the more pessimistic (run r34). In shift, ``scan_en`` is left free in both, because a clock
gate whose test enable is held at 1 passes no rising edge in the timer, and
the chains behind the gates would be left untimed.

Continuous integration
----------------------

``make ci`` runs the model tests, the sign-off groups lock, design, bench,
coverage and mutants of ``signoff/smr_fast.toml``, the bench from random starts (``make bench-random``)
and with the watches (``make bench-watch``), the stream bench in both, with their bad cases
(``make check-assert-bad check-watch-bad check-ram-gate-bad
check-macro-watch-bad check-stream-bad``) and the period's bad case
(``make check-bench-period-bad``), the flow through detailed
placement with the floorplan and log checks, the four-state check on the RTL
and the placed netlist with its two bad cases (``make own-xprop
check-own-xprop-bad check-own-xprop-reset-bad``), the equivalence of the placed
netlist with the RTL, the early sign-off run of ``signoff/smr_fast.toml`` on the placed DEF, and the
trial top on the committed abstract and on the release 1.0 abstract
(``make trial-top check-trial-top-bad``).

A flop left out of the core reset shows at the ports only from the state
before the first reset: a core reset in operation begins after the register
port has closed, when the command pulses have ended. The testbench drives
every input to a known value from time 0, and while the core reset is still
unknown the simulator runs the branch without reset, so such a flop loads a
known value before the reset arrives and the four-state runs of the bench
pass. From random starts it shows on a few seeds only: with the
``TABLE_VALID`` set pulse left out of the reset, the ``idle`` run failed on
9 of 200 seeds, and not on CI's seeds 1 and 2 (run r36). The four-state
check leaves the data inputs unknown, so the flop stays unknown through the
reset, and ``pt_ready`` and the ``STATUS`` read are unknown after it on the
RTL and on the netlist (run r36); CI runs it for that reason. It does not
see such a flop whose value reaches no control output and none of the three
registers that it reads within its 600 cycles.

Trial top
---------

``make trial-top`` integrates the committed abstract and Liberty in a top of
its own, ``smr_trial_top``, in about a second. ``flow/trial/trial_inputs.py``
writes a stand-in for the front-end, a block of the notch's size whose 66
pins face the notch pins on their layers and tracks, set 0.1 um back from
its own edges, and a top netlist that joins the point stream to the
stand-in and brings every other signal pin of ``smr`` out to a top port. The
top's die is the macro's box with 2.16 um more on the south for the ports.
Both macros are fixed, the stand-in against both notch edges, and each port
sits under its pin. The top reads a copy of the kit's technology LEF with an
``OVERLAP`` layer added, written into its build folder, since the kit's file
has none (Integration notes, Checks left to the top). The script checks the placement, routes the signal nets
on M2 to M7, and fails on an illegal placement, a detailed-routing
violation, a wiring fault or an unrouted macro pin. The committed abstract
of release 3.0, which is that of release 2.0 byte for byte and that of
release 1.1 but for its first line, passes, with 332 nets routed and no
violation. The release
1.0 abstract fails: its L is only a property, so the stand-in overlaps the
macro's box, and the routes leave 128 shorts where they cross the 0.1 um of
obstruction in front of the notch pins and along the shared edges. It prints one line a step and a closing
count.
