import argparse
import collections
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import smr_model as m

UNITS = 1024.0
NORMAL_SCALE = 32000
SLOWEST_INTERVAL = 3
PIPELINE_LATENCY = 20


# float geometry

# sin and cos come from a series, and floats see only +, -, *, / and sqrt,
# so the files come out the same with any platform's libm
def sin_cos(angle):
    sine = 0.0
    cosine = 0.0
    term = 1.0
    for n in range(40):
        phase = n % 4
        if phase == 0:
            cosine += term
        elif phase == 1:
            sine += term
        elif phase == 2:
            cosine -= term
        else:
            sine -= term
        term = term * angle / (n + 1)
    return sine, cosine


def rot_x(angle):
    s, c = sin_cos(angle)
    return [[1.0, 0.0, 0.0], [0.0, c, -s], [0.0, s, c]]


def rot_y(angle):
    s, c = sin_cos(angle)
    return [[c, 0.0, s], [0.0, 1.0, 0.0], [-s, 0.0, c]]


def rot_z(angle):
    s, c = sin_cos(angle)
    return [[c, -s, 0.0], [s, c, 0.0], [0.0, 0.0, 1.0]]


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def matvec(a, v):
    return [sum(a[i][k] * v[k] for k in range(3)) for i in range(3)]


def transpose(a):
    return [[a[j][i] for j in range(3)] for i in range(3)]


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def normalize(v):
    length = math.sqrt(dot(v, v))
    return [x / length for x in v]


def round_half_up(x):
    return int(math.floor(x + 0.5))


class FloatPose:
    def __init__(self, rotation, translation):
        self.rotation = rotation
        self.translation = list(translation)

    def apply(self, point):
        return [a + b for a, b in zip(matvec(self.rotation, point), self.translation)]

    def compose(self, other):
        return FloatPose(matmul(self.rotation, other.rotation), self.apply(other.translation))

    def inverse(self):
        back = transpose(self.rotation)
        return FloatPose(back, [-x for x in matvec(back, self.translation)])

    def quantize(self):
        rotation = [min(32767, max(-32768, round_half_up(self.rotation[i][j] * 32768))) for i in range(3) for j in range(3)]
        translation = [round_half_up(x) for x in self.translation]
        return m.Pose(tuple(rotation), tuple(translation))


def float_pose(yaw=0.0, pitch=0.0, roll=0.0, translation=(0.0, 0.0, 0.0)):
    return FloatPose(matmul(rot_z(yaw), matmul(rot_y(pitch), rot_x(roll))), [x * UNITS for x in translation])


class Motion:
    def __init__(self, yaw, distance, lateral=0.0, pitch=0.0, climb=0.0):
        self.yaw = yaw
        self.distance = distance
        self.lateral = lateral
        self.pitch = pitch
        self.climb = climb

    def body(self, u):
        return float_pose(self.yaw * u, self.pitch * u, 0.0, (self.distance * u, self.lateral * u * u, self.climb * u))

    def relative(self, u):
        return self.body(1.0).inverse().compose(self.body(u))

    def table(self):
        return [self.relative(16 * e / 1024).quantize() for e in range(m.TABLE_ENTRIES)]


def identity_table():
    return [m.IDENTITY] * m.TABLE_ENTRIES


# scene, map frame in 1/1024 m

class Plane:
    def __init__(self, normal, point):
        self.normal = normalize(normal)
        self.offset = dot(self.normal, point)
        seed = [1.0, 0.0, 0.0] if abs(self.normal[0]) < 0.9 else [0.0, 1.0, 0.0]
        self.u = normalize(cross(self.normal, seed))
        self.v = cross(self.normal, self.u)

    def hit(self, origin, direction):
        denominator = dot(self.normal, direction)
        if denominator >= -1e-9:
            return None
        distance = (self.offset - dot(self.normal, origin)) / denominator
        return distance if distance > 0 else None

    def surfel(self, key):
        centre = [k * 512 + 256 for k in key]
        error = dot(self.normal, centre) - self.offset
        centroid = [c - error * n for c, n in zip(centre, self.normal)]
        centroid = [min(k * 512 + 511, max(k * 512, round_half_up(c))) for k, c in zip(key, centroid)]
        normal = [round_half_up(n * NORMAL_SCALE) for n in self.normal]
        return tuple(centroid), tuple(normal)


def courtyard(yaw=0.45):
    # the walls are turned against the map axes, because a wall along an axis
    # puts every surfel of it into two of the four banks
    turn = rot_z(yaw)
    planes = [
        ([-0.03, 0.015, 1.0], [0.0, 0.0, -1.8]),
        ([1.0, 0.0, 0.0], [-14.0, 0.0, 0.0]),
        ([-1.0, 0.0, 0.0], [18.0, 0.0, 0.0]),
        ([0.0, 1.0, 0.0], [0.0, -9.0, 0.0]),
        ([0.0, -1.0, 0.0], [0.0, 11.0, 0.0]),
    ]
    return [Plane(matvec(turn, normal), matvec(turn, [x * UNITS for x in point])) for normal, point in planes]


def cast(scene, origin, direction):
    best = None
    for plane in scene:
        distance = plane.hit(origin, direction)
        if distance is not None and (best is None or distance < best[0]):
            best = (distance, plane)
    return best


