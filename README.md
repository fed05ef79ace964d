# Suitable-SMR

Suitable-SMR is the lidar scan-to-map registration engine of a robotaxi
localization processor, delivered as the flat ASAP7 hard macro `smr` at
1.1 GHz (release 3.4; releases 1.0 to 2.1 ran at 1.0 GHz). It de-skews each
lidar sweep into one of two point buffers, and on each iteration transforms
every point by the current pose, finds the nearest surfel among the eight
voxels around it in a hashed map of four SRAM banks, and adds the
point-to-plane normal equations into 27 exact sums that a CPU reads over
AXI4-Lite. It holds seven SRAM macros in an L-shaped outline whose northeast
notch takes the lidar front-end.

<img src="runs/r31_layout.png" alt="Routed layout of smr, releases 3.3 and 3.4, run r31, with the seven SRAM clock gates marked" width="360"> <img src="runs/r31_vt.png" alt="Standard cells of releases 3.3 and 3.4 by threshold voltage, run r31" width="420">

## Release

**Release 3.4 is commit 5a3a992.** It is the layout of release 3.3 with new
Liberty views, which time the inputs of a gate that carry one signal one by
one, as the sign-off's timer does; the views of release 3.3 took the
router's timing of such inputs, and asked up to 14.8 ps more hold at
`s_axi_araddr[3]` than the layout needs (Release notes, Release 3.4;
`runs/r33_views.rst`). The RTL, constraints, pins, outline, routed DEF, GDS,
LEF, netlists and SDCs are those of release 3.3 byte for byte. Run r35,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout of
that commit with an empty build, gave `SIGNOFF PASS smr_fast: 30 passed;
not applicable: frozen, antenna, levels, faults`, with `record` 18 of 18,
and every own script passed (`runs/r35_release.rst`). Run r34, `--record`
on a clean checkout of the same commit, wrote the rows that the commit
already holds (`runs/r34_signoff.rst`).

**Release 3.3 is commit 38778be, and is not signed off.** It is release
3.2 with two faults of the register port mended in the RTL: a write to an
unmapped or unaligned alias of a `NEXT_*` word answered SLVERR but wrote
the word, and a register-port reset that fell after `awready` and `wready`
rose committed a write from the lines of a master that had already dropped
its valids. Now every write needs an
aligned address with bits 15:9 zero, and the slave takes a transfer only at
an edge where its valids and readies are all 1 (Interface, Register port and
Resets). The function is otherwise that of release 3.2, and so are `ID`
(0x534D_5202), the clocks, constraints, pins, outline and floorplan. The
layout is new; the LEF is that of releases 3.0 to 3.2 byte for byte, with
new timing views (Integration notes, Release 3.3 at the top; Release notes,
Release 3.3). Run r32, `make signoff THREADS=8 SIGNOFF_ARGS=--release` from
a clean checkout of that commit with an empty build, gave `SIGNOFF PASS
smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults`, with
`record` 18 of 18 (`runs/r32_release.rst`). Every own script passed but the
view check, which found the Liberty hold of `s_axi_araddr[3]` up to 14.8 ps
more pessimistic than the routed layout (tolerance 5 ps), so the target
exited 2 on that check alone and release 3.3 is not signed off; release 3.4
mends it.

