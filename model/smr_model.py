import dataclasses

SATURATED = 1 << 0
COMMAND_REJECTED = 1 << 1
POSE_WRITE_REJECTED = 1 << 2
MARKER_ORDER = 1 << 3
POINT_OVERFLOW = 1 << 4
INSERT_DROPPED = 1 << 5
DELETE_MISSED = 1 << 6

BUFFER_POINTS = 1024
TABLE_ENTRIES = 64
BANKS = 4
ROWS = 256
COUNTER_MAX = 0xFFFF
VOXEL_MIN = -1024
VOXEL_MAX = 1023

ID_VALUE = 0x534D5202
GATE_BOUNDS = (None, 512, 256, 128)

HESSIAN_PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]


# bit helpers

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# rounding and narrowing

class Errors:
    def __init__(self):
        self.bits = 0

    def set(self, bits):
        self.bits |= bits


def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, width, errors):
    high = (1 << (width - 1)) - 1
    low = -high - 1
    if low <= value <= high:
        return value
    errors.set(SATURATED)
    return high if value > high else low


# poses

@dataclasses.dataclass(frozen=True)
class Pose:
    rotation: tuple
    translation: tuple

    def terms(self):
        return self.rotation + self.translation

    @classmethod
    def from_terms(cls, terms):
        return cls(tuple(terms[:9]), tuple(terms[9:]))

    def entry(self):
        word = 0
        for j, term in enumerate(self.rotation):
            word |= unsigned(term, 16) << (16 * j)
        for i, term in enumerate(self.translation):
            word |= unsigned(term, 20) << (144 + 20 * i)
        return word

    @classmethod
    def from_entry(cls, word):
        rotation = tuple(signed(field(word, 16 * j, 16), 16) for j in range(9))
        translation = tuple(signed(field(word, 144 + 20 * i, 20), 20) for i in range(3))
        return cls(rotation, translation)

    def registers(self):
        return [unsigned(term, 16) for term in self.rotation] + [unsigned(term, 20) for term in self.translation]

    @classmethod
    def from_registers(cls, values):
        rotation = tuple(signed(value, 16) for value in values[:9])
        translation = tuple(signed(value, 20) for value in values[9:12])
        return cls(rotation, translation)


IDENTITY = Pose((32767, 0, 0, 0, 32767, 0, 0, 0, 32767), (0, 0, 0))


def interpolate(table, substep):
    entry = substep >> 4
    fraction = substep & 15
    first = table[entry].terms()
    second = table[min(entry + 1, TABLE_ENTRIES - 1)].terms()
    return Pose.from_terms([a + rnd((b - a) * fraction, 4) for a, b in zip(first, second)])


def apply_pose(pose, point, errors):
    r = pose.rotation
    t = pose.translation
    result = []
    for i in range(3):
        total = r[3 * i] * point[0] + r[3 * i + 1] * point[1] + r[3 * i + 2] * point[2] + (t[i] << 15)
        result.append(sat(rnd(total, 15), 20, errors))
    return tuple(result)


# point stream words

def point_word(point):
    return unsigned(point[0], 20) | unsigned(point[1], 20) << 20 | unsigned(point[2], 20) << 40


def marker_word(substep):
    return 1 << 63 | substep


SWEEP_END_WORD = 1 << 63 | 1 << 62


def decode_point(word):
    return (signed(field(word, 0, 20), 20), signed(field(word, 20, 20), 20), signed(field(word, 40, 20), 20))


class Deskew:
    def __init__(self, errors):
        self.errors = errors
        self.discarded = 0
        self.sweeps = []
        self.start_sweep()

    def start_sweep(self):
        self.substep = 0
        self.fill = []

    def take(self, word, table):
        if field(word, 63, 1):
            if field(word, 62, 1):
                self.sweeps.append(self.fill)
                self.start_sweep()
                return
            substep = field(word, 0, 10)
            if substep < self.substep:
                self.errors.set(MARKER_ORDER)
            self.substep = substep
            return

        # points past a full buffer are counted only, never moved
        if len(self.fill) >= BUFFER_POINTS:
            self.discarded = min(self.discarded + 1, COUNTER_MAX)
            self.errors.set(POINT_OVERFLOW)
            return

        pose = interpolate(table, self.substep)
        self.fill.append(apply_pose(pose, decode_point(word), self.errors))


# voxel keys and rows

ROW_TERMS = [
    [("x", 1), ("y", 8), ("z", 3), ("z", 4)],
    [("x", 2), ("y", 7), ("z", 2), ("z", 5)],
    [("x", 3), ("y", 6), ("z", 1), ("z", 6), ("z", 8)],
    [("x", 4), ("y", 5), ("z", 0), ("z", 7), ("z", 9)],
    [("x", 5), ("y", 4), ("z", 0), ("y", 9), ("z", 10)],
    [("x", 6), ("y", 3), ("z", 1), ("y", 10)],
    [("x", 7), ("y", 2), ("z", 2), ("x", 9)],
    [("x", 8), ("y", 1), ("z", 3), ("x", 10)],
]


