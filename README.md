# Suitable-SMR

Suitable-SMR is the lidar scan-to-map registration engine of a robotaxi
localization processor, delivered as the flat ASAP7 hard macro `smr` at
1.1 GHz (release 3.0; releases 1.0 to 2.1 ran at 1.0 GHz). It de-skews each
lidar sweep into one of two point buffers, and on each iteration transforms
every point by the current pose, finds the nearest surfel among the eight
voxels around it in a hashed map of four SRAM banks, and adds the
point-to-plane normal equations into 27 exact sums that a CPU reads over
AXI4-Lite. It holds seven SRAM macros in an L-shaped outline whose northeast
notch takes the lidar front-end.

<img src="runs/r21_layout.png" alt="Routed layout of smr, release 3.0, run r21" width="360"> <img src="runs/r21_vt.png" alt="Standard cells of release 3.0 by threshold voltage, run r21" width="420">

## Release

**Release 3.0 is commit d89d5df.** It is the 1.1 GHz speed grade of
release 2.1, signed off at the level `smr_fast`: `clk` at 0.909 ns and
`axi_clk` at 1.818 ns (550 MHz), under the abstract of release 2.1, whose
LEF it equals but for its first line. It is a new base-layer
implementation with the function of release 2.1 (`MATCH_GATE`, `ID`
0x534D_5202) synthesized from the sources, the 693 spare cells placed again
and none used, and new timing views (Integration notes, Release 3.0 at the
top; Release notes, Release 3.0). Run r22, `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty
build, gave `SIGNOFF PASS smr_fast: 30 passed; not applicable: frozen, antenna, levels, faults`, with `record` 18 of 18, and every own script
passed (`runs/r22_release.rst`).

Run r21, `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean
checkout of commit f144f33 with an empty build, made the record that the
release run checks (`runs/r21_signoff.rst`). Run r20 is the layout study
that led to the released flow (`runs/r20_attempts.rst`).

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
unaffected.

[doc/release.rst](doc/release.rst) lists the changes, the delivered views
with their SHA-256 and the open items of each release, and says how a
release is made: `--record` from a clean checkout, the rows committed alone,
then `--release` from a clean checkout of that commit, which is the one
named here.

## Status

**Signed off at 1.1 GHz.** Run r22 gave SIGNOFF PASS for `smr_fast` with
`--release` on a clean clone of commit d89d5df, and every own script
passed. The commits after d89d5df are documents and run records only
(`signoff/pending` restates its one row's figures for 3.0). CI (`.ci/run`,
empty HOME) passed 11 of 11 steps in 8 minutes on a clean clone of f144f33,
the candidate of the record, and in 9 minutes on a clean clone of 5561cf2,
after which only this sentence changed. The figures below are those of run r21 on the 3.0 layout,
which run r22 rebuilt byte for byte; the release notes give the 2.1 figure
beside each, with the cause of each move.

The RTL keeps the freeze of commit 19a0819 with one change since release
2.1: the two patches of release 2.1 applied to the sources, unchanged. No
timing report of the new grade called for another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1.1 GHz (0.909 ns), setup slack >= 0 | +33.2 ps (`u_probe.res_normal[18]` to `u_jacobian.product[0][33]`); the router's own extraction reads +25.5 ps (`make router-timing`), and the ECO rounds time on the sign-off's | r21 sign-off |
| register clock `axi_clk` | 550 MHz (1.818 ns) | met within the same figure | r21 sign-off |
| hold at FF, 8 ps uncertainty | >= 0 | +2.73 ps functional (`s_axi_wdata[3]`), +0.262 ps shift (`scan_in[4]`); `make mode-hold` gives the same | r21 sign-off |
| scan shift at SS, worst setup | 100 MHz | +344 ps (`axi_rst_n` to `s_axi_bvalid`) | r21 sign-off |
| one 1,024-point iteration, half-full map | 4,000 cycles at an issue interval of 3 | 3,109 cycles at 0.909 ns | r21 sign-off bench |
| latency, point-buffer read to accumulator | 20 cycles at most | 20 cycles | testbench assertion |
| placed standard cells | about 52,000 (planned 57,000, Design specification, Cell budget) | 55,302 synthesized, 58,644 placed and 693 spare (none used), 64,227 routed | r21 cell budget and own check |
| utilization over the L core, routed | 52 to 54% | 52.7% of 53,411 um2 | r21 floorplan check |
| die area (bounding box of the L) | at most 66,600 um2 | 65,253 um2 (279.72 x 233.28 um) | r21 sign-off |
| signal layers | M1 to M7 | M2 to M7 used | r21 sign-off |
| SLVT share of cells | at most 25% | 0% (RVT 34,955, LVT 29,272) | r21 own check |
| flops behind clock gates | at least 90% | 98.83% (10,423 of 10,546) | r21 own check |
| idle power / full load, standard cells at TT | at most 15% | 8.5% (1.461 of 17.246 mW) | r21 own check |
| ingest-only power / full load | at most 30% | 11.6% (2.006 of 17.246 mW) | r21 own check |
| static IR drop per rail | 3%, and at most release 2.1's for a drop-in (1.88%, 1.92%) | VDD 1.50%, VSS 1.53% | r21 sign-off |
| total power at TT, full load | | 79.24 mW, of it 60.50 mW in SRAMs | r21 sign-off |
| DRC and LVS | clean | 0 judged DRC markers; LVS matched (wiring traced to the cell pins, since the kit has no device-level deck) | r21 sign-off |
| drawn shapes outside the L | none | none | r21 own check |
| scan | 8 chains | 8 chains of 1,318 or 1,319 flops, spare flops included, all flushed | r21 own check |
| spare cells | about 1% of placed cells, every cell near a group | 693 in 33 groups (1.2%), none used | r21 spare check |
| global-route overflow before detailed routing | 0 | 1 gcell edge one track over its derated capacity, with free tracks; none after detailed routing | r21 |
| routed over placed standard cells | about 10% | +8.2% (64,227 over 59,337) | r21 |