def scan(rng, scene, motion, to_map, substeps):
    # one lidar return for each sub-step, with the sensor moving along the sweep
    points = []
    for substep in substeps:
        sensor = to_map.compose(motion.relative(substep / 1024))
        azimuth = -math.pi + 2 * math.pi * (substep + 0.5) / 1024
        elevation = rng.uniform(-0.28, 0.12)
        sa, ca = sin_cos(azimuth)
        se, ce = sin_cos(elevation)
        direction = [ca * ce, sa * ce, se]
        distance, plane = cast(scene, sensor.translation, matvec(sensor.rotation, direction))
        measured = distance + rng.uniform(-20.0, 20.0)
        hit = [o + distance * d for o, d in zip(sensor.translation, matvec(sensor.rotation, direction))]
        points.append((substep, tuple(round_half_up(measured * d) for d in direction), hit, plane))
    return points


def sensor_point(map_point, motion, to_map, substep):
    sensor = to_map.compose(motion.relative(substep / 1024))
    return tuple(round_half_up(x) for x in sensor.inverse().apply(map_point))


def surfel_pool(hits, radius=384.0, steps=(-1.0, -0.5, 0.0, 0.5, 1.0)):
    pool = {}
    for hit, plane in hits:
        for a in steps:
            for b in steps:
                spot = [h + radius * (a * u + b * v) for h, u, v in zip(hit, plane.u, plane.v)]
                key = tuple(int(math.floor(x / 512)) for x in spot)
                if key not in pool:
                    pool[key] = plane.surfel(key)
    return pool


def random_normal(rng):
    while True:
        v = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        length = dot(v, v)
        if 0.05 < length <= 1.0:
            return tuple(round_half_up(x * NORMAL_SCALE) for x in normalize(v))


def random_offset(rng, low=0, high=511):
    return tuple(rng.randint(low, high) for _ in range(3))


def centroid_of(key, offset):
    return tuple(k * 512 + o for k, o in zip(key, offset))


# case assembly

def would_drop(surfel_map, key):
    found, _ = surfel_map.locate(key)
    if found is not None:
        return False
    rows = surfel_map.banks[m.bank_of(key)]
    home = m.home_row(key)
    return rows[home].free() is None and rows[m.next_row(home)].free() is None


class Case:
    def __init__(self, name):
        self.name = name
        self.map_words = []
        self.tables = []
        self.sweeps = []
        self.iterations = []
        self.scratch = m.Smr()
        self.notes = []
        self.cycle_margin = None
        self.gated = False

    def command(self, centroid, normal, delete=False, keep_drops=True, junk=0):
        word = m.map_word(centroid, normal, delete) | junk << 108
        if not keep_drops and not delete and would_drop(self.scratch.map, m.voxel_of(centroid)):
            return "drop"
        outcome = self.scratch.map_command(word)
        self.map_words.append(word)
        return outcome

    def insert(self, key, offset, normal, keep_drops=True, junk=0):
        return self.command(centroid_of(key, offset), normal, False, keep_drops, junk)

    def delete(self, key, offset=(0, 0, 0), normal=(0, 0, 0), junk=0):
        return self.command(centroid_of(key, offset), normal, True, junk=junk)

    def add_sweep(self, table, words, end=m.SWEEP_END_WORD):
        self.tables.append(table)
        self.sweeps.append(list(words) + [end])

    def add_iteration(self, sweep, pose, gate=0):
        self.iterations.append((sweep, pose, gate))

    def run(self):
        model = m.Smr()
        for word in self.map_words:
            model.map_command(word)
        for sweep, words in enumerate(self.sweeps):
            for word in words:
                model.point_stream(word, self.tables[sweep])
        results = []
        for sweep, pose, gate in self.iterations:
            model.write_match_gate(gate)
            results.append(model.iterate(model.sweeps[sweep], pose))
        return model, results

    def write(self, root):
        model, results = self.run()
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        words = [word for sweep in self.sweeps for word in sweep]
        counts = [
            len(self.map_words),
            len(self.tables),
            len(words),
            len(self.iterations),
            model.dropped_inserts,
            model.error,
            len(model.sweeps[-1]),
            model.discarded_points,
            len(self.sweeps),
        ]
        write_hex(folder / "counts.hex", counts, 8)
        write_hex(folder / "map.hex", self.map_words, 32)
        write_hex(folder / "pose.hex", [pose.entry() for table in self.tables for pose in table], 64)
        write_hex(folder / "points.hex", words, 16)
        write_hex(folder / "iter.hex", [sweep for sweep, _, _ in self.iterations], 8)
        write_hex(folder / "next_pose.hex", [value for _, pose, _ in self.iterations for value in pose.registers()], 8)
        expect = []
        for result in results:
            expect += result.sums + [result.matched]
        write_hex(folder / "expect.hex", expect, 12)
        write_hex(folder / "expect_points.hex", [m.point_word(p) for sweep in model.sweeps for p in sweep], 16)
        write_hex(folder / "sweep_points.hex", [len(sweep) for sweep in model.sweeps], 8)
        if self.cycle_margin is not None:
            write_hex(folder / "bound.hex", [cycle_bound(model.map, r.points, self.cycle_margin) for r in results], 8)
        if self.gated:
            write_hex(folder / "gate.hex", [gate for _, _, gate in self.iterations], 8)
        size = sum(path.stat().st_size for path in folder.glob("*.hex"))
        return model, results, size


# each point holds issue for the slower of the issue interval and the probe cycles
# of its busiest bank, two reads plus one for each reissue
def cycle_bound(surfel_map, points, margin):
    total = 0
    for q in points:
        reissues = [0] * m.BANKS
        m.nearest(surfel_map, q, reissues)
        total += max(SLOWEST_INTERVAL, 2 + max(reissues))
    return total + margin


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{m.unsigned(value, 4 * digits):0{digits}x}\n")


def stream_words(points_by_substep, marker_every=1):
    words = []
    for index, (substep, point) in enumerate(points_by_substep):
        if index % marker_every == 0:
            words.append(m.marker_word(substep))
        words.append(m.point_word(point))
    return words


