diff --git a/design.json b/design.json
index 6f93702..83de6eb 100644
--- a/design.json
+++ b/design.json
@@ -63,14 +63,14 @@
       "+test=ingest",
       "+test=idle",
       "+test=map_ops",
-      "+test=spill_bank",
-      "+test=edges",
+      "+test=spill_bank +then=edges",
       "+test=ground",
       "+test=errors",
       "+test=sweeps",
       "+test=reset_core",
       "+test=reset_axi",
-      "+test=nearest"
+      "+test=nearest",
+      "+test=match_gate"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/README.rst b/model/README.rst
index 070a768..4b58bfc 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,8 +33,10 @@ returns its outcome (``insert``, ``update``, ``spill``, ``drop``,
 ``delete``, ``delete spilled`` or ``missed``). ``Smr.point_stream`` takes one
 64-bit point word with the pose table of the current sweep, and
 ``Smr.sweeps`` lists the stored points of every finished sweep.
-``Smr.iterate`` returns the sums in register order, ``MATCHED`` and the
-spill reissues of each bank.
+``Smr.write_match_gate`` writes ``MATCH_GATE``, and ``Smr.iterate`` stands
+for an accepted ``START``. It copies the gate, and returns the sums in
+register order, ``MATCHED`` and the spill reissues of each bank. ``ID_VALUE``
+is the value of ``ID``.
 
 The map state can be inspected directly. ``Smr.map.row(bank, row)`` gives a
 ``Row`` with its two ``Slot`` objects and its spill count, and ``Row.word()``
@@ -98,6 +100,9 @@ fixed number of digits.
    * - ``bound.hex``
      - 8
      - ``nearest`` only, the largest ``ITER_CYCLES`` of each iteration
+   * - ``gate.hex``
+     - 8
+     - ``match_gate`` only, the ``GATE`` that each iteration runs with
 
 Cases
 -----
@@ -165,6 +170,15 @@ Cases
        boundary, in each bank and at each probe in four blocks.
      - matched 1,024, no reissues, 517 choices that a y term 512 short would
        change
+   * - ``match_gate``
+     - 204 points, each in its own cell of 3 x 3 x 3 voxels, so no block
+       reaches another cell's surfels. 72 points have one surfel at 1 unit
+       below, at and 1 unit above each bound, in every bank and probe. 68
+       have one surfel in each 128-unit step of the distance up to 2,175 in
+       every bank, 48 have two to four surfels with the nearest within 6
+       units of a bound, and 16 have none. Every surfel has a home row of its
+       own. Five iterations with ``GATE`` 0, 3, 1, 2 and 0.
+     - matched 188, 22, 112, 70, 188
 
 Iteration bound
 ---------------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 60f10b0..505f8d0 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -248,6 +248,7 @@ class Case:
         self.scratch = m.Smr()
         self.notes = []
         self.cycle_margin = None
+        self.gated = False
 
     def command(self, centroid, normal, delete=False, keep_drops=True, junk=0):
         word = m.map_word(centroid, normal, delete) | junk << 108
@@ -267,8 +268,8 @@ class Case:
         self.tables.append(table)
         self.sweeps.append(list(words) + [end])
 
-    def add_iteration(self, sweep, pose):
-        self.iterations.append((sweep, pose))
+    def add_iteration(self, sweep, pose, gate=0):
+        self.iterations.append((sweep, pose, gate))
 
     def run(self):
         model = m.Smr()
@@ -277,7 +278,10 @@ class Case:
         for sweep, words in enumerate(self.sweeps):
             for word in words:
                 model.point_stream(word, self.tables[sweep])
-        results = [model.iterate(model.sweeps[sweep], pose) for sweep, pose in self.iterations]
+        results = []
+        for sweep, pose, gate in self.iterations:
+            model.write_match_gate(gate)
+            results.append(model.iterate(model.sweeps[sweep], pose))
         return model, results
 
     def write(self, root):
@@ -302,8 +306,8 @@ class Case:
         write_hex(folder / "map.hex", self.map_words, 32)
         write_hex(folder / "pose.hex", [pose.entry() for table in self.tables for pose in table], 64)
         write_hex(folder / "points.hex", words, 16)