Run r31, `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout of commit 37444fa with an empty build, made the record that the
3.3 release run checks (`runs/r31_signoff.rst`). Run r30 is the first layout
of the fix and the trial that followed the view check (`runs/r30_layout.rst`).
Runs r30, r31, r32, r34 and r35 built the same routed DEF byte for byte.

**Release 3.2 is commit d0c4c7b** (run r29, `runs/r29_release.rst`), release
3.1 with map bank 0 moved against the notch's south edge so that no global
route over a memory passes its capacity.
**Release 3.1 is commit d51c383** (run r25, `runs/r25_release.rst`), release
3.0 with the clock of each SRAM macro gated by its accesses.
**Release 3.0 is commit d89d5df** (run r22, `runs/r22_release.rst`), the
1.1 GHz speed grade of release 2.1 with the 2.1 function in the sources.
**Release 2.1 is commit 45f3c46** (run r16, `runs/r16_release.rst`), the
correspondence gate as a metal-only change on the spare cells of release
2.0 at 1.0 GHz. **Release 2.0 is commit 83b405b** (run r14,
`runs/r14_release.rst`), a new placement and routing under the abstract of
release 1.1 with spare cells. **Release 1.1 is commit 351469e** (run r12,
`runs/r12_release.rst`), the metal-only edge ECO of release 1.0. **Release
1.0 is commit 2c55453** (run r10, `runs/r10_release.rst`).

Each release builds from its own commit: clone the repository into an empty
folder, `git checkout` the commit, link an empty `build/`, and run `make
signoff THREADS=8`, which rebuilds that release's layout and views from the
RTL and signs them off (at 45f3c46 it builds release 2.0 and then the 2.1
change on it, and signs off both). The configurations, views, scripts and
targets that only releases 2.0 and 2.1 need are no longer in the head. The
lock of today holds a testbench whose `errors` and `reset_axi` runs check the
two faults that release 3.3 mends, and every commit before release 3.3 holds
the earlier testbench, so the `lock` check fails when such a release is
rebuilt today; its layout, views and every other check are unaffected, and
its RTL fails those two runs of today's testbench. A commit of release 2.1 or
earlier also lacks the locked limits of `smr_fast`.

[doc/release.rst](doc/release.rst) lists the changes, the delivered views
with their SHA-256 and the open items of each release, and says how a
release is made: `--record` from a clean checkout, the rows committed alone,
then `--release` from a clean checkout of that commit, which is the one
named here.

## Status

**Signed off at 1.1 GHz: release 3.4.** Run r35 gave SIGNOFF PASS for
`smr_fast` with `--release` on a clean clone of commit 5a3a992, and every
own script passed (make exit 0). The head holds, beside the release commit,
documents, run records, a correction of the tools' notes and, from commit
684b4af, a CI step that runs the four-state check with its bad cases (run
r36). CI
(`.ci/run`, empty HOME) passed 12 of 12 steps in 10 minutes on a clean
clone of 5a3a992, and 13 of 13 (the four-state step included) in about 9
minutes on a clean clone of cf15aac; on a clone of cf15aac with the reset of
the `TABLE_VALID` set pulse left out it failed the four-state step alone,
on the RTL and on the placed netlist (run r36).

The RTL keeps the freeze of commit 19a0819 with three changes since then:
the two patches of release 2.1, the SRAM clock gates of release 3.1 (each
macro's gate opens on registers alone, and each wrapper asserts that the
chip enable implies the gate's enable), and the register-port fix of release
3.3. The figures below are those of run r31 on the 3.3 layout, which runs
r30, r32, r34 and r35 built byte for byte, and run r34 gave every one of
them again with the 3.4 views; the release notes give the 3.2 figure beside
each, with the cause of each move.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz (0.909 ns), setup slack >= 0 | +31.4 ps (`u_probe.res_normal[33]` to `u_jacobian.product_3[32]`) | r31 sign-off |
| register clock `axi_clk` | 550 MHz (1.818 ns) | met within the same figure | r31 sign-off |
| hold at FF, 8 ps uncertainty | >= 0 | +3.123 ps in both modes (`u_inflight.head_point[8]`), worst scan input +5.111 ps (`scan_in[3]`); `make mode-hold` gives the same | r31 sign-off |
| scan shift at SS, worst setup | 100 MHz | +344.1 ps (`axi_rst_n` to `s_axi_rvalid`) | r31 sign-off |
| SRAM macro clock gates | each macro clocked only in cycles with an access; gate enables from registers | enables +187.1 ps at worst, worst path inside a map bank +42.5 ps, routed | r30 timing grade |
| SRAMs in idle, TT | at most 1.0 mW | 0.902 mW (leakage, no clock edge) | r31 own check |
| whole block at TT, idle / ingest-only / full load | at most 3.0 / 4.0 / 32.0 mW | 2.220 / 2.832 / 28.606 mW (3.2: 2.172 / 2.801 / 28.139) | r31 own check |
| idle power / full load, standard cells at TT | at most 15% | 7.5% (1.317 of 17.535 mW) | r31 own check |
| ingest-only power / full load | at most 30% | 10.7% (1.868 of 17.535 mW) | r31 own check |
| sign-off power at full load, stated macro power included | goal: at most 72 mW | 68.502 mW, of it 49.507 mW in SRAMs (3.2: 67.909 mW) | r31 sign-off |
| one 1,024-point iteration, half-full map of spread keys (busiest bank at most about 1,900 spill reissues; up to about 4,120 cycles when every probe reissues) | 4,000 cycles at an issue interval of 3 | 3,109 cycles at 0.909 ns | r31 sign-off bench |
| latency, point-buffer read to accumulator | 20 cycles at most | 20 cycles | testbench assertion |
| placed standard cells | about 52,000 (planned 57,000, Design specification, Cell budget) | 55,815 synthesized, 59,165 placed and 693 spare (none used), 64,558 routed | r30 cell budget, r31 |
| utilization over the L core, routed | 52 to 54% | 52.9% of 53,411 um2 | r31 floorplan check |
| die area (bounding box of the L) | at most 66,600 um2 | 65,253 um2 (279.72 x 233.28 um), LEF that of 3.0 byte for byte | r31 sign-off |
| signal layers | M1 to M7 | M2 to M7 used | r31 sign-off |
| SLVT share of cells | at most 25% | 0% (RVT 34,227, LVT 30,331) | r31 own check |
| flops behind clock gates | at least 90% | 98.83% (10,423 of 10,546) | r31 own check |
| static IR drop per rail | 3%, and at most 1.5% for this release | VDD 1.46%, VSS 1.43% (3.2: 1.45%, 1.44%) | r31 sign-off |
| DRC and LVS | clean | 0 judged DRC markers in the default draw and 9 further draws on the same GDS, 300 of the 562 windows that hold layout together (up to 304); LVS matched (wiring traced to the cell pins, since the kit has no device-level deck) | r31 sign-off, DRC draws on its GDS |
| drawn shapes outside the L | none | none | r31 own check |
| scan | 8 chains | 8 chains of 1,318 or 1,319 flops, spare flops included, all flushed | r31 own check |
| spare cells | about 1% of placed cells, every cell near a group | 693 in 33 groups (1.2%), none used | r31 spare check |
| global-route overflow, first and repaired route | 0 | 0 and 0 gcell edges; every row and 5.4 um band over each memory within its derated capacity (point buffer 1 at most 93%, map bank 0 91%) | r31 own check |
| routed over placed standard cells | about 10% | +7.9% (64,558 over 59,858) | r31 |
| routed wire length | at most 3.1's 570,540 um | 565,041 um (3.2: 563,692 um) | r31 sign-off |

SRAM timing and power rest on the kit's typical-only views, whose clock pin
is charged on every edge whatever the chip enable holds, and the sign-off's
SRAM power on the stated 6 mW and 2 mW, so those figures are estimates.

## Open items

- The view check (`flow/checks/own_views_timing.py`) samples one bit of
  each bus. With the views' timing setting the router's timer agreed with
  the sign-off's within 0.07 ps on all 10,976 cell inputs compared in run
  r33, so the bits it does not sample are not expected to be further off
  than its 0.81 ps, but they are not checked.
- The memories that bank 2's slice crosses keep bands near their capacity:
  point buffer 1 at 89% and 93% of its derated M6 capacity after the first
  and the repaired route, map bank 0 at 87% and 91% (`runs/r31_signoff.rst`).
  In the trial r30b a different placement of map bank 1's slice put one M6
  edge over bank 0 one track over its capacity at the first route, so the
  margin depends on where the placer puts that slice.
- The static drop is 1.46% (VDD) and 1.43% (VSS), at map bank 0, which
  against the notch has no bump above it; it is within the 1.5% of this
  release and the 3% of the limits.
- The SRAM power rests on the kit's views, which charge the clock pin on
  every edge whatever the chip enable holds; a memory whose view charges
  less while disabled saves less from the gates (Integration notes, Release
  3.1 at the top).
- The map bank gates open on registers alone, so at full load they pass an
  edge in 80.5 to 80.8% of cycles against 61.7 to 65.7% with a chip enable,
  about 0.5 mW a bank.
- The placed cell count, 59,165 functional cells, is 14% above the
  requirements' estimate of about 52,000 at the chosen issue interval of 3
  (run r01 chose the interval nearer the estimate), and the 693 spare cells
  come on top. It stands in `signoff/pending`, the project's list of open
  items. The locked limits give `cells = 104000`, a ceiling at twice the
  planned size; the planned size is checked by `make cell-budget` against
  the Design specification (Cell budget).
- The DRC deck of the sign-off command runs on 135 of the die's 672 windows
  in each run, as the command draws them. On the 3.3 layout the default
  draw and 9 further draws judged no marker on 300 (up to 304) of the 562
  windows that hold layout; the 262 never drawn are 113 wholly in a memory,
  14 across the notch's edge and 135 in the logic, and the draws ran after
  the record run (Release notes, Release 3.3, DRC). No claim is made for the
  windows never drawn.
- The tree stage stops where a memory's clock misses its target by more than
  one step of the tree. It now tries up to four nets and keeps the nearest;
  on the 3.3 layout map bank 0 ends 16.0 ps early on the nearest net it has,
  the next lying 53.4 ps late (`runs/r30_layout.rst`).
- The IR feed points assume a 50 um bump grid with 16 um pads for each rail,
  centred on the block; the chip's own grid adds its drop (Integration notes).
- The sign-off's mutants check leaves four survivors in its default draw and
  six in the seed-2 draw on the 3.3 RTL. None changes a port behaviour that
  the bench of `design.json` reads. The watches and the stream bench catch all ten, but run in the
  simulator only, since the sign-off's bench may not reach inside the design
  and its mutants check takes one bench (tb/README.rst, Known survivors).
- The kit's technology LEF defines no `OVERLAP` layer, so a top sees the L
  only with a technology LEF that adds one, as the trial top does; without
  it a placer takes the macro as its box (Integration notes, Checks left to
  the top).
- The kit has no device-level LVS deck and no antenna rules, so LVS traces
  the wiring to the cell pins and no antenna check judges anything.
- The kit has no two-input mux cell, so a spare mux is an AO22 with one of
  its group's inverters on the select (Design specification, Spare cells).
- In the four-state simulations of the power check the 66 spare flops stay
  unknown, since their clock gate's enable starts unknown, where silicon
  closes the gate at the first clock edge. Their nets count as unknown net
  time, within the 10.6% of idle.
- A commit of a release before 3.3 fails the `lock` check when rebuilt
  today (see Release).
- A flop left out of the core reset shows at the ports only from the state
  before the first reset. The testbench's runs miss it, since the bench
  drives known inputs from time 0 and such a flop loads a known value
  before the reset arrives; the bench from random starts caught the one
  tried on 9 of 200 seeds. CI's four-state check catches it where its value
  reaches a control output or the `ID`, `STATUS` or `IRQ_STATUS` read, and
  not otherwise (Verification, Continuous integration; `runs/r36_reset_fault.rst`).

## Using it

The project needs the installed sign-off command `signoff` and the tools that
[tools/README.rst](tools/README.rst) lists with their versions; the Makefile
takes their commands from `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench, coverage and mutants, the bench from random starts and with the watch and their bad cases, flow through placement with its checks, the four-state check on the RTL and the placed netlist with its bad cases, equivalence, early sign-off, trial top |
| `make own-xprop`, `make check-own-xprop-bad`, `make check-own-xprop-reset-bad` | the four-state simulation of the RTL and of the latest netlist that the build holds (no control output unknown after reset, and none of its three register reads), and the check on two bad cases: `tests/cases/own_xprop_bad` and a copy of the RTL whose `TABLE_VALID` set pulse is left out of the core reset |
| `make bench-random`, `make bench-watch`, `make check-bench-period-bad` | the bench and the stream bench from random starts and with the watches, at the period of `clk` in `design.json`, and the period script on a design whose `axi_clk` the bench can't make |
| `make check-ram-gate-bad`, `make check-macro-watch-bad`, `make check-stream-bad` | a map bank macro gate blind to waiting probes and a pose table gate held closed, the macro pin watch and the stream bench, each on a broken copy of the RTL that it must reject |
| `make place` | synthesis through detailed placement, spare cells and scan chains included |
| `make cell-budget` | standard cells and flops of each unit and the spare cells, synthesized and placed, from the two netlists |
| `make eco` | through routing, GDS and the ECO rounds (shift-mode hold, then functional, then a hold round in a mode under 1 ps until both meet it), each timed on the layout extracted as the sign-off extracts it |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, standalone SDC and scan chains in `build/smr/views`, of which the LEF, Liberty and SDC are also committed in `views/` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/smr_fast.toml`, the own scripts and `make mode-hold` |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing the `smr_fast` rows of `runs/signoff.csv` |
| `make spare-table` | the spare cell groups of the routed layout, checked, into `doc/spare_cells.rst` |
| `make mode-hold` | worst hold at FF of each mode and of each scan input, on the routed layout and its extraction, constraints as written |
| `make timing-grade`, `make timing-grade GRADE_STAGE=placed` or `cts`, `make check-grade-bad` | the routed (placed, or after the clock tree with propagated clocks) netlist timed at the period of `GRADE_PERIOD_NS` (0.909 ns), `axi_clk` at twice it: failing setup endpoints at SS by cause, with the rest by register, hold at FF, leakage at TT by threshold voltage, the macro gates' enables and each map bank's worst path, in `build/smr/grade/`; and the table script on a cut report, which it must reject |
| `make clocks` | insertion delay and skew of flops, SRAMs and clock gates of each clock at SS and FF |
| `make path-classes` | worst setup and hold path of each class, placed and after the ECO rounds |
| `make repair-classes` | cells added after detailed placement, by class |
| `make picture-units`, `make picture-vt`, `make picture-congestion`, `make picture-spares` | the placed cells coloured by unit, the routed cells coloured by threshold voltage, the M6 usage of the first global route with the overflow edges of both routes, and the spare groups over the layout |
| `make own-band`, `make check-own-band-bad` | the M6 demand over each memory in every gcell row and 5.4 um band after both global routes, against its derated capacity (`flow/band_demand.py`), and the band check on the two cases of `tests/gen_band_case.py` |
| `make check-own-bad`, `make check-utilization-bad`, `make check-notch-blockage-bad` | each own check on a bad input, which it must reject (the spare check among them, and the power check on a placed copy of the RTL whose pose table gate is held open) |
| `make trial-top` | the committed abstract and a stand-in front-end in its notch, placed and routed in a small top (`TRIAL_LEF`, `TRIAL_LIB`) |
| `make check-trial-top-bad` | the same on the release 1.0 abstract, which it must reject |

`build/` may be a link to a scratch folder. Documents are in `doc/`: the
design specification (`plan.rst`), the interface, integration notes,
verification and the design review. Run records are in `runs/`.
