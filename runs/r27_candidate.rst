r27: the 3.2 candidate, its sign-off and the DRC draws on it
============================================================

Run r27 cloned the repository at commit e917f8b, the floorplan of trial j1
of run r26 as committed, into an empty folder, linked an empty build folder,
and ran ``make signoff THREADS=8``. It built the layout from the RTL with
the same routed DEF as trial j1 (built at four threads), ran the sign-off
and every own script, and exited 1 after 57 minutes, since the views
of 3.2 were not yet committed::

   SIGNOFF FAIL smr_fast (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the LEF equal and the Liberty and SDC new; ``record``
passed 18 of 18 against the rows of 3.1, within their tolerances. Every
other check and every own script passed, among them the new band check
(no gcell edge over after either global route, no row or band over a
memory), the power check (2.172, 2.801 and 28.139 mW) and the floorplan
check with bank 0 against the notch and the 10 um channel. The views were
committed from this build (56c5a15), with the placed-cell row of
``signoff/pending`` and the spare table (88b820d). ``runs/r27_signoff.txt``
holds the check lines, notes and verdicts of the log. The class grades of
the release notes (``make timing-grade GRADE_PERIOD_NS=0.85``, routed, and
the tree stage's grade) and the pictures were made on this build.

DRC draws
---------

The GDS of this build, which runs r28 and r29 rebuild, was checked with
``signoff run signoff/smr_fast.toml -j 2 --only drc --seed N`` for N from 2
to 17, each with its own ``--out`` in a scratch folder, up to seven side by side; below, "default" is the draw of the sign-off itself (``build/signoff/smr_fast``). Seeds 2 to 4
ended before the record run r28 began; seeds 5 to 17 ran beside it. No draw
judged a marker. ``flow/drc_windows.py`` counts the windows that the draws
checked, in the order of the draws, with the memories read from the layout:

.. code-block:: text

   grid 28 x 24 windows of 9.990 x 9.720 um: 110 in the notch, 562 that hold layout (22 across the notch edge, 113 in a memory, 427 in the logic)
   default: window129.gds has no layout of its own: it holds only a tap at (262.87, 127.03) um beside the notch
   default: 134 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 134 of 562
   seed 2: window129.gds has no layout of its own: it holds only a tap at (167.72, 160.25) um beside the notch
   seed 2: window131.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 2: 133 windows with layout, 2 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 188 of 562
   seed 3: window132.gds has no layout of its own: it holds only a tap at (167.72, 160.25) um beside the notch
   seed 3: window134.gds has no layout of its own: it holds only a tap at (200.50, 126.77) um beside the notch
   seed 3: 133 windows with layout, 2 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 218 of 562
   seed 4: window132.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 4: window133.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 4: window134.gds has no layout of its own: it holds only a tap at (262.87, 127.03) um beside the notch
   seed 4: 132 windows with layout, 3 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 237 of 562
   seed 5: window134.gds has no layout of its own: it holds only a tap at (167.72, 160.25) um beside the notch
   seed 5: 134 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 249 of 562
   seed 6: window127.gds falls on window (9, 17) of another stream
   seed 6: window131.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 6: 133 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 262 of 562
   seed 7: window130.gds falls on window (13, 23) of another stream
   seed 7: window131.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 7: window133.gds falls on window (3, 11) of another stream
   seed 7: window134.gds falls on window (13, 23) of another stream
   seed 7: 131 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 273 of 562
   seed 8: window132.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 8: window133.gds has no layout of its own: it holds only one cell at (132.25, 228.29) um, beside a memory or the die edge
   seed 8: 133 windows with layout, 2 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 281 of 562
   seed 9: window129.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 9: window130.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 9: 133 windows with layout, 2 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 286 of 562
   seed 10: window128.gds falls on window (9, 18) of another stream
   seed 10: window130.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 10: window131.gds has no layout of its own: it holds only a tap at (200.50, 126.77) um beside the notch
   seed 10: window132.gds has no layout of its own: it holds only a tap at (167.72, 179.69) um beside the notch
   seed 10: window134.gds has no layout of its own: it holds only a tap at (167.72, 160.25) um beside the notch
   seed 10: 130 windows with layout, 4 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 294 of 562
   seed 11: 135 windows with layout, 0 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 301 of 562
   seed 12: window134.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 12: 134 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 305 of 562
   seed 13: window134.gds has no layout of its own: it holds only a tap at (167.72, 160.25) um beside the notch
   seed 13: 134 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 307 of 562
   seed 14: window133.gds has no layout of its own: it holds only a tap at (279.67, 126.77) um beside the notch
   seed 14: 134 windows with layout, 1 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 309 of 562
   seed 15: window129.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 15: window132.gds has no layout of its own: it holds only a tap at (279.67, 126.77) um beside the notch
   seed 15: window134.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 15: 132 windows with layout, 3 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 314 of 562
   seed 16: window131.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 16: window132.gds has no layout of its own: it holds only a tap at (167.72, 183.47) um beside the notch
   seed 16: window133.gds has no layout of its own: it holds only a tap at (167.72, 160.25) um beside the notch
   seed 16: window134.gds has no layout of its own: it holds only a tap at (237.92, 126.77) um beside the notch
   seed 16: 131 windows with layout, 4 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 315 of 562
   seed 17: 135 windows with layout, 0 streams with one cell alone, 0 judged markers, drc pass; windows with layout drawn so far: 320 of 562
   together: 320 of the 562 windows that hold layout (up to 5 more, for the streams that fell on the window of another), and 29 streams that held one cell alone
   never drawn: 242: 113 in a memory, 13 across the notch edge, 116 in the logic

Not run here: the mutants check's seed-2 draw and ``make check-own-bad``.