-        write_hex(folder / "iter.hex", [sweep for sweep, _ in self.iterations], 8)
-        write_hex(folder / "next_pose.hex", [value for _, pose in self.iterations for value in pose.registers()], 8)
+        write_hex(folder / "iter.hex", [sweep for sweep, _, _ in self.iterations], 8)
+        write_hex(folder / "next_pose.hex", [value for _, pose, _ in self.iterations for value in pose.registers()], 8)
         expect = []
         for result in results:
             expect += result.sums + [result.matched]
@@ -312,6 +316,8 @@ class Case:
         write_hex(folder / "sweep_points.hex", [len(sweep) for sweep in model.sweeps], 8)
         if self.cycle_margin is not None:
             write_hex(folder / "bound.hex", [cycle_bound(model.map, r.points, self.cycle_margin) for r in results], 8)
+        if self.gated:
+            write_hex(folder / "gate.hex", [gate for _, _, gate in self.iterations], 8)
         size = sum(path.stat().st_size for path in folder.glob("*.hex"))
         return model, results, size
 
@@ -974,7 +980,147 @@ def nearest():
     return case
 
 
-CASES = [workload, ingest, map_ops, spill_bank, edges, ground, errors_case, sweeps, nearest]
+# match gate
+
+GATE_ORDER = (0, 3, 1, 2, 0)
+
+
+def axis_reach(offset, step):
+    # distances along one axis from a point at this offset in its voxel to a
+    # centroid in the own voxel (step 0) or in the neighbour the block takes
+    if step == 0:
+        return 0, max(offset, 511 - offset)
+    if step > 0:
+        return 512 - offset, 1023 - offset
+    return offset + 1, offset + 512
+
+
+def split_distance(rng, total, ranges):
+    parts = [low for low, _ in ranges]
+    rest = total - sum(parts)
+    order = [0, 1, 2]
+    rng.shuffle(order)
+    for index, axis in enumerate(order):
+        room = ranges[axis][1] - ranges[axis][0]
+        later = sum(ranges[a][1] - ranges[a][0] for a in order[index + 1:])
+        take = rng.randint(max(0, rest - later), min(room, rest))
+        parts[axis] += take
+        rest -= take
+    assert rest == 0
+    return parts
+
+
+def gate_surfel(rng, cell, offset, bank, probe, distance):
+    steps = [1 if o >= 256 else -1 for o in offset]
+    key_steps = [
+        0 if cell[0] & 1 == bank & 1 else steps[0],
+        0 if cell[1] & 1 == bank >> 1 else steps[1],
+        0 if probe == "A" else steps[2],
+    ]
+    ranges = [axis_reach(o, s) for o, s in zip(offset, key_steps)]
+    if not sum(low for low, _ in ranges) <= distance <= sum(high for _, high in ranges):
+        return None
+    local = []
+    for o, s, part in zip(offset, key_steps, split_distance(rng, distance, ranges)):
+        if s > 0:
+            local.append(o + part)
+        elif s < 0:
+            local.append(o - part)
+        else:
+            sides = [c for c in (o - part, o + part) if 0 <= c <= 511]
+            local.append(rng.choice(sides))
+    key = tuple(c + s for c, s in zip(cell, key_steps))
+    centroid = tuple(c * 512 + v for c, v in zip(cell, local))
+    assert m.voxel_of(centroid) == key and m.bank_of(key) == bank
+    return key, centroid
+
+
+def match_gate():
+    rng = random.Random(1010)
+    case = Case("match_gate")
+    bounds = [bound for bound in m.GATE_BOUNDS if bound is not None]
+
+    # one surfel a point, at each bound and one unit either side, in each bank
+    # and probe, then across every 128-unit step of the distance up to 2,175;
+    # probe A keeps z in the own voxel and cannot reach the far steps
+    specs = []
+    for bound in bounds:
+        for bank in range(m.BANKS):
+            for probe in "AB":
+                for delta in (-1, 0, 1):
+                    specs.append([(bank, probe, bound + delta)])
+    for step in range(17):
+        for bank in range(m.BANKS):
+            probe = "B" if step >= 12 else rng.choice("AB")
+            specs.append([(bank, probe, 128 * step + rng.randint(0, 127))])
+
+    # several surfels a point, the nearest close to a bound
+    pairs = [(bank, probe) for bank in range(m.BANKS) for probe in "AB"]
+    for _ in range(48):
+        chosen = rng.sample(pairs, rng.randint(2, 4))
+        first = rng.choice(bounds) + rng.randint(-6, 6)
+        distances = [first] + rng.sample(range(first + 1, first + 600), len(chosen) - 1)
+        specs.append([(bank, probe, distance) for (bank, probe), distance in zip(chosen, distances)])
+    specs += [[] for _ in range(16)]
+
+    # cells 3 voxels apart, so no block reaches into another cell's surfels;
+    # every key gets a home row of its own and nothing spills
+    cells = [(x, y, z) for x in range(-27, 28, 3) for y in range(-27, 28, 3) for z in range(-9, 10, 3)]
+    rng.shuffle(cells)
+    rows = set()
+    points = []
+    nearest_distance = []
+    for spec in specs:
+        for cell in list(cells):
+            for _ in range(40):
+                offset = tuple(rng.randint(0, 511) for _ in range(3))
+                placed = [gate_surfel(rng, cell, offset, bank, probe, d) for bank, probe, d in spec]
+                if None not in placed:
+                    break
+            else:
+                continue
+            homes = {(m.bank_of(key), m.home_row(key)) for key, _ in placed}
+            if len(homes) < len(placed) or homes & rows:
+                continue
+            break
+        else:
+            raise RuntimeError(f"no cell for {spec}")
+        cells.remove(cell)
+        rows |= homes
+        for key, centroid in placed:
+            assert case.command(centroid, random_normal(rng)) == "insert"
+        points.append(centroid_of(cell, offset))
+        nearest_distance.append(min((d for _, _, d in spec), default=None))
+
+    order = list(range(len(points)))
+    rng.shuffle(order)
+    points = [points[i] for i in order]
+    nearest_distance = [nearest_distance[i] for i in order]
+    words = []
+    for index, point in enumerate(points):
+        if index % 16 == 0:
+            words.append(m.marker_word(index))
+        words.append(m.point_word(point))
+    case.add_sweep(identity_table(), words)
+    for gate in GATE_ORDER:
+        case.add_iteration(0, m.IDENTITY, gate)
+    case.gated = True
+
+    model, results = case.run()
+    assert results[0].points == points
+    for point, distance in zip(points, nearest_distance):
+        found = m.nearest(model.map, point)
+        assert (found is None and distance is None) or m.l1_distance(point, found.centroid()) == distance
+    for gate, result in zip(GATE_ORDER, results):
+        bound = m.GATE_BOUNDS[gate]
+        expected = sum(1 for d in nearest_distance if d is not None and (bound is None or d < bound))
+        assert result.matched == expected, (gate, result.matched, expected)
+    assert len({result.matched for result in results}) == 4
+    case.notes.append(f"{len(points)} points, {len(case.map_words)} surfels, gates {' '.join(map(str, GATE_ORDER))}")
+    return case
+
+
+CASES = [workload, ingest, map_ops, spill_bank, edges, ground, errors_case, sweeps, nearest, match_gate]
 
 
 # figures for the iteration bound and the drop rate