def perturb(pose, yaw=0.0, translation=(0.0, 0.0, 0.0)):
    delta = float_pose(yaw, 0.0, 0.0, translation)
    return delta.compose(pose)


# cases

def fill_from_pool(case, rng, pool, count, keep_drops):
    keys = list(pool)
    stored = collections.deque()
    present = set()
    while len(stored) < count:
        key = rng.choice(keys)
        if key in present:
            continue
        centroid, normal = pool[key]
        outcome = case.command(centroid, normal, keep_drops=keep_drops)
        if outcome in ("insert", "spill"):
            stored.append(key)
            present.add(key)
    return stored, present


def workload():
    rng = random.Random(1001)
    case = Case("workload")
    motion = Motion(yaw=0.03, distance=1.0, lateral=0.05, pitch=0.004, climb=0.02)
    to_map = float_pose(0.4, 0.0, 0.0, (3.2, -1.5, 0.0))
    scene = courtyard()
    returns = scan(rng, scene, motion, to_map, range(1024))
    case.add_sweep(motion.table(), stream_words([(s, p) for s, p, _, _ in returns]))

    pool = surfel_pool([(hit, plane) for _, _, hit, plane in returns])
    stored, present = fill_from_pool(case, rng, pool, 1024, keep_drops=True)

    # two turnovers: delete the oldest surfel, then insert until one is stored
    keys = list(pool)
    for _ in range(2048):
        old = stored.popleft()
        present.discard(old)
        assert case.delete(old) in ("delete", "delete spilled")
        while True:
            key = rng.choice(keys)
            if key in present:
                continue
            centroid, normal = pool[key]
            if case.command(centroid, normal) in ("insert", "spill"):
                stored.append(key)
                present.add(key)
                break

    assert len(case.scratch.map.surfels()) == 1024
    case.add_iteration(0, perturb(to_map, 0.012, (0.15, -0.10, 0.04)).quantize())
    case.add_iteration(0, perturb(to_map, -0.003, (-0.03, 0.025, -0.01)).quantize())
    case.notes.append(f"pool {len(pool)} voxels")
    return case


def ingest():
    rng = random.Random(1002)
    case = Case("ingest")
    motion = Motion(yaw=-0.02, distance=0.8, lateral=-0.03)
    to_map = float_pose(-0.2, 0.0, 0.0, (1.0, 0.5, 0.0))
    ground = courtyard()[0]
    points = []
    for index in range(256):
        substep = 4 * index
        x = rng.uniform(8 * 512, 16 * 512)
        y = rng.uniform(-4 * 512, 4 * 512)
        z = (ground.offset - ground.normal[0] * x - ground.normal[1] * y) / ground.normal[2] + rng.uniform(-15, 15)
        points.append((substep, sensor_point([x, y, z], motion, to_map, substep)))
    case.add_sweep(motion.table(), stream_words(points, marker_every=2))
    for kx in range(8, 16):
        for ky in range(-4, 4):
            x = kx * 512 + 256
            y = ky * 512 + 256
            z = (ground.offset - ground.normal[0] * x - ground.normal[1] * y) / ground.normal[2]
            key = (kx, ky, int(math.floor(z / 512)))
            centroid, normal = ground.surfel(key)
            case.insert(key, tuple(c & 511 for c in centroid), normal, keep_drops=False)
    case.add_iteration(0, perturb(to_map, 0.004, (0.05, -0.04, 0.01)).quantize())
    return case


class KeyFinder:
    def __init__(self, span=40, depth=3):
        self.by_row = collections.defaultdict(list)
        for kx in range(-span, span):
            for ky in range(-span, span):
                for kz in range(-depth, depth + 1):
                    key = (kx, ky, kz)
                    self.by_row[(m.bank_of(key), m.home_row(key))].append(key)
        self.used = []

    def take(self, bank, row, rng):
        candidates = list(self.by_row[(bank, row)])
        rng.shuffle(candidates)
        for key in candidates:
            if all(max(abs(a - b) for a, b in zip(key, other)) >= 3 for other in self.used):
                self.used.append(key)
                return key
        raise RuntimeError(f"no free key for bank {bank} row {row}")

    def other(self, rng, bank):
        row = rng.randrange(m.ROWS)
        return self.take(bank, row, rng)


