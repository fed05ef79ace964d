# Suitable-SMR

Suitable-SMR is the lidar scan-to-map registration engine of a robotaxi
localization processor, delivered as the flat ASAP7 hard macro `smr` at
1.1 GHz (release 3.1; releases 1.0 to 2.1 ran at 1.0 GHz). It de-skews each
lidar sweep into one of two point buffers, and on each iteration transforms
every point by the current pose, finds the nearest surfel among the eight
voxels around it in a hashed map of four SRAM banks, and adds the
point-to-plane normal equations into 27 exact sums that a CPU reads over
AXI4-Lite. It holds seven SRAM macros in an L-shaped outline whose northeast
notch takes the lidar front-end.

<img src="runs/r24_layout.png" alt="Routed layout of smr, release 3.1, run r24, with the seven SRAM clock gates marked" width="360"> <img src="runs/r24_vt.png" alt="Standard cells of release 3.1 by threshold voltage, run r24" width="420">

## Release

**Release 3.1 is commit d51c383.** It is release 3.0 with the clock of
each of the seven SRAM macros gated by its accesses, signed off at the
level `smr_fast` (`clk` at 0.909 ns, `axi_clk` at 1.818 ns) under the
abstract of release 3.0, whose LEF it equals byte for byte, with new timing
views (Integration notes, Release 3.1 at the top; Release notes, Release
3.1). The kit's SRAM views charge the clock pin on every edge, so the
ungated macros of 3.0 drew 21.6 mW in every window, idle included; in 3.1
they draw their leakage alone in idle. Run r25, `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty
build, gave `SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults`, with `record` 18 of 18, and every own script passed
(`runs/r25_release.rst`).

Run r24, `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout of commit 25f1ab4 with an empty build, made the record that the
release run checks (`runs/r24_signoff.rst`). Run r23 is the layout study
and the first sign-off of the candidate (`runs/r23_attempts.rst`).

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
lock of today holds the locked limits and testbench of `smr_fast`, which a
commit of release 2.1 or earlier lacks, so the `lock` check fails when such
a release is rebuilt today; its layout, views and every other check are
unaffected. Release 3.0 rebuilds from d89d5df with every check passing,
`lock` included, since the lock has not changed.

[doc/release.rst](doc/release.rst) lists the changes, the delivered views
with their SHA-256 and the open items of each release, and says how a
release is made: `--record` from a clean checkout, the rows committed alone,
then `--release` from a clean checkout of that commit, which is the one
named here.

## Status

**Signed off at 1.1 GHz with gated SRAM clocks.** Run r25 gave SIGNOFF PASS
for `smr_fast` with `--release` on a clean clone of commit d51c383, and
every own script passed. The commits after d51c383 are documents, run
records and `flow/drc_windows.py`, a report script that `make signoff` does
not run. CI (`.ci/run`, empty HOME) on a clean clone of 635205b passed 11 of 11 steps in 10 minutes; the later commits change documents and run records only.

