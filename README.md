# Suitable-SMR

Suitable-SMR is the lidar scan-to-map registration engine of a robotaxi
localization processor, delivered as the flat ASAP7 hard macro `smr` at
1.0 GHz. It de-skews each lidar sweep into one of two point buffers, and on
each iteration transforms every point by the current pose, finds the nearest
surfel among the eight voxels around it in a hashed map of four SRAM banks,
and adds the point-to-plane normal equations into 27 exact sums that a CPU
reads over AXI4-Lite. It holds seven SRAM macros in an L-shaped outline whose
northeast notch takes the lidar front-end.

<img src="runs/r11_layout.png" alt="Routed layout of smr after the edge ECO, run r11" width="360">

## Release

**Release 1.1 is commit 351469e.** Run r12, `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty
build, gave `SIGNOFF PASS smr: 31 passed`, with `frozen` passing, and every
own script passed (`runs/r12_release.rst`). The release is a metal-only ECO
of release 1.0 that makes the abstract usable by the chip's top: the notch pins touch the notch edges, the LEF
gives the L as an `OVERLAP` polygon, every signal pin can be reached past
the obstructions, and the M9 straps end inside the die. No cell, placement
or base layer changed, and the sign-off's `frozen` check holds the layout
to release 1.0 (runs r11 and r12, `runs/r11_edges.rst`). `make signoff`
from an empty build gives release 1.1.

**Release 1.0 is commit 2c55453.** Run r10, `make signoff THREADS=8
SIGNOFF_ARGS=--release` from a clean checkout of that commit with an empty
build, gave `SIGNOFF PASS smr: 30 passed` and every own script passed
(`runs/r10_release.rst`). The flow still builds its routed DEF byte for byte
as the start of the edge ECO.

[doc/release.rst](doc/release.rst) lists the changes, the delivered views
with their SHA-256 and the open items of both releases.

## Status

**Signed off.** Run r11, `make signoff THREADS=8` on the edge ECO at commit
1665dd2, gave `SIGNOFF PASS smr: 31 passed`, with `frozen` passing against
the release 1.0 layout (0 cells added, removed, resized or moved, 66 nets
changed), and every own script passed but the floorplan check, which still
asked for an unbroken notch blockage and was corrected at 6074474
(`runs/r11_edges.rst`). The figures below are those of r09 and r10 (commits
104c00a and 2c55453); r11 and the release run r12 (commit 351469e) repeated
every one of them to the stated digits but the VSS drop, and
`runs/signoff.csv` holds the recorded figures. `runs/r08_closure.rst`
records the changes since r03.

RTL freeze: the RTL is frozen at commit 19a0819. Later RTL changes need a
reason from a sign-off report, a review or a failing test; the two since
then (34-bit sums, the last fill slot) removed cells that served no function
(Design specification, Cell budget).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, setup slack >= 0 | +47.4 ps | r09 sign-off |
| hold at FF, 8 ps uncertainty | >= 0 | +4.4 ps functional, +0.5 ps in shift (`scan_in[3]`) | r09 sign-off |
| scan shift at SS, worst setup | 100 MHz | +477 ps | r09 sign-off |
| one 1,024-point iteration, half-full map | 4,000 cycles at an issue interval of 3 | 3,109 cycles | r09 sign-off bench |
| latency, point-buffer read to accumulator | 20 cycles at most | 20 cycles | testbench assertion |
| placed standard cells | about 52,000 (planned 57,000, Design specification, Cell budget) | 53,206 synthesized, 56,665 placed, 61,860 routed | r09 |
| utilization over the L core, routed | 52 to 54% | 52.2% of 53,411 um2 | r09 floorplan check |
| die area (bounding box of the L) | at most 66,600 um2 | 65,253 um2 (279.72 x 233.28 um) | r09 sign-off |
| signal layers | M1 to M7 | M2 to M7 used | r09 sign-off |
| SLVT share of cells | at most 25% | 0% | r09 own check |
| flops behind clock gates | at least 90% | 98.83% | r09 own check |
| idle power / full load, standard cells at TT | at most 15% | 8.1% (1.285 of 15.807 mW) | r09 own check |
| ingest-only power / full load | at most 30% | 11.4% (1.795 of 15.807 mW) | r09 own check |
| static IR drop per rail | 3% | VDD 1.88%, VSS 1.93% (1.92% in r11) | r09 sign-off |
| total power at TT, full load | | 75.49 mW, of it 58.62 mW in SRAMs | r09 sign-off |
| DRC and LVS | clean | 0 judged DRC markers; LVS matched (wiring traced to the cell pins, since the kit has no device-level deck) | r09 sign-off |
| scan | 8 chains | 8 chains of 1,309 or 1,310 flops, all flushed | r09 own check |
| global-route overflow before detailed routing | 0 | 4 gcell edges (18 in r03) | r09 |
| routed over placed standard cells | about 10% | +9.2% (+17.8% in r03) | r09 |

SRAM timing and power rest on typical-only views, and the SRAM power on the
stated 6 mW and 2 mW, so those figures are estimates.

## Open items

- The placed cell count, 56,665, is 9% above the requirements' estimate of
  about 52,000 at the chosen issue interval of 3 (run r01 chose the interval
  nearer the estimate). The Design specification, Cell budget, gives the
  count by unit and corrects the planned size to 57,000 placed cells. It
  stands in `signoff/pending`, the project's list of open items.
- Global routing before detailed routing ends with 4 gcell edges one track
  over their derated capacity (18 in r03). Two lie over map bank 0, where
  bank 1's pin wires cross it on M6, one at bank 0's pin edge and one beside
  point buffer 1; the detailed router finishes with no violation. Three
  attempts are in `runs/r08_closure.rst`, and the item stands in
  `signoff/pending`.
- Setup at SS is +47.4 ps, short of the +50 ps aimed at for the closure. The
  worst path is a multiplier of the transform behind two clock gates, where
  the clock derate on 395 ps of insertion takes most of the margin
  (`runs/r08_closure.rst`).
- Hold of the scan-in ports in shift mode at FF is +0.5 ps. The flow repairs
  hold in functional mode only, so only the sign-off times it.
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
- The rails of the first and last rows, with their cells' wells and the rail
  via stacks up to M5, cross the south and north edges by at most 25 nm,
  because the rows start at the die edge and the kit's cells are drawn
  centred on the row boundary. A metal-only change cannot move them.
- The layout has no spare cells, so a logic fix needs a release that places
  cells again. Hold repair in shift mode and the placed cell count also wait
  for such a release.

## Using it

The project needs the installed sign-off command `signoff` and the tools that
[tools/README.rst](tools/README.rst) lists with their versions; the Makefile
takes their commands from `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench, coverage and mutants, flow through placement with its checks, equivalence, early sign-off, trial top |
| `make place` | synthesis through detailed placement |
| `make cell-budget` | standard cells and flops of each unit, synthesized and placed, from the two netlists |
| `make eco` | through routing, GDS and the ECO round (the routed layout of release 1.0) |
| `make edges` | the edge ECO on it and its GDS (release 1.1) |
| `make views` | GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, standalone SDC and scan chains in `build/smr/views`, of which the LEF, Liberty and SDC are also committed in `views/` |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/smr.toml` and the own scripts |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing `runs/signoff.csv` |
| `make clocks` | insertion delay and skew of flops, SRAMs and clock gates of each clock at SS and FF |
| `make path-classes` | worst setup path of each class, placed and after the ECO round |
| `make repair-classes` | cells added after detailed placement, by class |
| `make picture-units`, `make picture-congestion` | the placed cells coloured by unit, and the overflow edges of the global routes |
| `make check-own-bad`, `make check-utilization-bad`, `make check-notch-blockage-bad` | each own check on a bad input, which it must reject |
| `make trial-top` | the committed abstract and a stand-in front-end in its notch, placed and routed in a small top (`TRIAL_LEF`, `TRIAL_LIB`) |
| `make check-trial-top-bad` | the same on the release 1.0 abstract, which it must reject |

`build/` may be a link to a scratch folder. Documents are in `doc/`: the
design specification (`plan.rst`), the interface, integration notes,
verification and the design review. Run records are in `runs/`.