def map_ops():
    rng = random.Random(1003)
    case = Case("map_ops")
    keys = KeyFinder()
    surfel = lambda: (random_offset(rng, 64, 447), random_normal(rng))
    expected = []
    live = {}

    # every word carries noise in its ignored bits, and deletes carry a normal
    def insert(key, outcome):
        offset, normal = surfel()
        expected.append(outcome)
        case.insert(key, offset, normal, junk=rng.getrandbits(19))
        if outcome != "drop":
            live[key] = (offset, normal)

    def delete(key, outcome):
        offset, normal = surfel()
        expected.append(outcome)
        case.delete(key, offset, normal, junk=rng.getrandbits(19))
        live.pop(key, None)

    # insert, update, delete
    p = keys.other(rng, 0)
    q = keys.other(rng, 0)
    insert(p, "insert")
    insert(p, "update")
    insert(q, "insert")
    delete(q, "delete")

    # spilled key re-inserted after its home row frees a slot
    a, b, c = (keys.take(0, 17, rng) for _ in range(3))
    insert(a, "insert")
    insert(b, "insert")
    insert(c, "spill")
    delete(a, "delete")
    insert(c, "update")
    delete(c, "delete spilled")

    a2, b2, c2 = (keys.take(0, 90, rng) for _ in range(3))
    insert(a2, "insert")
    insert(b2, "insert")
    insert(c2, "spill")
    delete(a2, "delete")
    insert(c2, "update")

    # two spills, a drop, and a miss in a row that has a spill
    a3, b3, c3, d3, e3, m3 = (keys.take(1, 200, rng) for _ in range(6))
    insert(a3, "insert")
    insert(b3, "insert")
    insert(c3, "spill")
    insert(d3, "spill")
    insert(e3, "drop")
    delete(c3, "delete spilled")
    delete(m3, "missed")

    # row 255 spills into row 0
    w1, w2, w3 = (keys.take(3, 255, rng) for _ in range(3))
    z1, z2 = (keys.take(3, 0, rng) for _ in range(2))
    insert(w1, "insert")
    insert(w2, "insert")
    insert(w3, "spill")
    insert(z1, "insert")
    insert(z2, "spill")

    # bank 2 content and a plain miss
    g1 = keys.other(rng, 2)
    g2 = keys.other(rng, 2)
    missing = keys.other(rng, 2)
    insert(g1, "insert")
    insert(g2, "insert")
    delete(missing, "missed")

    # misses in every bank, in home rows with and without a spill, each followed
    # by commands to the same rows
    extra = []
    for bank in range(m.BANKS):
        lone = keys.take(bank, 140, rng)
        h1, h2, gone = (keys.take(bank, 130, rng) for _ in range(3))
        s1, s2, s3, s4, absent = (keys.take(bank, 160, rng) for _ in range(5))
        delete(lone, "missed")
        insert(h1, "insert")
        delete(gone, "missed")
        insert(h2, "insert")
        delete(gone, "missed")
        insert(h1, "update")
        insert(s1, "insert")
        insert(s2, "insert")
        insert(s3, "spill")
        delete(absent, "missed")
        insert(s3, "update")
        delete(s1, "delete")
        insert(s4, "insert")
        delete(absent, "missed")
        extra += [lone, h1, h2, gone, s1, s2, s3, s4, absent]

    assert case.scratch.outcomes == expected, (case.scratch.outcomes, expected)
    for bank in range(m.BANKS):
        assert case.scratch.map.row(bank, 160).spill == 1, bank

    probed = [p, q, a, b, c, a2, b2, c2, a3, b3, c3, d3, e3, m3, w1, w2, w3, z1, z2, g1, g2, missing] + extra
    points = []
    for key in probed:
        for _ in range(3):
            offset = random_offset(rng, 100, 411)
            points.append(centroid_of(key, offset))
    rng.shuffle(points)
    words = [m.marker_word(0) | rng.getrandbits(52) << 10]
    words += [m.point_word(point) | rng.getrandbits(3) << 60 for point in points]
    case.add_sweep(identity_table(), words, m.SWEEP_END_WORD | rng.getrandbits(62))
    case.add_iteration(0, m.IDENTITY)

    model, result = case.run()
    for key in probed:
        found = model.map.lookup(key)
        if key in live:
            assert found is not None and found.offset == live[key][0], key
        else:
            assert found is None, key
    assert result[0].matched == 3 * len(live)
    case.notes.append(f"{len(probed)} probed voxels, {len(live)} live")
    return case


def spill_bank():
    rng = random.Random(1004)
    case = Case("spill_bank")
    by_row = collections.defaultdict(list)
    for kx in range(-32, 32):
        for ky in range(-32, 32):
            for kz in range(-4, 4):
                key = (kx, ky, kz)
                by_row[(m.bank_of(key), m.home_row(key))].append(key)

    # bank 0: rows 4n get four keys, rows 4n+2 three, odd rows none of their own
    surfels = []
    for row in range(m.ROWS):
        if row % 4 == 0:
            count = 4
        elif row % 4 == 2:
            count = 3
        else:
            count = 0
        surfels += rng.sample(by_row[(0, row)], count)
    for bank in (1, 2, 3):
        for row in range(m.ROWS):
            surfels += rng.sample(by_row[(bank, row)], rng.choice((1, 2)))

    placed = []
    for key in surfels:
        offset = random_offset(rng)
        outcome = case.insert(key, offset, random_normal(rng))
        assert outcome in ("insert", "spill")
        placed.append(centroid_of(key, offset))

    spills = [[row.spill for row in rows] for rows in case.scratch.map.banks]
    assert any(spills[0]) and not any(any(s) for s in spills[1:])

    points = []
    for index in range(1024):
        if index % 5 < 3:
            centre = rng.choice(placed)
            points.append(tuple(c + rng.randint(-120, 120) for c in centre))
        else:
            points.append((rng.randint(-32 * 512, 32 * 512 - 1), rng.randint(-32 * 512, 32 * 512 - 1), rng.randint(-4 * 512, 4 * 512 - 1)))
    words = []
    for index, point in enumerate(points):
        if index % 16 == 0:
            words.append(m.marker_word(index))
        words.append(m.point_word(point))
    case.add_sweep(identity_table(), words)
    case.add_iteration(0, m.Pose(m.IDENTITY.rotation, (5, -3, 2)))

    _, results = case.run()
    reissues = results[0].reissues
    assert reissues[0] > 0 and reissues[1:] == [0, 0, 0], reissues
    case.notes.append(f"bank 0 reissues {reissues[0]}")
    return case


def wrapped(index):
    return m.signed(m.unsigned(index, 11), 11)


