# Suitable-SMR

Suitable-SMR is the lidar scan-to-map registration engine of a robotaxi
localization processor, delivered as the flat ASAP7 hard macro `smr` at
1.0 GHz. It de-skews each lidar sweep into one of two point buffers, and on
each iteration transforms every point by the current pose, finds the nearest
surfel among the eight voxels around it in a hashed map of four SRAM banks,
and adds the point-to-plane normal equations into 27 exact sums that a CPU
reads over AXI4-Lite. It holds seven SRAM macros in an L-shaped outline whose
northeast notch takes the lidar front-end.

<img src="runs/r15_layout.png" alt="Routed layout of smr, release 2.1, run r15" width="360">

## Release

**Release 2.1 is commit 45f3c46.** It adds a correspondence gate as a
metal-only change on the spare cells of release 2.0: the register
`MATCH_GATE` (0x02C) takes each point's nearest surfel only below 0.5,
0.25 or 0.125 m of L1 distance, and `ID` reads 0x534D_5202. The chip keeps
the base layers of release 2.0 and only its metal masks change, and the LEF
is that of release 2.0 but for its first line (Integration notes, Release
2.1 at the top). The 2.0 sources and flow stay as they are, the change is
the patches in `eco/`, the layout stage `flow/8_1_match_gate.tcl` to
`flow/8_3_match_gate_final.tcl` on the routed 2.0 database, and the
sign-off configuration `signoff/smr_eco.toml`; its views stand in
`views_eco/`. Run r16, `make signoff THREADS=8 SIGNOFF_ARGS=--release` from
a clean checkout of that commit with an empty build, gave `SIGNOFF PASS smr: 30 passed; not applicable: frozen, antenna, levels, faults` for the 2.0
layout and `SIGNOFF PASS smr_eco: 31 passed; not applicable: antenna, levels, faults` for the 2.1 layout, and every own script passed on both layouts
(`runs/r16_release.rst`). Commit 93e3ea6, named as release 2.1 before,
builds the same layout (run r15, `--record`), but it lacks the `smr_eco`
rows of `runs/signoff.csv`, so its release sign-off fails the `record`
check.