The RTL keeps the freeze of commit 19a0819 with two changes since then: the
two patches of release 2.1, and the SRAM clock gates of release 3.1 (each
macro's gate opens on registers alone, and each wrapper asserts that the
chip enable implies the gate's enable). The figures below are those of run
r24 on the 3.1 layout, which runs r23 and r25 built byte for byte; the
release notes give the 3.0 figure beside each, with the cause of each move.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz (0.909 ns), setup slack >= 0 | +30.2 ps (`u_issue.issue_point[26]` to `u_transform.g_five.product[3][21]`) | r24 sign-off |
| register clock `axi_clk` | 550 MHz (1.818 ns) | met within the same figure | r24 sign-off |
| hold at FF, 8 ps uncertainty | >= 0 | +4.073 ps in both modes (`u_map_bank1.near_kz[1][0]`), worst scan input +4.405 ps (`scan_in[7]`); `make mode-hold` gives the same | r24 sign-off |
| scan shift at SS, worst setup | 100 MHz | +341 ps (`axi_rst_n` to `s_axi_bvalid`) | r24 sign-off |
| SRAM macro clock gates | each macro clocked only in cycles with an access; gate enables from registers | enables +166.8 ps at worst (map bank 3), bank loop inside each bank +41.0 ps at worst, routed | r23 timing grade |
| SRAMs in idle, TT | at most 1.0 mW | 0.902 mW (leakage, no clock edge) | r24 own check |
| whole block at TT, idle / ingest-only / full load | at most 3.0 / 4.0 / 32.0 mW | 2.198 / 2.840 / 28.375 mW (3.0: 23.057 / 23.602 / 39.287) | r24 own check |
| idle power / full load, standard cells at TT | at most 15% | 7.5% (1.296 of 17.266 mW) | r24 own check |
| ingest-only power / full load | at most 30% | 10.9% (1.876 of 17.266 mW) | r24 own check |
| sign-off power at full load, stated macro power included | goal: at most 72 mW | 68.243 mW, of it 49.600 mW in SRAMs (3.0: 79.242 mW) | r24 sign-off |
| one 1,024-point iteration, half-full map | 4,000 cycles at an issue interval of 3 | 3,109 cycles at 0.909 ns | r24 sign-off bench |
| latency, point-buffer read to accumulator | 20 cycles at most | 20 cycles | testbench assertion |
| placed standard cells | about 52,000 (planned 57,000, Design specification, Cell budget) | 55,416 synthesized, 58,556 placed and 693 spare (none used), 64,574 routed | r23 cell budget, r24 |
| utilization over the L core, routed | 52 to 54% | 52.8% of 53,411 um2 | r24 floorplan check |
| die area (bounding box of the L) | at most 66,600 um2 | 65,253 um2 (279.72 x 233.28 um), LEF that of 3.0 byte for byte | r24 sign-off |
| signal layers | M1 to M7 | M2 to M7 used | r24 sign-off |
| SLVT share of cells | at most 25% | 0% (RVT 35,635, LVT 28,939) | r24 own check, r23 grade |
| flops behind clock gates | at least 90% | 98.83% (10,423 of 10,546) | r24 own check |
| static IR drop per rail | 3%, and at most release 3.0's (1.50%, 1.53%) | VDD 1.38%, VSS 1.21% | r24 sign-off |
| DRC and LVS | clean | 0 judged DRC markers; LVS matched (wiring traced to the cell pins, since the kit has no device-level deck) | r24 sign-off |
| drawn shapes outside the L | none | none | r24 own check |
| scan | 8 chains | 8 chains of 1,318 or 1,319 flops, spare flops included, all flushed | r24 own check |
| spare cells | about 1% of placed cells, every cell near a group | 693 in 33 groups (1.2%), none used | r24 spare check |
| global-route overflow before detailed routing | 0 | 7 gcell edges one track over their derated capacity at map bank 0, with free tracks; none after detailed routing | r24 |
| routed over placed standard cells | about 10% | +9.0% (64,574 over 59,249) | r24 |

SRAM timing and power rest on the kit's typical-only views, whose clock pin
is charged on every edge whatever the chip enable holds, and the sign-off's
SRAM power on the stated 6 mW and 2 mW, so those figures are estimates.

## Open items

- After the repaired global route 7 gcell edges stay one track over their
  derated capacity at map bank 0's west face, with free tracks on each
  (release 3.0: one). Global placement puts map bank 1's slice across map
  bank 0 from its pins, and the 304 crossing nets use M6 alone over the
  macro; three placements aimed at that cause did not remove it
  (`runs/r23_attempts.rst`). Detailed routing leaves no violation.
- The SRAM power rests on the kit's views, which charge the clock pin on
  every edge whatever the chip enable holds; a memory whose view charges
  less while disabled saves less from the gates (Integration notes, Release
  3.1 at the top).
- The map bank gates open on registers alone, so at full load they pass an
  edge in 80.6% of cycles against 61.7 to 65.7% with a chip enable, about
  0.5 mW a bank.
- The placed cell count, 58,556 functional cells, is 13% above the
  requirements' estimate of about 52,000 at the chosen issue interval of 3
  (run r01 chose the interval nearer the estimate), and the 693 spare cells
  come on top. It stands in `signoff/pending`, the project's list of open
  items. The locked limits give `cells = 104000`, where the requirements
  plan about 52,000 placed cells; no check fails under it.
- The DRC deck of the sign-off command runs on 135 of the die's 672 windows
  in each run, as the command draws them. Five draws on the release layout
  (seeds 1 to 5) judged no marker on 254 windows together; the other 418
  have not been judged (Release notes, Release 3.1).
- The IR feed points assume a 50 um bump grid with 16 um pads for each rail,
  centred on the block; the chip's own grid adds its drop (Integration notes).
- The sign-off's mutants check leaves three survivors in its default draw and
  six in the seed-2 draw. None changes a port behaviour that the bench of
  `design.json` reads. The watches and the stream bench catch all nine, but
  run in the simulator only, since the sign-off's bench may not reach inside
  the design and its mutants check takes one bench (tb/README.rst, Known
  survivors).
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
- A commit of release 2.1 or earlier fails the `lock` check when rebuilt
  today (see Release).

## Using it

The project needs the installed sign-off command `signoff` and the tools that
[tools/README.rst](tools/README.rst) lists with their versions; the Makefile
takes their commands from `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench, coverage and mutants, the bench from random starts and with the watch and their bad cases, flow through placement with its checks, equivalence, early sign-off, trial top |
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
| `make picture-units`, `make picture-vt`, `make picture-congestion`, `make picture-spares` | the placed cells coloured by unit, the routed cells coloured by threshold voltage, the overflow edges of the global routes, and the spare groups over the layout |
| `make check-own-bad`, `make check-utilization-bad`, `make check-notch-blockage-bad` | each own check on a bad input, which it must reject (the spare check among them, and the power check on a placed copy of the RTL whose pose table gate is held open) |
| `make trial-top` | the committed abstract and a stand-in front-end in its notch, placed and routed in a small top (`TRIAL_LEF`, `TRIAL_LIB`) |
| `make check-trial-top-bad` | the same on the release 1.0 abstract, which it must reject |

`build/` may be a link to a scratch folder. Documents are in `doc/`: the
design specification (`plan.rst`), the interface, integration notes,
verification and the design review. Run records are in `runs/`.