def edges():
    rng = random.Random(1005)
    case = Case("edges")
    errors = m.Errors()
    points = []
    legit = []
    baits = set()
    bait_only = []

    def landed(point):
        once = m.apply_pose(m.IDENTITY, point, errors)
        return m.apply_pose(m.IDENTITY, once, errors)

    def far_neighbours(q):
        choices = []
        for coordinate in q:
            index = coordinate >> 9
            neighbour = index + 1 if coordinate & 511 >= 256 else index - 1
            if m.VOXEL_MIN <= neighbour <= m.VOXEL_MAX:
                choices.append([(index, False), (neighbour, False)])
            else:
                choices.append([(index, False), (wrapped(neighbour), True)])
        keys = []
        for x in choices[0]:
            for y in choices[1]:
                for z in choices[2]:
                    if x[1] or y[1] or z[1]:
                        keys.append((x[0], y[0], z[0]))
        return keys

    group = 0
    for axes in ((0,), (1,), (2,), (0, 1)):
        for end in (1, -1):
            for kind in ("legit", "bait"):
                if len(axes) == 2 and kind == "legit":
                    continue
                group += 1
                base = [(6 * group + 20) * 512 + 200, -(6 * group + 20) * 512 + 300, (3 * group - 24) * 512 + 150]
                for _ in range(4):
                    point = [b + rng.randint(0, 80) for b in base]
                    for axis in axes:
                        point[axis] = 524287 - rng.randint(0, 150) if end > 0 else -524288 + rng.randint(0, 150)
                    q = landed(point)
                    for axis in axes:
                        neighbour = m.axis_choice(q[axis])[1]
                        assert neighbour is None, (point, q)
                    points.append(tuple(point))
                    baits.update(far_neighbours(q))
                    if kind == "legit":
                        legit.append((m.voxel_of(q), axes[0], end))
                    else:
                        bait_only.append(q)

    for key, axis, end in legit:
        if case.scratch.map.lookup(key) is not None:
            continue
        normal = [rng.randint(-800, 800) for _ in range(3)]
        normal[axis] = -end * NORMAL_SCALE
        case.insert(key, random_offset(rng), tuple(normal), keep_drops=False)
    for key in sorted(baits):
        case.insert(key, random_offset(rng), random_normal(rng), keep_drops=False)
    assert all(case.scratch.map.lookup(key) is not None for key in baits)

    rng.shuffle(points)
    case.add_sweep(identity_table(), [m.marker_word(0)] + [m.point_word(p) for p in points])
    case.add_iteration(0, m.IDENTITY)

    model, results = case.run()
    assert all(m.nearest(model.map, q) is None for q in bait_only)
    assert results[0].matched == len(legit)
    assert model.error & m.SATURATED == 0
    case.notes.append(f"{len(points)} points, {len(baits)} far-side surfels")
    return case


def ground():
    rng = random.Random(1006)
    case = Case("ground")
    patch = [(kx, ky, -4) for kx in range(0, 32) for ky in range(-32, 0)]
    wall = [(kx, 20, kz) for kx in range(32, 64) for kz in range(0, 16)]
    for key in patch:
        case.insert(key, (256, 256, 205), (0, 0, NORMAL_SCALE))
    ground_drops = case.scratch.dropped_inserts
    assert ground_drops == 0
    for key in wall:
        case.insert(key, (256, 300, 256), (0, -NORMAL_SCALE, 0))
    for bank in range(m.BANKS):
        rows = {m.home_row(key) for key in patch if m.bank_of(key) == bank}
        assert len(rows) == 256

    points = []
    for index in range(1024):
        if index % 2 == 0:
            point = (rng.randint(0, 16 * 1024 - 1), rng.randint(-16 * 1024, -1), -2048 + 205 + rng.randint(-8, 8))
        else:
            point = (rng.randint(16 * 1024, 32 * 1024 - 1), 20 * 512 + 300 + rng.randint(-8, 8), rng.randint(0, 8 * 1024 - 1))
        points.append(point)
    words = []
    for index, point in enumerate(points):
        if index % 8 == 0:
            words.append(m.marker_word(index))
        words.append(m.point_word(point))
    case.add_sweep(identity_table(), words)
    case.add_iteration(0, m.Pose(m.IDENTITY.rotation, (20, -15, 5)))
    case.notes.append(f"dropped inserts {case.scratch.dropped_inserts}")
    return case