diff --git a/model/smr_model.py b/model/smr_model.py
index e08b55b..71bf2ed 100644
--- a/model/smr_model.py
+++ b/model/smr_model.py
@@ -16,6 +16,9 @@ COUNTER_MAX = 0xFFFF
 VOXEL_MIN = -1024
 VOXEL_MAX = 1023
 
+ID_VALUE = 0x534D5202
+GATE_BOUNDS = (None, 512, 256, 128)
+
 HESSIAN_PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]
 
 
@@ -396,6 +399,13 @@ def nearest(surfel_map, point, reissues=None):
     return best
 
 
+def gated(point, surfel, gate):
+    bound = GATE_BOUNDS[gate]
+    if surfel is None or bound is None:
+        return surfel
+    return surfel if l1_distance(point, surfel.centroid()) < bound else None
+
+
 def jacobian(point, centroid, normal, errors):
     qx, qy, qz = point
     nx, ny, nz = normal
@@ -434,6 +444,7 @@ class Smr:
         self.deskew = Deskew(self.errors)
         self.dropped_inserts = 0
         self.outcomes = []
+        self.match_gate = 0
 
     @property
     def error(self):
@@ -466,7 +477,12 @@ class Smr:
     def point_stream(self, word, table):
         self.deskew.take(word, table)
 
