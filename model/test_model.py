import filecmp
import pathlib
import random
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import smr_model as m

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def keys_in_row(bank, row, count):
    found = []
    for kx in range(-64, 64):
        for ky in range(-64, 64):
            key = (kx, ky, 0)
            if m.bank_of(key) == bank and m.home_row(key) == row:
                found.append(key)
                if len(found) == count:
                    return found
    raise AssertionError("not enough keys")


def corner(key):
    return tuple(k * 512 for k in key)


# rounding and narrowing

@pytest.mark.parametrize("value, shift, expected", [
    (8, 4, 1),
    (-8, 4, -1),
    (24, 4, 2),
    (-24, 4, -2),
    (7, 4, 0),
    (-7, 4, 0),
    (9, 4, 1),
    (-9, 4, -1),
    (16384, 15, 1),
    (-16384, 15, -1),
    (-16383, 15, 0),
    (49152, 15, 2),
    (-49152, 15, -2),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert m.rnd(value, shift) == expected


@pytest.mark.parametrize("value, width, expected, flagged", [
    (524287, 20, 524287, False),
    (524288, 20, 524287, True),
    (-524288, 20, -524288, False),
    (-524289, 20, -524288, True),
    (2047, 12, 2047, False),
    (-2049, 12, -2048, True),
])
def test_sat(value, width, expected, flagged):
    errors = m.Errors()
    assert m.sat(value, width, errors) == expected
    assert bool(errors.bits & m.SATURATED) == flagged


@pytest.mark.parametrize("normal, expected", [
    (32767, 1024),
    (-32768, -1024),
    (16, 1),
    (-16, -1),
    (-24, -1),
    (15, 0),
])
def test_translation_jacobian_needs_no_narrowing(normal, expected):
    errors = m.Errors()
    terms, _ = m.jacobian((0, 0, 0), (0, 0, 0), (normal, 0, 0), errors)
    assert terms[3] == expected
    assert errors.bits == 0


# poses

def test_interpolation():
    table = [m.IDENTITY] * m.TABLE_ENTRIES
    table[5] = m.Pose((100,) + (0,) * 8, (0, 0, -50))
    table[6] = m.Pose((109,) + (0,) * 8, (0, 0, -41))
    table[8] = m.Pose((100,) + (0,) * 8, (0, 0, 0))
    table[9] = m.Pose((91,) + (0,) * 8, (0, 0, 0))
    assert m.interpolate(table, 5 * 16 + 8).rotation[0] == 105
    assert m.interpolate(table, 5 * 16 + 8).translation[2] == -45
    assert m.interpolate(table, 8 * 16 + 8).rotation[0] == 95
    assert m.interpolate(table, 6 * 16).rotation[0] == 109
    table[63] = m.Pose((7,) * 9, (1, 2, 3))
    assert m.interpolate(table, 1023) == table[63]


def test_apply_pose():
    pose = m.Pose((0, -32768, 0, 32767, 0, 0, 0, 0, 32767), (10, -20, 30))
    errors = m.Errors()
    assert m.apply_pose(pose, (1000, 2000, -3000), errors) == (-1990, 980, -2970)
    assert errors.bits == 0
    assert m.apply_pose(pose, (0, -524288, 0), errors)[0] == 524287
    assert errors.bits == m.SATURATED


def test_pose_entry_layout():
    pose = m.Pose((1, -1, 2, -2, 3, -3, 4, -4, 5), (6, -6, -524288))
    word = pose.entry()
    assert m.field(word, 0, 16) == 1
    assert m.field(word, 16, 16) == 0xFFFF
    assert m.field(word, 128, 16) == 5
    assert m.field(word, 144, 20) == 6
    assert m.field(word, 164, 20) == 0xFFFFA
    assert m.field(word, 184, 20) == 0x80000
    assert word >> 204 == 0
    assert m.Pose.from_entry(word) == pose
    assert m.Pose.from_registers(pose.registers()) == pose


# point stream

def test_deskew_stream():
    errors = m.Errors()
    deskew = m.Deskew(errors)
    table = [m.IDENTITY] * m.TABLE_ENTRIES
    deskew.take(m.marker_word(0), table)
    for index in range(1030):
        deskew.take(m.point_word((index, -index, 0)), table)
    deskew.take(m.marker_word(5), table)
    assert errors.bits == m.POINT_OVERFLOW
    deskew.take(m.marker_word(3), table)
    assert errors.bits == m.POINT_OVERFLOW | m.MARKER_ORDER
    deskew.take(m.SWEEP_END_WORD | 7, table)
    assert len(deskew.sweeps) == 1
    assert len(deskew.sweeps[0]) == 1024
    assert deskew.sweeps[0][1023] == (1023, -1023, 0)
    assert deskew.discarded == 6
    assert deskew.substep == 0


def test_deskew_uses_marker_substep():
    errors = m.Errors()
    deskew = m.Deskew(errors)
    table = [m.Pose(m.IDENTITY.rotation, (16 * e, 0, 0)) for e in range(m.TABLE_ENTRIES)]
    deskew.take(m.marker_word(3 * 16 + 4), table)
    deskew.take(m.point_word((0, 0, 0)), table)
    deskew.take(m.SWEEP_END_WORD, table)
    assert deskew.sweeps[0] == [(52, 0, 0)]


# voxel keys and rows

@pytest.mark.parametrize("key, bank, row", [
    ((1, 0, 0), 1, 0),
    ((2, 0, 0), 0, 1),
    ((0, 2, 0), 0, 128),
    ((0, 0, 1), 0, 24),
    ((0, 0, 16), 0, 1),
    ((-1024, 0, 0), 0, 128),
    ((0, -1024, 0), 0, 32),
    ((0, 0, -1024), 0, 16),
    ((-1, -1, -1), 3, 28),
])
def test_hash_rows(key, bank, row):
    assert m.bank_of(key) == bank
    assert m.home_row(key) == row


def test_slot_layout():
    surfel_map = m.SurfelMap()
    key = (3, -2, 5)
    assert surfel_map.insert(key, (1, 2, 3), (-1, 2, -3)) == "insert"
    row = surfel_map.row(1, m.home_row(key))
    word = row.word()
    assert m.field(word, 0, 1) == 1
    assert m.field(word, 1, 10) == 1
    assert m.field(word, 11, 10) == 0x3FF
    assert m.field(word, 21, 11) == 5
    assert (m.field(word, 32, 9), m.field(word, 41, 9), m.field(word, 50, 9)) == (1, 2, 3)
    assert (m.field(word, 64, 16), m.field(word, 80, 16), m.field(word, 96, 16)) == (0xFFFF, 2, 0xFFFD)
    assert word >> 112 == 0
    row.spill = 2
    assert m.field(row.word(), 126, 2) == 2


def test_ground_patch_rows():
    for kz in (-4, 0, 7):
        patch = [(kx, ky, kz) for kx in range(0, 32, 2) for ky in range(-32, 0, 2)]
        assert len({m.home_row(key) for key in patch}) == 256
    for ky in (-20, 6):
        wall = [(kx, ky, kz) for kx in range(32, 64, 2) for kz in range(0, 16)]
        assert len({m.home_row(key) for key in wall}) == 256
    for kx in (-31, 5):
        wall = [(kx, ky, kz) for ky in range(64, 96, 2) for kz in range(-16, 0)]
        assert len({m.home_row(key) for key in wall}) == 256


# map commands

def test_reinsert_of_spilled_key():
    surfel_map = m.SurfelMap()
    a, b, c = keys_in_row(0, 17, 3)
    assert surfel_map.insert(a, (1, 1, 1), (0, 0, 1)) == "insert"
    assert surfel_map.insert(b, (2, 2, 2), (0, 0, 2)) == "insert"
    assert surfel_map.insert(c, (3, 3, 3), (0, 0, 3)) == "spill"
    home = surfel_map.row(0, 17)
    spilled = surfel_map.row(0, 18)
    assert home.spill == 1
    assert spilled.slots[0].key == c

    assert surfel_map.delete(a) == "delete"
    assert not home.slots[0].valid
    assert home.spill == 1

    assert surfel_map.insert(c, (4, 4, 4), (0, 0, 4)) == "update"
    assert not home.slots[0].valid
    assert spilled.slots[0].valid and spilled.slots[0].offset == (4, 4, 4)
    assert len(surfel_map.surfels()) == 2

    assert surfel_map.delete(c) == "delete spilled"
    assert home.spill == 0
    assert not spilled.slots[0].valid
    assert surfel_map.lookup(c) is None
    assert surfel_map.lookup(b).offset == (2, 2, 2)


def test_row_255_wrap():
    surfel_map = m.SurfelMap()
    first, second, third = keys_in_row(2, 255, 3)
    own = keys_in_row(2, 0, 1)[0]
    for key in (first, second, third, own):
        surfel_map.insert(key, (0, 0, 0), (0, 0, 0))
    assert surfel_map.row(2, 255).spill == 1
    assert surfel_map.row(2, 0).slots[0].key == third
    assert surfel_map.row(2, 0).slots[1].key == own
    assert surfel_map.row(2, 0).spill == 0
    found, read_next = surfel_map.locate(third)
    assert (found.row, found.reissued, read_next) == (0, True, True)
    assert surfel_map.delete(third) == "delete spilled"
    assert surfel_map.row(2, 255).spill == 0


def test_drop_and_missed_delete():
    model = m.Smr()
    keys = keys_in_row(1, 40, 6)
    outcomes = [model.map_command(m.map_word(corner(key), (0, 0, 0))) for key in keys[:5]]
    assert outcomes == ["insert", "insert", "spill", "spill", "drop"]
    assert model.map.row(1, 40).spill == 2
    assert model.dropped_inserts == 1
    assert model.error == m.INSERT_DROPPED
    assert model.map_command(m.map_word(corner(keys[4]), (0, 0, 0), delete=True)) == "missed"
    assert model.error == m.INSERT_DROPPED | m.DELETE_MISSED
    assert model.map_command(m.map_word(corner(keys[2]), (0, 0, 0), delete=True)) == "delete spilled"
    assert model.map.row(1, 40).spill == 1
    assert model.map.lookup(keys[3]) is not None


def test_map_word_key_and_offset():
    model = m.Smr()
    centroid = (-1, 512 + 300, -524288)
    model.map_command(m.map_word(centroid, (5, -6, 7)))
    surfel = model.map.lookup((-1, 1, -1024))
    assert surfel.offset == (511, 300, 0)
    assert surfel.centroid() == centroid
    assert surfel.normal == (5, -6, 7)


# lookups and nearest surfel

def test_edge_neighbours():
    probes = m.block_probes((524287, 0, 0))
    assert probes[0] == [None, None] and probes[2] == [None, None]
    assert probes[1] == [(1023, 0, 0), (1023, 0, -1)]
    assert probes[3] == [(1023, -1, 0), (1023, -1, -1)]

    probes = m.block_probes((-524288, 100, 524287))
    assert probes[1] == [None, None] and probes[3] == [None, None]
    assert probes[0] == [(-1024, 0, 1023), None]
    assert probes[2] == [(-1024, -1, 1023), None]

    surfel_map = m.SurfelMap()
    surfel_map.insert((-1024, 0, 0), (0, 0, 0), (0, 0, 1))
    surfel_map.insert((0, 0, -1024), (0, 0, 0), (0, 0, 1))
    assert m.nearest(surfel_map, (524287, 0, 0)) is None
    assert m.nearest(surfel_map, (0, 0, 524287)) is None


def test_nearest_ties():
    surfel_map = m.SurfelMap()
    point = (300, 300, 300)
    surfel_map.insert((0, 0, 0), (300, 300, 88), (0, 0, 1))
    surfel_map.insert((0, 0, 1), (300, 300, 0), (0, 0, 2))
    surfel_map.insert((1, 0, 0), (0, 300, 300), (0, 0, 3))
    surfel_map.insert((0, 1, 0), (300, 0, 300), (0, 0, 4))
    assert m.nearest(surfel_map, point).normal == (0, 0, 1)
    assert surfel_map.insert((0, 0, 0), (300, 300, 87), (0, 0, 5)) == "update"
    assert m.nearest(surfel_map, point).normal == (0, 0, 2)
    surfel_map.delete((0, 0, 1))
    assert m.nearest(surfel_map, point).normal == (0, 0, 3)
    surfel_map.delete((1, 0, 0))
    assert m.nearest(surfel_map, point).normal == (0, 0, 4)


def test_reissue_count():
    surfel_map = m.SurfelMap()
    a, b, c, d = keys_in_row(0, 9, 4)
    for key in (a, b, c):
        surfel_map.insert(key, (0, 0, 0), (0, 0, 0))
    assert [surfel_map.reissues(key) for key in (a, b, c, d)] == [0, 0, 1, 1]


# jacobian and sums

def test_jacobian_hand_values():
    errors = m.Errors()
    terms, residual = m.jacobian((1024, 2048, -512), (1000, 2000, -500), (0, 0, 16384), errors)
    assert residual == -6
    assert terms == [16, -8, 0, 0, 0, 512]
    assert errors.bits == 0
    _, residual = m.jacobian((1, 0, 0), (0, 0, 0), (32767, 0, 0), errors)
    assert residual == 1


def test_sums_independent_of_point_order():
    rng = random.Random(7)
    model = m.Smr()
    for _ in range(300):
        centroid = tuple(rng.randint(-4000, 4000) for _ in range(3))
        normal = tuple(rng.randint(-20000, 20000) for _ in range(3))
        model.map_command(m.map_word(centroid, normal))
    points = [tuple(rng.randint(-4000, 4000) for _ in range(3)) for _ in range(1024)]
    pose = m.Pose((32700, -1500, 0, 1500, 32700, 0, 0, 0, 32767), (40, -25, 3))
    first = model.iterate(points, pose)
    rng.shuffle(points)
    second = model.iterate(points, pose)
    assert first.matched > 100
    assert first.sums == second.sums
    assert first.matched == second.matched


def test_single_point_sums():
    model = m.Smr()
    model.map_command(m.map_word((1000, 2000, -500), (0, 0, 16384)))
    result = model.iterate([(1024, 2048, -512)], m.Pose((32768 - 1, 0, 0, 0, 32767, 0, 0, 0, 32767), (0, 0, 0)))
    terms = [16, -8, 0, 0, 0, 512]
    assert result.matched == 1
    assert result.sums[:21] == [terms[i] * terms[j] for i, j in m.HESSIAN_PAIRS]
    assert result.sums[21:] == [-6 * t for t in terms]


# match gate

def surfel_at(model, point, distance):
    # in the point's own voxel, short of the voxel's low corner on every axis
    parts = [min(distance, 300), min(max(distance - 300, 0), 300), max(distance - 600, 0)]
    centroid = tuple(p - d for p, d in zip(point, parts))
    assert m.voxel_of(centroid) == m.voxel_of(point)
    model.map_command(m.map_word(centroid, (9000, -12000, 16384)))
    assert m.l1_distance(point, centroid) == distance


def spread_model(distances):
    model = m.Smr()
    points = []
    # the identity pose scales by 32767/32768, which rounds back to the point only
    # below 16,384 units
    for index, distance in enumerate(distances):
        point = (512 * (3 * index - 27) + 300, 300, 300)
        surfel_at(model, point, distance)
        points.append(point)
    return model, points


SPREAD = [0, 1, 100, 127, 128, 129, 200, 255, 256, 257, 300, 400, 511, 512, 513, 700, 850]


def test_id_and_gate_field():
    assert m.ID_VALUE == 0x534D5202
    model = m.Smr()
    assert model.match_gate == 0
    model.write_match_gate(0xFFFFFFFF)
    assert model.match_gate == 3
    model.write_match_gate(0xFFFFFFFE)
    assert model.match_gate == 2
    model.write_match_gate(0x4)
    assert model.match_gate == 0


@pytest.mark.parametrize("gate", [1, 2, 3])
@pytest.mark.parametrize("delta", [-1, 0, 1])
def test_gate_bound(gate, delta):
    bound = m.GATE_BOUNDS[gate]
    model, points = spread_model([bound + delta])
    taken = model.iterate(points, m.IDENTITY)
    model.write_match_gate(gate)
    result = model.iterate(points, m.IDENTITY)
    assert taken.matched == 1 and any(taken.sums)
    if delta < 0:
        assert (result.matched, result.sums) == (1, taken.sums)
    else:
        assert (result.matched, result.sums) == (0, [0] * 27)


@pytest.mark.parametrize("gate, matched", [(0, 17), (1, 13), (2, 8), (3, 4)])
def test_each_gate(gate, matched):
    model, points = spread_model(SPREAD)
    model.write_match_gate(gate)
    result = model.iterate(points, m.IDENTITY)
    assert result.matched == matched
    bound = m.GATE_BOUNDS[gate]
    kept = [p for p, d in zip(points, SPREAD) if bound is None or d < bound]
    model.write_match_gate(0)
    assert model.iterate(kept, m.IDENTITY).sums == result.sums


def test_gate_zero_unchanged():
    rng = random.Random(11)
    model = m.Smr()
    for _ in range(300):
        centroid = tuple(rng.randint(-4000, 4000) for _ in range(3))
        normal = tuple(rng.randint(-20000, 20000) for _ in range(3))
        model.map_command(m.map_word(centroid, normal))
    points = [tuple(rng.randint(-4000, 4000) for _ in range(3)) for _ in range(512)]
    pose = m.Pose((32700, -1500, 0, 1500, 32700, 0, 0, 0, 32767), (40, -25, 3))
    before = model.iterate(points, pose)
    model.write_match_gate(3)
    closed = model.iterate(points, pose)
    model.write_match_gate(0)
    after = model.iterate(points, pose)
    assert (after.sums, after.matched) == (before.sums, before.matched)
    assert closed.matched < before.matched
    assert before.matched == sum(1 for q in before.points if m.nearest(model.map, q) is not None)


def test_gate_copied_at_start(monkeypatch):
    model, points = spread_model(SPREAD)
    model.write_match_gate(3)
    closed = model.iterate(points, m.IDENTITY)

    # a write after the first point must leave the running iteration alone
    plain = m.nearest

    def nearest_then_write(*args, **kwargs):
        model.write_match_gate(0)
        return plain(*args, **kwargs)

    monkeypatch.setattr(m, "nearest", nearest_then_write)
    during = model.iterate(points, m.IDENTITY)
    monkeypatch.undo()
    assert (during.sums, during.matched) == (closed.sums, closed.matched)
    assert model.match_gate == 0
    assert model.iterate(points, m.IDENTITY).matched == len(points)


# generated cases

def test_cases_are_current(tmp_path):
    assert CASES.is_dir(), "tests/cases is missing"
    subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--out", str(tmp_path)], check=True, capture_output=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert set(names) <= {path.name for path in CASES.iterdir()}
    for name in names:
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        assert files == sorted(path.name for path in (CASES / name).iterdir())
        _, mismatch, errors = filecmp.cmpfiles(tmp_path / name, CASES / name, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