def errors_case():
    rng = random.Random(1007)
    case = Case("errors")
    motion = Motion(yaw=0.02, distance=1.1, lateral=0.02)
    to_map = float_pose(0.02, 0.0, 0.0, (1.2, 0.5, 0.0))
    scene = courtyard()
    substeps = [index * 1024 // 1100 for index in range(1100)]
    returns = scan(rng, scene, motion, to_map, substeps)
    points = [(s, p) for s, p, _, _ in returns]
    table = motion.table()
    pose = perturb(to_map, 0.002, (0.02, -0.02, 0.0)).quantize()

    # one point saturates in de-skew and one only in the transform
    points[300] = (points[300][0], (-524288, 1000, -200))
    points[1000] = (points[1000][0], (523500, -2000, 100))
    check = m.Errors()
    early = m.apply_pose(m.interpolate(table, points[300][0]), points[300][1], check)
    assert check.bits & m.SATURATED
    check = m.Errors()
    late = m.apply_pose(m.interpolate(table, points[1000][0]), points[1000][1], check)
    assert not check.bits
    m.apply_pose(pose, late, check)
    assert check.bits & m.SATURATED

    words = []
    for index, (substep, point) in enumerate(points):
        if index % 4 == 0:
            marker = substep
            if index == 400:
                marker = substep - 10
            words.append(m.marker_word(marker))
        words.append(m.point_word(point))
    case.add_sweep(table, words)

    pool = surfel_pool([(hit, plane) for _, _, hit, plane in returns[:1024]])
    fill_from_pool(case, rng, pool, 512, keep_drops=False)
    case.add_iteration(0, pose)

    # the discarded points must not saturate whatever de-skew does with them
    check = m.Errors()
    for substep, point in points[1024:]:
        m.apply_pose(m.interpolate(table, substep), point, check)
    assert not check.bits
    model, _ = case.run()
    assert model.discarded_points == 76
    assert model.error == m.SATURATED | m.MARKER_ORDER | m.POINT_OVERFLOW
    return case


def sweeps():
    rng = random.Random(1008)
    case = Case("sweeps")
    scene = courtyard()
    first = Motion(yaw=0.025, distance=0.9, lateral=0.03)
    second = Motion(yaw=-0.015, distance=1.05, lateral=-0.02, climb=0.01)
    to_map_first = float_pose(-0.3, 0.0, 0.0, (2.0, 1.0, 0.0))
    to_map_second = to_map_first.compose(second.body(1.0))

    returns_first = scan(rng, scene, first, to_map_first, [index * 1024 // 384 for index in range(384)])
    returns_second = scan(rng, scene, second, to_map_second, [index * 1024 // 320 for index in range(320)])
    case.add_sweep(first.table(), stream_words([(s, p) for s, p, _, _ in returns_first], marker_every=2))
    case.add_sweep(second.table(), stream_words([(s, p) for s, p, _, _ in returns_second], marker_every=2))

    pool = surfel_pool([(hit, plane) for _, _, hit, plane in returns_first + returns_second])
    fill_from_pool(case, rng, pool, 640, keep_drops=False)

    case.add_iteration(0, perturb(to_map_first, 0.01, (0.12, 0.08, -0.03)).quantize())
    case.add_iteration(0, perturb(to_map_first, -0.004, (-0.04, 0.03, 0.01)).quantize())
    case.add_iteration(0, perturb(to_map_first, 0.001, (0.01, -0.005, 0.0)).quantize())
    case.add_iteration(1, perturb(to_map_second, 0.008, (-0.1, 0.06, 0.02)).quantize())
    return case


def y_folded(point, centroid):
    dx, dy, dz = (abs(p - c) for p, c in zip(point, centroid))
    return dx + (dy - 512 if dy >= 512 else dy) + dz


def nearest_block(rng, base, bank, probe, side):
    # local coordinates span the 2 x 2 x 2 voxels from base, and the block of
    # every point stays inside them; side "below" puts the point in the upper
    # y voxel with its neighbour below, "above" is the mirror image in y
    lx = (bank - base[0]) & 1
    lz_point = rng.randint(0, 1)
    lz = lz_point if probe == "A" else 1 - lz_point
    flip = (lambda y: y) if side == "below" else (lambda y: 1023 - y)

    def inner(voxel):
        return rng.randint(280, 490) if voxel == 0 else rng.randint(533, 743)

    cx = inner(lx)
    if probe == "A":
        cz = inner(lz)
        pz = cz
    elif lz_point == 0:
        pz = rng.randint(440, 490)
        cz = 512 + rng.randint(0, 40)
    else:
        pz = 1023 - rng.randint(440, 490)
        cz = 511 - rng.randint(0, 40)

    # far and near share a column and lie on either side of the point in y;
    # their y terms are 512 + p - low and high - p, so the far one reaches 512
    # at p = low, a few steps after the choice has turned from far to near
    low = rng.randint(7, 9)
    high = rng.randint(496, 511)
    if (low + high) % 2 == 0:
        high -= 1
    ly_far = 0 if side == "below" else 1
    far = (lx, ly_far, lz)
    near = (lx, 1 - ly_far, lz)

    def to_global(local):
        return tuple(b * 512 + v for b, v in zip(base, local))

    points = []
    for p in range(16):
        local = (cx + rng.randint(-8, 8), flip(512 + p), pz + rng.randint(-8, 8))
        points.append((to_global(local), 512 + p - low))

    fixed = {
        far: to_global((cx, flip(low), cz)),
        near: to_global((cx, flip(512 + high), cz)),
    }
    others = [(i, j, k) for i in (0, 1) for j in (0, 1) for k in (0, 1) if (i, j, k) not in fixed]
    for _ in range(20000):
        centroids = dict(fixed)
        for key in others:
            local = [rng.randint(0, 511) + 512 * v for v in key]
            if key[0] != lx:
                local[0] = 512 * key[0] + (rng.randint(300, 511) if key[0] == 1 else rng.randint(0, 211))
            elif key[2] != lz:
                local[2] = 512 * key[2] + (rng.randint(300, 511) if key[2] == 1 else rng.randint(0, 211))
            centroids[key] = to_global(local)
        if all(block_point_ok(point, dy, centroids, far, near) for point, dy in points):
            break
    else:
        raise RuntimeError(f"no surfel layout for block {base}")
    surfels = {tuple(b + v for b, v in zip(base, key)): centroid for key, centroid in centroids.items()}
    return surfels, [point for point, _ in points]


def block_point_ok(point, far_dy, centroids, far, near):
    true = {key: m.l1_distance(point, c) for key, c in centroids.items()}
    closest = max(true[far], true[near])
    if any(d <= closest + 2 for key, d in true.items() if key not in (far, near)):
        return False
    if far_dy < 512:
        return True
    folded = {key: y_folded(point, c) for key, c in centroids.items()}
    return all(d > folded[far] + 2 for key, d in folded.items() if key != far)


def nearest():
    rng = random.Random(1009)
    case = Case("nearest")

    # four blocks for each side, bank and probe of the far surfel
    configs = [(side, bank, probe) for side in ("below", "above") for bank in range(m.BANKS) for probe in "AB"] * 4
    rng.shuffle(configs)
    bases = [(x, y, z) for x in range(-27, 25, 3) for y in range(-27, 25, 3) for z in range(-9, 10, 3)]
    rng.shuffle(bases)
    taken = set()
    surfels = {}
    points = []
    for side, bank, probe in configs:
        ly_far = 0 if side == "below" else 1
        for base in bases:
            if (base[1] + ly_far) % 2 != bank >> 1:
                continue
            keys = [(base[0] + i, base[1] + j, base[2] + k) for i in (0, 1) for j in (0, 1) for k in (0, 1)]
            rows = {(m.bank_of(key), m.home_row(key)) for key in keys}
            if len(rows) == 8 and not rows & taken:
                break
        else:
            raise RuntimeError("no free rows for another block")
        bases.remove(base)
        taken |= rows
        block, block_points = nearest_block(rng, base, bank, probe, side)
        surfels.update(block)
        points += block_points

    for key, centroid in surfels.items():
        assert m.voxel_of(centroid) == key
        assert case.command(centroid, random_normal(rng)) == "insert"

    # every row with a block surfel gets a spill, so that no probe of a point
    # misses its home row or reissues
    spares = collections.defaultdict(list)
    for kx in range(-32, 32):
        for ky in range(-32, 32):
            for kz in range(16, 24):
                key = (kx, ky, kz)
                spares[(m.bank_of(key), m.home_row(key))].append(key)
    for bank in range(m.BANKS):
        rows = case.scratch.map.banks[bank]
        start = next(r for r in range(m.ROWS) if (bank, r) in taken and (bank, (r - 1) % m.ROWS) not in taken)
        for step in range(m.ROWS):
            row = (start + step) % m.ROWS
            if (bank, row) not in taken:
                continue
            spare = spares[(bank, row)]
            if rows[row].free() is not None:
                assert case.insert(spare.pop(rng.randrange(len(spare))), random_offset(rng), random_normal(rng)) == "insert"
            assert case.insert(spare.pop(rng.randrange(len(spare))), random_offset(rng), random_normal(rng)) == "spill"

    rng.shuffle(points)
    words = []
    for index, point in enumerate(points):
        if index % 16 == 0:
            words.append(m.marker_word(index))
        words.append(m.point_word(point))
    case.add_sweep(identity_table(), words)
    case.add_iteration(0, m.IDENTITY)
    case.cycle_margin = 2 * PIPELINE_LATENCY

    model, results = case.run()
    assert results[0].points == points
    assert results[0].reissues == [0] * m.BANKS
    assert results[0].matched == len(points)
    for key in surfels:
        found, _ = model.map.locate(key)
        assert not found.reissued and model.map.row(found.bank, found.row).spill > 0
    turned = 0
    for point in points:
        found = [model.map.lookup(key) for probes in m.block_probes(point) for key in probes]
        folded = min((y_folded(point, slot.centroid()), slot.centroid()) for slot in found)
        turned += folded[1] != m.nearest(model.map, point).centroid()
    case.notes.append(f"{len(surfels)} block surfels, {len(case.map_words) - len(surfels)} spares, {turned} choices turn with a y term 512 short")
    return case


# match gate

GATE_ORDER = (0, 3, 1, 2, 0)


def axis_reach(offset, step):
    # distances along one axis from a point at this offset in its voxel to a
    # centroid in the own voxel (step 0) or in the neighbour the block takes
    if step == 0:
        return 0, max(offset, 511 - offset)
    if step > 0:
        return 512 - offset, 1023 - offset
    return offset + 1, offset + 512


def split_distance(rng, total, ranges):
    parts = [low for low, _ in ranges]
    rest = total - sum(parts)
    order = [0, 1, 2]
    rng.shuffle(order)
    for index, axis in enumerate(order):
        room = ranges[axis][1] - ranges[axis][0]
        later = sum(ranges[a][1] - ranges[a][0] for a in order[index + 1:])
        take = rng.randint(max(0, rest - later), min(room, rest))
        parts[axis] += take
        rest -= take
    assert rest == 0
    return parts


def gate_surfel(rng, cell, offset, bank, probe, distance):
    steps = [1 if o >= 256 else -1 for o in offset]
    key_steps = [
        0 if cell[0] & 1 == bank & 1 else steps[0],
        0 if cell[1] & 1 == bank >> 1 else steps[1],
        0 if probe == "A" else steps[2],
    ]
    ranges = [axis_reach(o, s) for o, s in zip(offset, key_steps)]
    if not sum(low for low, _ in ranges) <= distance <= sum(high for _, high in ranges):
        return None
    local = []
    for o, s, part in zip(offset, key_steps, split_distance(rng, distance, ranges)):
        if s > 0:
            local.append(o + part)
        elif s < 0:
            local.append(o - part)
        else:
            sides = [c for c in (o - part, o + part) if 0 <= c <= 511]
            local.append(rng.choice(sides))
    key = tuple(c + s for c, s in zip(cell, key_steps))
    centroid = tuple(c * 512 + v for c, v in zip(cell, local))
    assert m.voxel_of(centroid) == key and m.bank_of(key) == bank
    return key, centroid


def match_gate():
    rng = random.Random(1010)
    case = Case("match_gate")
    bounds = [bound for bound in m.GATE_BOUNDS if bound is not None]

    # one surfel a point, at each bound and one unit either side, in each bank
    # and probe, then across every 128-unit step of the distance up to 2,175;
    # probe A keeps z in the own voxel and cannot reach the far steps
    specs = []
    for bound in bounds:
        for bank in range(m.BANKS):
            for probe in "AB":
                for delta in (-1, 0, 1):
                    specs.append([(bank, probe, bound + delta)])
    for step in range(17):
        for bank in range(m.BANKS):
            probe = "B" if step >= 12 else rng.choice("AB")
            specs.append([(bank, probe, 128 * step + rng.randint(0, 127))])

    # several surfels a point, the nearest close to a bound
    pairs = [(bank, probe) for bank in range(m.BANKS) for probe in "AB"]
    for _ in range(48):
        chosen = rng.sample(pairs, rng.randint(2, 4))
        first = rng.choice(bounds) + rng.randint(-6, 6)
        distances = [first] + rng.sample(range(first + 1, first + 600), len(chosen) - 1)
        specs.append([(bank, probe, distance) for (bank, probe), distance in zip(chosen, distances)])
    specs += [[] for _ in range(16)]

    # cells 3 voxels apart, so no block reaches into another cell's surfels;
    # every key gets a home row of its own and nothing spills
    cells = [(x, y, z) for x in range(-27, 28, 3) for y in range(-27, 28, 3) for z in range(-9, 10, 3)]
    rng.shuffle(cells)
    rows = set()
    points = []
    nearest_distance = []
    for spec in specs:
        for cell in list(cells):
            for _ in range(40):
                offset = tuple(rng.randint(0, 511) for _ in range(3))
                placed = [gate_surfel(rng, cell, offset, bank, probe, d) for bank, probe, d in spec]
                if None not in placed:
                    break
            else:
                continue
            homes = {(m.bank_of(key), m.home_row(key)) for key, _ in placed}
            if len(homes) < len(placed) or homes & rows:
                continue
            break
        else:
            raise RuntimeError(f"no cell for {spec}")
        cells.remove(cell)
        rows |= homes
        for key, centroid in placed:
            assert case.command(centroid, random_normal(rng)) == "insert"
        points.append(centroid_of(cell, offset))
        nearest_distance.append(min((d for _, _, d in spec), default=None))

    order = list(range(len(points)))
    rng.shuffle(order)
    points = [points[i] for i in order]
    nearest_distance = [nearest_distance[i] for i in order]
    words = []
    for index, point in enumerate(points):
        if index % 16 == 0:
            words.append(m.marker_word(index))
        words.append(m.point_word(point))
    case.add_sweep(identity_table(), words)
    for gate in GATE_ORDER:
        case.add_iteration(0, m.IDENTITY, gate)
    case.gated = True

    model, results = case.run()
    assert results[0].points == points
    for point, distance in zip(points, nearest_distance):
        found = m.nearest(model.map, point)
        assert (found is None and distance is None) or m.l1_distance(point, found.centroid()) == distance
    for gate, result in zip(GATE_ORDER, results):
        bound = m.GATE_BOUNDS[gate]
        expected = sum(1 for d in nearest_distance if d is not None and (bound is None or d < bound))
        assert result.matched == expected, (gate, result.matched, expected)
    assert len({result.matched for result in results}) == 4
    case.notes.append(f"{len(points)} points, {len(case.map_words)} surfels, gates {' '.join(map(str, GATE_ORDER))}")
    return case


CASES = [workload, ingest, map_ops, spill_bank, edges, ground, errors_case, sweeps, nearest, match_gate]


# figures for the iteration bound and the drop rate

def drop_rate(trials, seed=2001):
    rng = random.Random(seed)
    fresh = []
    fill = []
    steady = []
    for _ in range(trials):
        surfel_map = m.SurfelMap()
        stored = []
        present = set()
        attempts = drops = 0

        def random_key():
            while True:
                key = tuple(rng.randint(m.VOXEL_MIN, m.VOXEL_MAX) for _ in range(3))
                if key not in present:
                    return key

        while len(stored) < 1024:
            key = random_key()
            attempts += 1
            if surfel_map.insert(key, (0, 0, 0), (0, 0, 0)) == "drop":
                drops += 1
            else:
                stored.append(key)
                present.add(key)
        fill.append(drops / attempts)
        fresh.append(full_pair_fraction(surfel_map))

        attempts = drops = 0
        for _ in range(2048):
            old = stored.pop(rng.randrange(len(stored)))
            present.discard(old)
            surfel_map.delete(old)
            while True:
                key = random_key()
                attempts += 1
                if surfel_map.insert(key, (0, 0, 0), (0, 0, 0)) == "drop":
                    drops += 1
                else:
                    stored.append(key)
                    present.add(key)
                    break
        steady.append(drops / attempts)
    return sum(fresh) / trials, sum(fill) / trials, sum(steady) / trials


def full_pair_fraction(surfel_map):
    full = 0
    for rows in surfel_map.banks:
        for index in range(m.ROWS):
            if rows[index].free() is None and rows[m.next_row(index)].free() is None:
                full += 1
    return full / (m.BANKS * m.ROWS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--drop-trials", type=int, default=0)
    args = parser.parse_args()
    root = pathlib.Path(args.out)

    total = 0
    for build in CASES:
        case = build()
        model, results, size = case.write(root)
        total += size
        matched = " ".join(str(r.matched) for r in results)
        notes = ", ".join(case.notes)
        print(f"{case.name:10s} {size:8d} bytes  maps {len(case.map_words):5d}  dropped {model.dropped_inserts:3d}  error {model.error:#04x}  matched {matched}  {notes}")
        if case.name == "workload":
            spilled = sum(1 for rows in model.map.banks for row in rows if row.spill)
            print(f"           rows with a spill count {spilled} of {m.BANKS * m.ROWS}")
            for index, result in enumerate(results):
                cycles = [2 * len(model.sweeps[0]) + r for r in result.reissues]
                print(f"           iteration {index} reissues {result.reissues} busiest bank {max(cycles)} probe cycles")
    print(f"total {total} bytes")
    assert total < 3 * 1024 * 1024

    if args.drop_trials:
        fresh, fill, steady = drop_rate(args.drop_trials)
        print(f"drop rate, fresh half-full map {100 * fresh:.2f} %, during the fill {100 * fill:.2f} %, after two turnovers {100 * steady:.2f} %")


if __name__ == "__main__":
    main()