SRAM timing and power rest on typical-only views, and the SRAM power on the
stated 6 mW and 2 mW, so those figures are estimates.

## Open items

- One gcell edge stays one track over its derated capacity after the
  repaired global route, above map bank 0, where release 2.1 had none
  (`runs/r20_attempts.rst`); detailed routing leaves no violation.
- Shift-mode hold at FF passes with +0.262 ps at `scan_in[4]`: the
  functional ECO round after the shift round changes cells that the shift
  round had timed.
- The placed cell count, 58,644 functional cells, is 13% above the
  requirements' estimate of about 52,000 at the chosen issue interval of 3
  (run r01 chose the interval nearer the estimate), and the 693 spare cells
  come on top. It stands in `signoff/pending`, the project's list of open
  items. The locked limits give `cells = 104000`, where the requirements
  plan about 52,000 placed cells; no check fails under it.
- The DRC deck of the sign-off command runs on 135 of the die's 672 windows,
  as the command draws them, so not every window has been judged.
- The IR feed points assume a 50 um bump grid with 16 um pads for each rail,
  centred on the block; the chip's own grid adds its drop (Integration notes).
- Two mutants of the sign-off's draw survive its mutants check (a clock
  gate's clock inverted, a map bank's read-stage gate held open), as in
  every release since 2.0. Neither changes a port behaviour that the
  interface defines. The bench's watch of the clock gates and macros catches
  both, but runs in the simulator only, since the sign-off's bench may not
  reach inside the design (tb/README.rst, Known survivors). The second
  draw (seed 2), whose four survivors the watch also catches, was not run
  on release 3.0.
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
  time, within the 12.9% of idle.
- A commit of release 2.1 or earlier fails the `lock` check when rebuilt
  today (see Release).

## Using it

The project needs the installed sign-off command `signoff` and the tools that
[tools/README.rst](tools/README.rst) lists with their versions; the Makefile
takes their commands from `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench, coverage and mutants, the bench from random starts and with the watch and their bad cases, flow through placement with its checks, equivalence, early sign-off, trial top |
| `make bench-random`, `make bench-watch`, `make check-bench-period-bad` | the bench from random starts and with the watch, at the period of `clk` in `design.json`, and the period script on a design whose `axi_clk` the bench can't make |
| `make place` | synthesis through detailed placement, spare cells and scan chains included |
| `make cell-budget` | standard cells and flops of each unit and the spare cells, synthesized and placed, from the two netlists |
| `make eco` | through routing, GDS and the two ECO rounds (shift-mode hold, then functional), each timed on the layout extracted as the sign-off extracts it |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, standalone SDC and scan chains in `build/smr/views`, of which the LEF, Liberty and SDC are also committed in `views/` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/smr_fast.toml`, the own scripts and `make mode-hold` |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing the `smr_fast` rows of `runs/signoff.csv` |
| `make spare-table` | the spare cell groups of the routed layout, checked, into `doc/spare_cells.rst` |
| `make mode-hold` | worst hold at FF of each mode and of each scan input, on the routed layout and its extraction, constraints as written |
| `make timing-grade`, `make timing-grade GRADE_STAGE=placed`, `make check-grade-bad` | the routed (or placed) 3.0 netlist timed at the period of `GRADE_PERIOD_NS` (0.909 ns), `axi_clk` at twice it: failing setup endpoints at SS by cause, with the rest by register, hold at FF, leakage at TT by threshold voltage, in `build/smr/grade/`; and the table script on a cut report, which it must reject |
| `make clocks` | insertion delay and skew of flops, SRAMs and clock gates of each clock at SS and FF |
| `make path-classes` | worst setup and hold path of each class, placed and after the ECO rounds |
| `make repair-classes` | cells added after detailed placement, by class |
| `make picture-units`, `make picture-vt`, `make picture-congestion`, `make picture-spares` | the placed cells coloured by unit, the routed cells coloured by threshold voltage, the overflow edges of the global routes, and the spare groups over the layout |
| `make check-own-bad`, `make check-utilization-bad`, `make check-notch-blockage-bad` | each own check on a bad input, which it must reject (the spare check among them) |
| `make trial-top` | the committed abstract and a stand-in front-end in its notch, placed and routed in a small top (`TRIAL_LEF`, `TRIAL_LIB`) |
| `make check-trial-top-bad` | the same on the release 1.0 abstract, which it must reject |

`build/` may be a link to a scratch folder. Documents are in `doc/`: the
design specification (`plan.rst`), the interface, integration notes,
verification and the design review. Run records are in `runs/`.