def voxel_of(point):
    return tuple(coordinate >> 9 for coordinate in point)


def bank_of(key):
    return (key[0] & 1) + 2 * (key[1] & 1)


def home_row(key):
    bits = {"x": unsigned(key[0], 11), "y": unsigned(key[1], 11), "z": unsigned(key[2], 11)}
    row = 0
    for position, terms in enumerate(ROW_TERMS):
        parity = 0
        for axis, bit in terms:
            parity ^= field(bits[axis], bit, 1)
        row |= parity << position
    return row


def next_row(row):
    return (row + 1) % ROWS


def axis_choice(coordinate):
    index = coordinate >> 9
    neighbour = index + 1 if coordinate & 511 >= 256 else index - 1
    if not VOXEL_MIN <= neighbour <= VOXEL_MAX:
        neighbour = None
    return index, neighbour


def block_probes(point):
    x, y, z = (axis_choice(coordinate) for coordinate in point)
    probes = [[None, None] for _ in range(BANKS)]
    for kx in x:
        for ky in y:
            if kx is None or ky is None:
                continue
            bank = bank_of((kx, ky, 0))
            probes[bank][0] = (kx, ky, z[0])
            if z[1] is not None:
                probes[bank][1] = (kx, ky, z[1])
    return probes


# surfel storage

@dataclasses.dataclass
class Slot:
    valid: bool = False
    key: tuple = (0, 0, 0)
    offset: tuple = (0, 0, 0)
    normal: tuple = (0, 0, 0)

    def centroid(self):
        return tuple(k * 512 + o for k, o in zip(self.key, self.offset))

    def bits(self):
        if not self.valid:
            return 0
        kx, ky, kz = (unsigned(k, 11) for k in self.key)
        value = 1
        value |= (kx >> 1) << 1
        value |= (ky >> 1) << 11
        value |= kz << 21
        value |= self.offset[0] << 32 | self.offset[1] << 41 | self.offset[2] << 50
        value |= unsigned(self.normal[0], 16) << 64
        value |= unsigned(self.normal[1], 16) << 80
        value |= unsigned(self.normal[2], 16) << 96
        return value


@dataclasses.dataclass
class Row:
    slots: list = dataclasses.field(default_factory=lambda: [Slot(), Slot()])
    spill: int = 0

    def find(self, key):
        for index, slot in enumerate(self.slots):
            if slot.valid and slot.key == key:
                return index
        return None

    def free(self):
        for index, slot in enumerate(self.slots):
            if not slot.valid:
                return index
        return None

    def word(self):
        return self.slots[0].bits() | self.spill << 126 | self.slots[1].bits() << 128


@dataclasses.dataclass
class Found:
    bank: int
    row: int
    slot: int
    reissued: bool


class SurfelMap:
    def __init__(self):
        self.banks = [[Row() for _ in range(ROWS)] for _ in range(BANKS)]

    def row(self, bank, index):
        return self.banks[bank][index]

    def locate(self, key):
        bank = bank_of(key)
        home = home_row(key)
        rows = self.banks[bank]
        slot = rows[home].find(key)
        if slot is not None:
            return Found(bank, home, slot, False), True
        if rows[home].spill == 0:
            return None, False
        spilled = next_row(home)
        slot = rows[spilled].find(key)
        if slot is not None:
            return Found(bank, spilled, slot, True), True
        return None, True

    def lookup(self, key):
        found, _ = self.locate(key)
        if found is None:
            return None
        return self.banks[found.bank][found.row].slots[found.slot]

    def reissues(self, key):
        bank = bank_of(key)
        home = self.banks[bank][home_row(key)]
        return int(home.find(key) is None and home.spill != 0)

    def insert(self, key, offset, normal):
        found, _ = self.locate(key)
        if found is not None:
            slot = self.banks[found.bank][found.row].slots[found.slot]
            slot.offset = offset
            slot.normal = normal
            return "update"

        bank = bank_of(key)
        home = home_row(key)
        rows = self.banks[bank]
        surfel = Slot(True, key, offset, normal)
        index = rows[home].free()
        if index is not None:
            rows[home].slots[index] = surfel
            return "insert"
        spilled = next_row(home)
        index = rows[spilled].free()
        if index is not None:
            rows[spilled].slots[index] = surfel
            rows[home].spill += 1
            return "spill"
        return "drop"

    def delete(self, key):
        found, _ = self.locate(key)
        if found is None:
            return "missed"
        self.banks[found.bank][found.row].slots[found.slot] = Slot()
        if found.reissued:
            self.banks[found.bank][home_row(key)].spill -= 1
            return "delete spilled"
        return "delete"

    def surfels(self):
        return [slot for rows in self.banks for row in rows for slot in row.slots if slot.valid]