+    def write_match_gate(self, value):
+        self.match_gate = value & 3
+
+    # the call stands for an accepted START, which copies GATE with the pose
     def iterate(self, points, pose):
+        gate = self.match_gate
         sums = [0] * 27
         matched = 0
         reissues = [0] * BANKS
@@ -474,7 +490,7 @@ class Smr:
         for point in points:
             q = apply_pose(pose, point, self.errors)
             transformed.append(q)
-            surfel = nearest(self.map, q, reissues)
+            surfel = gated(q, nearest(self.map, q, reissues), gate)
             if surfel is None:
                 continue
             terms, residual = jacobian(q, surfel.centroid(), surfel.normal, self.errors)
diff --git a/model/test_model.py b/model/test_model.py
index 5ad9973..228fa9e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -350,6 +350,110 @@ def test_single_point_sums():
     assert result.sums[21:] == [-6 * t for t in terms]
 
 
+# match gate
+
+def surfel_at(model, point, distance):
+    # in the point's own voxel, short of the voxel's low corner on every axis
+    parts = [min(distance, 300), min(max(distance - 300, 0), 300), max(distance - 600, 0)]
+    centroid = tuple(p - d for p, d in zip(point, parts))
+    assert m.voxel_of(centroid) == m.voxel_of(point)
+    model.map_command(m.map_word(centroid, (9000, -12000, 16384)))
+    assert m.l1_distance(point, centroid) == distance
+
+
+def spread_model(distances):
+    model = m.Smr()
+    points = []
+    # the identity pose scales by 32767/32768, which rounds back to the point only
+    # below 16,384 units
+    for index, distance in enumerate(distances):
+        point = (512 * (3 * index - 27) + 300, 300, 300)
+        surfel_at(model, point, distance)
+        points.append(point)
+    return model, points
+
+
+SPREAD = [0, 1, 100, 127, 128, 129, 200, 255, 256, 257, 300, 400, 511, 512, 513, 700, 850]
+
+
+def test_id_and_gate_field():
+    assert m.ID_VALUE == 0x534D5202
+    model = m.Smr()
+    assert model.match_gate == 0
+    model.write_match_gate(0xFFFFFFFF)
+    assert model.match_gate == 3
+    model.write_match_gate(0xFFFFFFFE)
+    assert model.match_gate == 2
+    model.write_match_gate(0x4)
+    assert model.match_gate == 0
+
+
+@pytest.mark.parametrize("gate", [1, 2, 3])
+@pytest.mark.parametrize("delta", [-1, 0, 1])
+def test_gate_bound(gate, delta):
+    bound = m.GATE_BOUNDS[gate]
+    model, points = spread_model([bound + delta])
+    taken = model.iterate(points, m.IDENTITY)
+    model.write_match_gate(gate)
+    result = model.iterate(points, m.IDENTITY)
+    assert taken.matched == 1 and any(taken.sums)
+    if delta < 0:
+        assert (result.matched, result.sums) == (1, taken.sums)
+    else:
+        assert (result.matched, result.sums) == (0, [0] * 27)
+
+
+@pytest.mark.parametrize("gate, matched", [(0, 17), (1, 13), (2, 8), (3, 4)])
+def test_each_gate(gate, matched):
+    model, points = spread_model(SPREAD)
+    model.write_match_gate(gate)
+    result = model.iterate(points, m.IDENTITY)
+    assert result.matched == matched
+    bound = m.GATE_BOUNDS[gate]
+    kept = [p for p, d in zip(points, SPREAD) if bound is None or d < bound]
+    model.write_match_gate(0)
+    assert model.iterate(kept, m.IDENTITY).sums == result.sums
+
+
+def test_gate_zero_unchanged():
+    rng = random.Random(11)
+    model = m.Smr()
+    for _ in range(300):
+        centroid = tuple(rng.randint(-4000, 4000) for _ in range(3))
+        normal = tuple(rng.randint(-20000, 20000) for _ in range(3))
+        model.map_command(m.map_word(centroid, normal))
+    points = [tuple(rng.randint(-4000, 4000) for _ in range(3)) for _ in range(512)]
+    pose = m.Pose((32700, -1500, 0, 1500, 32700, 0, 0, 0, 32767), (40, -25, 3))
+    before = model.iterate(points, pose)
+    model.write_match_gate(3)
+    closed = model.iterate(points, pose)
+    model.write_match_gate(0)
+    after = model.iterate(points, pose)
+    assert (after.sums, after.matched) == (before.sums, before.matched)
+    assert closed.matched < before.matched
+    assert before.matched == sum(1 for q in before.points if m.nearest(model.map, q) is not None)
+
+
+def test_gate_copied_at_start(monkeypatch):
+    model, points = spread_model(SPREAD)
+    model.write_match_gate(3)
+    closed = model.iterate(points, m.IDENTITY)
+
+    # a write after the first point must leave the running iteration alone
+    plain = m.nearest
+
+    def nearest_then_write(*args, **kwargs):
+        model.write_match_gate(0)
+        return plain(*args, **kwargs)
+
+    monkeypatch.setattr(m, "nearest", nearest_then_write)
+    during = model.iterate(points, m.IDENTITY)
+    monkeypatch.undo()
+    assert (during.sums, during.matched) == (closed.sums, closed.matched)
+    assert model.match_gate == 0
+    assert model.iterate(points, m.IDENTITY).matched == len(points)
+
+
 # generated cases
 
 def test_cases_are_current(tmp_path):