**Release 2.0 is commit 83b405b.** It is a new placement and routing of
the frozen RTL under the abstract of release 1.1: every drawn shape lies
inside the L, the layout carries 693 spare cells for metal-only fixes, hold
is repaired in shift mode as in functional mode, and global routing ends
with no overflow. The LEF differs from that of release 1.1 in its first
line alone, so a top that integrated release 1.1 takes release 2.0 with new
timing views (Integration notes, Release 2.0 at the top). Run r14, `make
signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout of that
commit with an empty build, gave `SIGNOFF PASS smr: 30 passed; not
applicable: frozen, antenna, levels, faults`, and every own script passed
(`runs/r14_release.rst`). It rebuilt the routed DEF of r13 byte for byte and
every view with the SHA-256 of the release notes.

**Release 1.1 is commit 351469e** (run r12, `runs/r12_release.rst`), the
metal-only edge ECO of release 1.0 that put the notch pins on the notch
edges and gave the L as an `OVERLAP` polygon. **Release 1.0 is commit
2c55453** (run r10, `runs/r10_release.rst`). Each still builds from its own
commit: clone the repository into an empty folder, `git checkout 45f3c46`
(or `83b405b`, `351469e`, `2c55453`), link an empty `build/`, and run `make
signoff THREADS=8`, which rebuilds that release's layout and views from the
RTL. At release 2.1 the same command builds release 2.0 and then the 2.1
change on it, and signs off both.

[doc/release.rst](doc/release.rst) lists the changes, the delivered views
with their SHA-256 and the open items of each release, and says how a
release is made: `--record` from a clean checkout, the rows committed alone,
then `--release` from a clean checkout of that commit, which is the one
named here.

## Status

**Signed off.** Run r16, `make signoff THREADS=8 SIGNOFF_ARGS=--release`
on a clean clone of commit 45f3c46, gave SIGNOFF PASS for both `smr` (the
2.0 layout) and `smr_eco` (the 2.1 layout), with the `record` check
comparing every figure with `runs/signoff.csv`, and every own script passed
on both layouts (`runs/r16_release.rst`). The figures below are those of
the 2.1 layout in r15. Run r16 rebuilt the same DEFs and views, and its
sign-off figures and own-script results equal them. The release notes give
the 2.0 figure beside each, with the cause of each move. The commits after
45f3c46 change no source, configuration or view: run r19, `make signoff
THREADS=8` on a clean clone of a9cd7df, rebuilt both DEFs byte for byte and
passed both sign-offs and every own script (`runs/r19_checkout.rst`).

Speed grade: timed at 1.1 GHz (`clk` at 0.909 ns, `axi_clk` at 1.818 ns,
the rest of the functional constraints as written), the routed 2.1 layout
misses setup at SS on 311 endpoints, worst -37.9 ps, total -3,272 ps, of
which the multipliers take 216 endpoints and 78% and the bank loop 42; hold
at FF still passes (+4.1 ps). Run r18 (`make timing-grade
GRADE_PERIOD_NS=0.909`, `runs/r18_grade.rst`) gives each class with its
worst path.

RTL freeze: the RTL is frozen at commit 19a0819. Later RTL changes need a
reason from a sign-off report, a review or a failing test; the two since
then (34-bit sums, the last fill slot) removed cells that served no function
(Design specification, Cell budget).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +53.1 ps (+50 aimed at); +68.3 ps through the 2.1 change | r15 sign-off |
| hold at FF, 8 ps uncertainty | >= 0 | +4.1 ps in both modes (`s_axi_wdata[27]`); scan inputs +7.3 ps | r15 sign-off |
| scan shift at SS, worst setup | 100 MHz | +475 ps | r15 sign-off |
| one 1,024-point iteration, half-full map | 4,000 cycles at an issue interval of 3 | 3,109 cycles | r15 sign-off bench |
| latency, point-buffer read to accumulator | 20 cycles at most | 20 cycles | testbench assertion |
| placed standard cells | about 52,000 (planned 57,000, Design specification, Cell budget) | 53,206 synthesized (2.0), 56,782 placed and 693 spare, of which 2.1 uses 60 (56,842 in use, 633 spare left), 62,443 routed | r15 |
| utilization over the L core, routed | 52 to 54% | 52.4% of 53,411 um2 | r15 floorplan check |
| die area (bounding box of the L) | at most 66,600 um2 | 65,253 um2 (279.72 x 233.28 um) | r15 sign-off |
| signal layers | M1 to M7 | M2 to M7 used | r15 sign-off |
| SLVT share of cells | at most 25% | 0% | r15 own check |
| flops behind clock gates | at least 90% | 98.83% | r15 own check |
| idle power / full load, standard cells at TT | at most 15% | 8.5% (1.347 of 15.860 mW) | r15 own check |
| ingest-only power / full load | at most 30% | 11.8% (1.870 of 15.860 mW) | r15 own check |
| static IR drop per rail | 3% | VDD 1.88%, VSS 1.92% | r15 sign-off |
| total power at TT, full load | | 75.51 mW, of it 58.62 mW in SRAMs | r15 sign-off |
| DRC and LVS | clean | 0 judged DRC markers; LVS matched (wiring traced to the cell pins, since the kit has no device-level deck) | r15 sign-off |
| drawn shapes outside the L | none | none | r15 own check |
| scan | 8 chains | 8 chains of 1,317 or 1,318 flops, spare flops included, all flushed | r15 own check |
| spare cells | about 1% of placed cells, every cell near a group | 693 in 33 groups (1.2%), every standard cell within 34.6 um of a group; 60 used by release 2.1 | r15 spare check |
| global-route overflow before detailed routing | 0 | 0 gcell edges, and 0 in the 2.1 change's route | r15 |
| routed over placed standard cells | about 10% | +8.6% | r15 |

SRAM timing and power rest on typical-only views, and the SRAM power on the
stated 6 mW and 2 mW, so those figures are estimates. The release notes
compare every figure of release 2.1 with release 2.0, and of 2.0 with 1.1,
and give the cause of each move.

## Open items

- The change's script finds the points that the patched RTL changes by
  random simulation, which did not reach the rare states where the new `ID`
  differs; the sign-off's equivalence proof covers them (Design
  specification, Release 2.1 change).
- The change's stage times with the flow's own extraction, not the
  sign-off's parasitics, so the gap between the flow's hold and the
  sign-off's stays as in release 2.0.

- The placed cell count, 56,782 functional cells, is 9% above the
  requirements' estimate of about 52,000 at the chosen issue interval of 3
  (run r01 chose the interval nearer the estimate), and the 693 spare cells
  come on top. The Design specification, Cell budget, gives the count by
  unit and corrects the planned size to 57,000 functional cells. It stands
  in `signoff/pending`, the project's list of open items.
- The DRC deck of the sign-off command runs on 135 of the die's 672 windows,
  as the command draws them, so not every window has been judged.
- The IR feed points assume a 50 um bump grid with 16 um pads for each rail,
  centred on the block; the chip's own grid adds its drop (Integration notes).
- Two mutants of the sign-off's draw and four of a second draw (seed 2)
  survive the sign-off's mutants check. None changes a port behaviour that
  the interface defines. The bench's watch of the clock gates and macros
  catches all six, but runs in the simulator only, since the sign-off's bench
  may not reach inside the design (tb/README.rst, Known survivors).
- The kit's technology LEF defines no `OVERLAP` layer, so a top sees the L
  only with a technology LEF that adds one, as the trial top does; without
  it a placer takes the macro as its box (Integration notes, Checks left to
  the top).
- The kit has no two-input mux cell, so a spare mux is an AO22 with one of
  its group's inverters on the select (Design specification, Spare cells).
- In the four-state simulations of the power check the 66 spare flops stay
  unknown, since their clock gate's enable starts unknown, where silicon
  closes the gate at the first clock edge. Their nets count as unknown net
  time, within the 12.7% of idle.
- `make mode-hold` reads the scan inputs' hold in shift about 7 ps better
  than the sign-off (+10.6 against +3.9 ps at `scan_in[5]`), so only the
  sign-off's figure counts.
- The setup margin rests on a new placement: the worst path is now between
  units (`u_probe` to `u_jacobian`, +53.3 ps), and the transform multiplier
  behind two clock gates, whose branch still has about 387 ps of insertion,
  is the fourth at +60.0 ps.

## Using it

The project needs the installed sign-off command `signoff` and the tools that
[tools/README.rst](tools/README.rst) lists with their versions; the Makefile
takes their commands from `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench, coverage and mutants, flow through placement with its checks, equivalence, early sign-off, trial top, and the same runs of the patched model and testbench of release 2.1 |
| `make bench-random`, `make bench-watch`, `make check-bench-period-bad` | the bench from random starts and with the watch, at the period of `clk` in `design.json`, and the period script on a design whose `axi_clk` the bench can't make |
| `make place` | synthesis through detailed placement, spare cells and scan chains included |
| `make cell-budget` | standard cells and flops of each unit and the spare cells, synthesized and placed, from the two netlists |
| `make eco` | through routing, GDS and the two ECO rounds (shift-mode hold, then functional) |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, standalone SDC and scan chains in `build/smr/views`, of which the LEF, Liberty and SDC are also committed in `views/` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/smr.toml` and the own scripts, then the same for release 2.1 |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing `runs/signoff.csv` |
| `make spare-table` | the spare cell groups of the routed layout, checked, into `doc/spare_cells.rst` |
| `make mode-hold` | worst hold at FF of each mode and of each scan input, on the routed layout |
| `make clocks` | insertion delay and skew of flops, SRAMs and clock gates of each clock at SS and FF |
| `make path-classes` | worst setup and hold path of each class, placed and after the ECO rounds |
| `make repair-classes` | cells added after detailed placement, by class |
| `make picture-units`, `make picture-congestion`, `make picture-spares` | the placed cells coloured by unit, the overflow edges of the global routes, and the spare groups over the layout |
| `make check-own-bad`, `make check-utilization-bad`, `make check-notch-blockage-bad` | each own check on a bad input, which it must reject (the spare check among them) |
| `make trial-top` | the committed abstract and a stand-in front-end in its notch, placed and routed in a small top (`TRIAL_LEF`, `TRIAL_LIB`) |
| `make check-trial-top-bad` | the same on the release 1.0 abstract, which it must reject |
| `make eco-source`, `make eco-synth` | the 2.0 sources copied to `build/eco/src` with the patches of `eco/` applied, and their synthesis |
| `make eco-layout` | the release 2.1 change on the routed 2.0 database: derived, built from spares, routed with every other net held, GDS |
| `make eco-views` | the 2.1 views in `build/smr/views_eco`, of which the LEF, Liberty and SDC are also committed in `views_eco/` |
| `make signoff-eco` | `signoff run signoff/smr_eco.toml` and the own scripts on the 2.1 layout (part of `make signoff`) |
| `make eco-model`, `make eco-function`, `make eco-bench-random`, `make eco-bench-watch` | the patched model's tests and the patched testbench, as CI runs them |
| `make check-spares-used-bad`, `make check-match-gate-route-bad` | the spare check on a table that leaves out used spares, and the change's route stage on a patch that it can't route clean, each of which must be rejected (part of `make signoff-eco`) |
| `make timing-grade GRADE_PERIOD_NS=0.909`, `make check-grade-bad` | the routed 2.1 layout timed with `clk` at the period given and `axi_clk` at twice it (setup at SS with failing endpoints by cause, hold at FF, leakage at TT by threshold voltage) in `build/smr/grade/`, and its table script on a cut report, which it must reject |
| `make trial-top-eco`, `make picture-spares-eco`, `make picture-routed-eco` | the trial top on the 2.1 views, and pictures of the 2.1 layout |

`build/` may be a link to a scratch folder. Documents are in `doc/`: the
design specification (`plan.rst`), the interface, integration notes,
verification and the design review. Run records are in `runs/`.