# map stream words

def map_word(centroid, normal, delete=False):
    word = 0
    for i in range(3):
        word |= unsigned(centroid[i], 20) << (20 * i)
        word |= unsigned(normal[i], 16) << (60 + 16 * i)
    return word | int(delete) << 127


def decode_map_word(word):
    centroid = tuple(signed(field(word, 20 * i, 20), 20) for i in range(3))
    normal = tuple(signed(field(word, 60 + 16 * i, 16), 16) for i in range(3))
    return centroid, normal, bool(field(word, 127, 1))


# nearest surfel, jacobian and sums

def l1_distance(point, centroid):
    return sum(abs(p - c) for p, c in zip(point, centroid))


def nearest(surfel_map, point, reissues=None):
    best = None
    best_distance = None
    for bank, probes in enumerate(block_probes(point)):
        bank_best = None
        bank_distance = None
        for key in probes:
            if key is None:
                continue
            if reissues is not None:
                reissues[bank] += surfel_map.reissues(key)
            slot = surfel_map.lookup(key)
            if slot is None:
                continue
            distance = l1_distance(point, slot.centroid())
            if bank_best is None or distance < bank_distance:
                bank_best, bank_distance = slot, distance
        if bank_best is not None and (best is None or bank_distance < best_distance):
            best, best_distance = bank_best, bank_distance
    return best


def gated(point, surfel, gate):
    bound = GATE_BOUNDS[gate]
    if surfel is None or bound is None:
        return surfel
    return surfel if l1_distance(point, surfel.centroid()) < bound else None


def jacobian(point, centroid, normal, errors):
    qx, qy, qz = point
    nx, ny, nz = normal
    d = [p - c for p, c in zip(point, centroid)]
    residual = sat(rnd(nx * d[0] + ny * d[1] + nz * d[2], 15), 12, errors)
    terms = [
        sat(rnd(qy * nz - qz * ny, 21), 12, errors),
        sat(rnd(qz * nx - qx * nz, 21), 12, errors),
        sat(rnd(qx * ny - qy * nx, 21), 12, errors),
        rnd(nx, 5),
        rnd(ny, 5),
        rnd(nz, 5),
    ]
    return terms, residual


@dataclasses.dataclass
class IterationResult:
    sums: list
    matched: int
    reissues: list
    points: list


def check_sum(value):
    assert -(1 << 47) <= value < (1 << 47), "48-bit sum overflow"
    return value


# top level

class Smr:
    def __init__(self):
        self.errors = Errors()
        self.map = SurfelMap()
        self.deskew = Deskew(self.errors)
        self.dropped_inserts = 0
        self.outcomes = []
        self.match_gate = 0

    @property
    def error(self):
        return self.errors.bits

    @property
    def discarded_points(self):
        return self.deskew.discarded

    @property
    def sweeps(self):
        return self.deskew.sweeps

    def map_command(self, word):
        centroid, normal, delete = decode_map_word(word)
        key = voxel_of(centroid)
        if delete:
            outcome = self.map.delete(key)
            if outcome == "missed":
                self.errors.set(DELETE_MISSED)
        else:
            offset = tuple(c & 511 for c in centroid)
            outcome = self.map.insert(key, offset, normal)
            if outcome == "drop":
                self.dropped_inserts = min(self.dropped_inserts + 1, COUNTER_MAX)
                self.errors.set(INSERT_DROPPED)
        self.outcomes.append(outcome)
        return outcome

    def point_stream(self, word, table):
        self.deskew.take(word, table)

    def write_match_gate(self, value):
        self.match_gate = value & 3

    # the call stands for an accepted START, which copies GATE with the pose
    def iterate(self, points, pose):
        gate = self.match_gate
        sums = [0] * 27
        matched = 0
        reissues = [0] * BANKS
        transformed = []
        for point in points:
            q = apply_pose(pose, point, self.errors)
            transformed.append(q)
            surfel = gated(q, nearest(self.map, q, reissues), gate)
            if surfel is None:
                continue
            terms, residual = jacobian(q, surfel.centroid(), surfel.normal, self.errors)
            for index, (i, j) in enumerate(HESSIAN_PAIRS):
                sums[index] = check_sum(sums[index] + terms[i] * terms[j])
            for i in range(6):
                sums[21 + i] = check_sum(sums[21 + i] + terms[i] * residual)
            matched += 1
        return IterationResult(sums, matched, reissues, transformed)