diff --git a/tb/README.rst b/tb/README.rst
index 0ef294b..68c384b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,10 @@ Runs
 
 Each run is one plusargs entry, ``+test=NAME``, with an optional
 ``+seed=N`` for the random gaps and stalls and ``+watchdog=N`` (cycles,
-400,000 by default).
+400,000 by default). ``+then=NAME`` runs a second test after the first, from
+a new power-up. The sign-off takes twelve plusargs entries at most, so it
+runs ``spill_bank`` and ``edges`` as one entry, ``+test=spill_bank
++then=edges``.
 
 .. list-table::
    :header-rows: 1
@@ -124,6 +127,17 @@ Each run is one plusargs entry, ``+test=NAME``, with an optional
        the pipeline latency), as Reference model, Iteration bound derives
        it. A reissue after a home-row hit would give a bank 4 probe cycles a
        point and fail the run.
+   * - ``match_gate``
+     - ``ID`` and the reset value of ``MATCH_GATE``, then five iterations
+       with the ``GATE`` of ``gate.hex`` (0, 3, 1, 2, 0), whose points have
+       their nearest surfels 1 unit below, at and 1 unit above each bound.
+       The first runs on the reset value. ``GATE`` 3 is written as
+       0xFFFFFFFF and must read 0x3, writes with a partial strobe must be
+       refused, and reads of its aliases and of an unaligned address must be
+       refused with read data 0. Each later ``GATE`` is written, with random
+       bits above bit 1, early in the iteration before it, which must still
+       run on the old value. ``STATUS`` must show the iteration busy after
+       that write.
 
 Power windows
 -------------
