r23: the layouts of release 3.1, from the first to the one released
===================================================================

Run r23 is the layout study of release 3.1, which clocks each of the seven
SRAM macros through a gate of its own. Its trial layouts r23a to r23f were
built with ``make`` in build folders of their own on the RTL of commit
86ed339, with the flow changes named in each section; r23 itself is ``make
signoff THREADS=8`` on a clean clone of commit de6cab9, whose layout the
record and release runs rebuild byte for byte. Figures marked "sign-off"
come from ``signoff run signoff/smr_fast.toml``, those marked "router" from
the flow's own timer on the named stage.

Baseline: the 3.0 layout
------------------------

The power check of commit 3c656f5, which adds the SRAMs and each macro's
clock-pin power and duty, was run on the released 3.0 layout (run r22's
``eco.def`` and ``eco.spef``) at 0.909 ns and TT:

.. list-table:: Release 3.0 by window (mW)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Window
     - Cells
     - SRAMs
     - Block
     - Macros
   * - idle
     - 1.461
     - 21.595
     - 23.057
     - each 2.956 on its clock pin and 0.129 leakage; clock duty 100%,
       chip enable 0%
   * - ingest-only
     - 2.006
     - 21.596
     - 23.602
     - as idle; chip enable 0.42% (point buffer 1) and 1.66% (pose table)
   * - full load
     - 17.246
     - 22.041
     - 39.287
     - clock pins as idle; data pins 0.002 to 0.005 and output switching
       0.075 to 0.152 per map bank; chip enable 62 to 66% (map banks) and
       6.7% (point buffer 0)

All four new bounds were missed (SRAMs in idle 21.595 against 1.0 mW; block
23.057, 23.602 and 39.287 against 3.0, 4.0 and 32.0 mW) and both ratios met
(8.5% and 11.6%). The SRAMs' clock pins alone draw 20.693 mW in every
window. The timer's own macro group reads 21.617, 21.618 and 21.638 mW: it
gives an ungated macro clock pin the clock's rate and no output switching,
where the check counts the simulated edges and adds the outputs' switching
(0.43 mW at full load).

r23a: the first 3.1 layout
--------------------------

The RTL gates and the new clock tree stage (each memory's gate hung on the
register tree at the memory's target less the gate and its buffer, the
buffer to the pin), with the first choice of a feed taking the gate and
buffer as 47 ps. Both trees built, and the memories came within 49.9 ps of
their targets against a tree step of 51.0 ps: the gate and buffer took 70
to 83 ps from the gate's clock pin to the memory's. Setup +37.1 ps (router),
hold +4.61 ps functional and +2.69 ps shift (``make mode-hold``), gate
enables +178.7 ps at worst (map bank 3, routed grade). The sign-off's
``power`` gave 68.368 mW at full load. The repaired global route left three
gcell edges one track over their derated capacity, all at map bank 0's
west face (x 182.4 to 183.5 um, y 69 to 75 um), where the first route had
one elsewhere.

The overflow over map bank 0
----------------------------

Map bank 1's pins face the channel between the pair, and map bank 0 lies
between that channel and the core. Over a macro M6 is the only horizontal
routing layer, since the macros block M1 to M4. In the placed netlist of
r23a 780 of map bank 1's 1,060 named cells stood west of map bank 0, and
304 nets had pins on both sides of it below its top edge: 233 of them
anonymous logic, 62 with a bank 1 register, 9 with a bank 1 macro pin. Their
ends lay mostly between y = 54 and 84 um (259 of 304), which puts about six
crossings in each gcell row of that band against a derated M6 capacity of
six. Three changes aimed at that cause were tried, and none removed it:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Layout
     - Change
     - Result
   * - r23b
     - map bank 1's and map bank 2's named cells (1,060 each) held in the
       channel beside their pins by a placement region
     - their logic stayed outside and was stretched across the macro:
       placed -271.8 ps (r23a -62.0), global route -904.6 ps with 8,701
       edges over; stopped
   * - r23c
     - the keep-out strip along the pins of map banks 0 and 3 widened from
       4 to 8 um
     - 1 edge over at the first route and 2 after repair, now at map bank
       0's east face (x 214.9 to 216.0 um, y 75.2 um)
   * - r23d
     - map banks 1 and 2 held in the channel with the logic that only they
       feed or that only feeds them (4,317 and 4,332 cells)
     - placed -141.5 ps, -93.3 ps after the tree, -60.6 ps on the global
       routes; 8 edges over at the first route, at map bank 0's west face
       (y 80 to 84 um) and at x 140 to 146 um; stopped

In r23d the slice's own inputs and outputs, about 400 by the bank's ports,
cross the macro in place of the 304 nets of r23a, and timing fell to
-93.3 ps after the tree, so a slice held in the channel costs more than it
saves at 1.1 GHz. The flow of the release keeps the placement of r23a, and
the overflow stays open (Release notes, Release 3.1).

r23e: the feed estimate and the released layout
-----------------------------------------------

With the gate and buffer taken as 75 ps at the first choice of a feed
(``macro_gate_delay`` 53 ps beside ``macro_buffer_delay`` 22 ps), every
memory came within 30.3 ps of its target (r23a: 49.9 ps). That layout is the
released one: r23e at seven threads and r23 at eight gave the same tree
stage to the tenth of a picosecond, and the record and release runs rebuild
r23's DEF. Its first global route put one track too many on every gcell
edge of one row across map bank 0 (61 edges, y = 72.39 to 72.96 um), and
the repaired route left 7 edges over at map bank 0's west face (x 182.4 to
184.1 um, y 69.5 and 79.2 um) and one at x 189.8 um, all with free tracks;
detailed routing left no violation.

r23f: the hold rounds
---------------------

After the functional eco round both modes are timed afresh, one session
each, and a mode under the goal gets a round of its own. On r23 both modes
read +4.073 ps after the functional round, so no round ran. To see a round
work, the same stage was run on a trial layout of the same flow with a goal
of 5 ps (``HOLD_GOAL_PS=5``):

.. code-block:: text

   after round 0: func 4.277 ps, shift 4.277 ps
   round 1: hold repair in shift
   after round 1: func 6.481 ps, shift 6.481 ps
   both modes at 5.0 ps or more

An earlier form of the round kept only the 9 ps of uncertainty of the other
rounds, mended nothing above 1 ps and ran again with the same slack; the
round now keeps the goal in hand on top, and the stage stops after a round
that changes no hold slack.

r23: sign-off of the candidate
------------------------------

``make signoff THREADS=8`` on a clean clone of de6cab9 gave ``SIGNOFF FAIL
smr_fast: 28 passed; failed: rebuilt, record``. The views of 3.1 were not
yet committed (``rebuilt``: the LEF equal, the Liberty and SDC new), and
the record still held 3.0's ``power_mw`` of 79.242 mW against 68.243 mW.
Every other check passed: setup +30.2 ps, hold +4.073 ps, ``goals`` 3 of 3,
DRC with no judged marker on 135 windows. The views were committed from this
build (291d4b7) and the record renewed by run r24.

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 68.243, recorded as 79.242 (within 1.58)
   PASS  goals        3 of 3 items passed, 0 s

Not checked here: the sign-off of r23a to r23e (only r23a's ``power`` and
r23's full run were made), and detailed routing of r23b and r23d, which
were stopped at the global route.