@@ -147,7 +161,7 @@ From the project root, with Verilator:
      --top-module smr_tb --Mdir build/tb -o bench sim/*.sv $(cat rtl/files.f) tb/smr_tb.sv
    build/tb/bench +test=workload +period_ns=1
 
-The twelve runs take about 4 seconds of processor time together. The bench
+The thirteen tests take about 5 seconds of processor time together. The bench
 also runs in the simulator described in ``tools/``, through these targets:
 
 .. list-table::
diff --git a/tb/smr_tb.sv b/tb/smr_tb.sv
index faec968..0417dca 100644
--- a/tb/smr_tb.sv
+++ b/tb/smr_tb.sv
@@ -14,13 +14,14 @@ module smr_tb;
   localparam logic [15:0] ADDR_SWEEP_POINTS = 16'h020;
   localparam logic [15:0] ADDR_FILL_POINTS  = 16'h024;
   localparam logic [15:0] ADDR_ITER_CYCLES  = 16'h028;
+  localparam logic [15:0] ADDR_MATCH_GATE   = 16'h02c;
   localparam logic [15:0] ADDR_POSE_DATA    = 16'h040;
   localparam logic [15:0] ADDR_POSE_WRITE   = 16'h060;
   localparam logic [15:0] ADDR_NEXT         = 16'h080;
   localparam logic [15:0] ADDR_SUM          = 16'h100;
   localparam logic [15:0] ADDR_MATCHED      = 16'h1d8;
 
-  localparam logic [31:0] ID_VALUE = 32'h534d_5201;
+  localparam logic [31:0] ID_VALUE = 32'h534d_5202;
 
   localparam logic [31:0] CTRL_START       = 32'h1;
   localparam logic [31:0] CTRL_RELEASE     = 32'h2;
@@ -121,6 +122,7 @@ module smr_tb;
 
   // run settings
   string       test_name;
+  string       then_name;
   real         period_ns;
   real         half_ns;
   int unsigned seed;
@@ -228,6 +230,7 @@ module smr_tb;
   logic [31:0]  next_pose [0:ITER_MAX*12-1];
   logic [47:0]  expect_mem [0:ITER_MAX*28-1];
   logic [31:0]  iter_bound [0:ITER_MAX-1];
+  logic [31:0]  iter_gate [0:ITER_MAX-1];
   bit           bounded;
   int unsigned  n_map;
   int unsigned  n_tables;
@@ -1132,6 +1135,15 @@ module smr_tb;
     bounded = 1;
   endtask
 
+  task automatic load_gates();
+    string path;
+    path = {"tests/cases/", case_name, "/gate.hex"};
+    for (int unsigned k = 0; k < ITER_MAX; k++) iter_gate[k] = 32'hdead_beef;
+    $readmemh(path, iter_gate);
+    for (int unsigned k = 0; k < n_iter; k++)
+      if (iter_gate[k] === 32'hdead_beef || $isunknown(iter_gate[k]) || iter_gate[k] > 3) fatal($sformatf("%s is missing, short or out of range", path));
+  endtask
+
   // a far insert whose rows no command of the case touches
   function automatic logic [127:0] spare_insert();
     logic [10:0] kx;
@@ -1695,7 +1707,7 @@ module smr_tb;
     start_up();
 
     // refused register accesses
-    unmapped = '{16'h002c, 16'h0030, 16'h003c, 16'h0064, 16'h007c, 16'h00b0, 16'h00fc, 16'h01dc,
+    unmapped = '{16'h0034, 16'h0030, 16'h003c, 16'h0064, 16'h007c, 16'h00b0, 16'h00fc, 16'h01dc,
                  16'h0200, 16'hfffc, 16'h0002, 16'h0101};
     foreach (unmapped[i]) begin
       read_expect_resp(unmapped[i], SLVERR, "unmapped read");
@@ -1861,6 +1873,54 @@ module smr_tb;
     check_final("sweeps");
   endtask
 
+  task automatic test_match_gate();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] noise;
+    int unsigned accept_edge;
+    load_case("match_gate");
+    load_gates();
+    if (n_iter < 3 || iter_gate[0] != 0 || iter_gate[1] != 3) fatal("the match_gate case must run GATE 0 and then GATE 3");
+    for (int unsigned k = 1; k + 1 < n_iter; k++)
+      if (iter_gate[k + 1] == iter_gate[k]) fatal($sformatf("iterations %0d and %0d of the match_gate case run the same GATE", k, k + 1));
+    start_up();
+    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
+    reg_expect(ADDR_MATCH_GATE, 0, 32'hffff_ffff, "MATCH_GATE after reset");
+    load_and_ingest(0, 0, 1);
+
+    // the reset value takes every nearest surfel
+    run_iteration(0, 0, "GATE 0 from reset");
+
+    // field and strobes
+    reg_write(ADDR_MATCH_GATE, 32'hffff_ffff);
+    reg_expect(ADDR_MATCH_GATE, 32'h3, 32'hffff_ffff, "MATCH_GATE after writing all ones");
+    write_expect(ADDR_MATCH_GATE, 32'h0, 4'h1, SLVERR, "partial strobe on MATCH_GATE");
+    write_expect(ADDR_MATCH_GATE, 32'h0, 4'he, SLVERR, "partial strobe on MATCH_GATE");
+    write_expect(ADDR_MATCH_GATE, 32'h0, 4'h0, SLVERR, "empty strobe on MATCH_GATE");
+    reg_expect(ADDR_MATCH_GATE, 32'h3, 32'hffff_ffff, "MATCH_GATE after refused writes");
+    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID with GATE 3");
+    read_expect_resp(ADDR_MATCH_GATE | 16'h0200, SLVERR, "alias of MATCH_GATE");
+    read_expect_resp(ADDR_MATCH_GATE | 16'hfe00, SLVERR, "alias of MATCH_GATE");
+    read_expect_resp(ADDR_MATCH_GATE | 16'h0002, SLVERR, "unaligned MATCH_GATE");
+
+    // each later GATE is written early in the iteration before it, with noise above bit 1
+    for (int unsigned k = 1; k < n_iter; k++) begin
+      write_next(k);
+      reg_expect(ADDR_MATCH_GATE, iter_gate[k], 32'hffff_ffff, "MATCH_GATE before START");
+      start_iteration(accept_edge);
+      if (k + 1 < n_iter) begin
+        noise = rand32();
+        reg_write(ADDR_MATCH_GATE, {noise[31:2], iter_gate[k + 1][1:0]});
+        reg_read(ADDR_STATUS, status);
+        if (!status[ST_ITER_BUSY]) err($sformatf("MATCH_GATE write not during iteration %0d (STATUS %h)", k, status));
+        reg_expect(ADDR_MATCH_GATE, iter_gate[k + 1], 32'hffff_ffff, "MATCH_GATE written during an iteration");
+      end
+      finish_iteration(k, accept_edge, 0, $sformatf("GATE %0d", iter_gate[k]));
+    end
+    check_final("match_gate");
+    reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID at the end");
+  endtask
+
   // resets
 
   task automatic core_reset_fall();
@@ -2192,23 +2252,37 @@ module smr_tb;
     check_results(0, "results after the register-port resets");
   endtask
 
+  task automatic run_test(input string name);
+    note($sformatf("test %s, seed %0d, clk period %0.3f ns", name, seed, period_ns));
+    if (name == "workload") test_workload();
+    else if (name == "ingest") test_ingest();
+    else if (name == "idle") test_idle();
+    else if (name == "map_ops") test_map_ops();
+    else if (name == "spill_bank") test_standard("spill_bank", 0, 0);
+    else if (name == "edges") test_standard("edges", 2, 2);
+    else if (name == "ground") test_ground();
+    else if (name == "errors") test_errors();
+    else if (name == "sweeps") test_sweeps();
+    else if (name == "reset_core") test_reset_core();
+    else if (name == "reset_axi") test_reset_axi();
+    else if (name == "nearest") test_nearest();
+    else if (name == "match_gate") test_match_gate();
+    else fatal($sformatf("unknown test %s", name));
+    wait_cycles(10);
+  endtask
+
+  // +then=NAME runs a second test from a new power-up, because the sign-off takes
+  // twelve plusargs entries at most
   initial begin
     @(posedge clk);
-    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
-    if (test_name == "workload") test_workload();
-    else if (test_name == "ingest") test_ingest();
-    else if (test_name == "idle") test_idle();
-    else if (test_name == "map_ops") test_map_ops();
-    else if (test_name == "spill_bank") test_standard("spill_bank", 0, 0);
-    else if (test_name == "edges") test_standard("edges", 2, 2);
-    else if (test_name == "ground") test_ground();
-    else if (test_name == "errors") test_errors();
-    else if (test_name == "sweeps") test_sweeps();
-    else if (test_name == "reset_core") test_reset_core();
-    else if (test_name == "reset_axi") test_reset_axi();
-    else if (test_name == "nearest") test_nearest();
-    else fatal($sformatf("unknown test %s", test_name));
-    wait_cycles(10);
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      irq_seen = '0;
+      error_bench = '0;
+      bounded = 0;
+      axi_random = 0;
+      run_test(then_name);
+    end
     finish_bench();
   end
 
