# Reference model checks

import math
import pathlib
import random
from fractions import Fraction

import pytest

import biu_model as model
import gen_cases
from rsqrt_table import C0, C1

BOND_TYPES = [(1000 + 2000 * t, 400 + 30 * t) for t in range(16)]
ANGLE_TYPES = [500 + 4000 * t for t in range(16)]

# Allowed distance from the floating-point force, as a fraction of the
# force scale (kt s 2^8 or k / 256 times the length).
FORCE_TOLERANCE = 1e-3


def float_angle(a, b, kt):
    length_a = math.sqrt(sum(c * c for c in a))
    length_b = math.sqrt(sum(c * c for c in b))
    ua = [c / length_a for c in a]
    ub = [c / length_b for c in b]
    cos = sum(x * y for x, y in zip(ua, ub))
    force_i = [-kt / length_a * (ub[c] - cos * ua[c]) * 256 for c in range(3)]
    force_k = [-kt / length_b * (ua[c] - cos * ub[c]) * 256 for c in range(3)]
    return force_i, force_k, kt / length_a * 256, kt / length_b * 256


def float_bond(d, k, r0):
    length = math.sqrt(sum(c * c for c in d))
    return [k * (r0 / length - 1) * c / 256 for c in d], k * length / 256


def update_vector(update):
    return tuple(model.signed(c, model.FORCE_W) for c in update[1])


def random_position(rng, span):
    return model.pack_position(*(rng.randint(-span, span) for _ in range(3)))


# Rounding

def reference_round(x, n):
    value = Fraction(x, 1 << n)
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def test_round_exact_halves():
    for n in range(1, 20):
        for odd in (1, 3, 5, 7, 1023, 65535):
            half = odd << (n - 1)
            print(f"rnd(+-{half}, {n})")
            assert model.rnd(half, n) == (odd + 1) // 2
            assert model.rnd(-half, n) == -((odd + 1) // 2)


def test_round_matches_reference():
    rng = random.Random(1)
    for _ in range(20000):
        n = rng.randint(0, 24)
        x = rng.randint(-(1 << 30), 1 << 30)
        assert model.rnd(x, n) == reference_round(x, n)


# Booth recoding

def test_booth_round_trip_16bit():
    legal = set(model.BOOTH_CODES.values())
    for value in range(1 << 16):
        code = model.booth_encode(value, 16)
        assert code < 1 << 27
        assert model.booth_decode(code, 9) == value
        if value % 4096 == 0:
            print(f"booth 16-bit up to {value:#06x}")
        assert all((code >> (3 * n)) & 7 in legal for n in range(9))


def test_booth_round_trip_r0():
    for value in range(1 << 12):
        code = model.booth_encode(value, 12)
        assert code < 1 << 21
        assert model.booth_decode(code, 7) == value


def test_booth_digit_codes():
    # recode 6 as -2 + 2 * 4
    assert model.booth_encode(6, 4) == 0b110 | 0b010 << 3
    assert model.booth_encode(0xFFFF, 16) == 0b101 | 0b001 << 24
    with pytest.raises(ValueError):
        model.booth_decode(0b011, 1)


# Inverse square root

def test_rsqrt_table_fits_widths():
    for segment in range(16, 64):
        assert 0 < C0[segment] < 1 << 16
        assert 0 < C1[segment] < 1 << 11


def test_rsqrt_accuracy_and_powers_of_four():
    assert model.rsqrt(0) == (0, 0)
    for e in range(12):
        assert model.rsqrt(1 << (2 * e)) == (32768, e)
    rng = random.Random(2)
    for q in [rng.randint(1, 3 * 2047 * 2047) for _ in range(20000)] + [3 * 2047 * 2047]:
        r, e = model.rsqrt(q)
        assert abs(r * math.sqrt(q) / (1 << (15 + e)) - 1) < 4e-4


# Hand calculations

def test_bend_is_restoring():
    kt = 20000
    angle_types = [kt] * 16
    xi, xj, xk = (-512, 50, 0), (0, 0, 0), (512, 0, 0)
    word = model.topo_word(4, 5, 6, angle=True, type_t=3)
    trace = model.lane_word_trace(word, model.pack_position(*xi), model.pack_position(*xj),
                                  model.pack_position(*xk), BOND_TYPES, angle_types)
    update_i, update_j, update_k = trace["updates"]
    force_i = update_vector(update_i)
    force_j = update_vector(update_j)
    force_k = update_vector(update_k)
    print(f"bend F_i {force_i} F_j {force_j} F_k {force_k}")

    assert force_i[1] < 0
    assert force_k[1] < 0
    assert force_j[1] > 0

    a = [p - q for p, q in zip(xi, xj)]
    b = [p - q for p, q in zip(xk, xj)]
    expect_i, expect_k, scale_i, scale_k = float_angle(a, b, kt)
    print(f"bend float F_i {expect_i} F_k {expect_k}")
    for c in range(3):
        assert abs(force_i[c] - expect_i[c]) <= FORCE_TOLERANCE * scale_i
        assert abs(force_k[c] - expect_k[c]) <= FORCE_TOLERANCE * scale_k


def test_angle_random_against_float():
    rng = random.Random(3)
    for _ in range(500):
        xi = [rng.randint(-900, 900) for _ in range(3)]
        xk = [rng.randint(-900, 900) for _ in range(3)]
        if sum(c * c for c in xi) < 200 ** 2 or sum(c * c for c in xk) < 200 ** 2:
            continue
        kt = rng.randint(1, 65535)
        word = model.topo_word(1, 2, 3, angle=True)
        result = model.lane_word(word, model.pack_position(*xi), 0, model.pack_position(*xk),
                                 BOND_TYPES, [kt] * 16)
        expect_i, expect_k, scale_i, scale_k = float_angle(xi, xk, kt)
        force_i = update_vector(result["updates"][0])
        force_k = update_vector(result["updates"][2])
        for c in range(3):
            assert abs(force_i[c] - expect_i[c]) <= FORCE_TOLERANCE * scale_i + 1
            assert abs(force_k[c] - expect_k[c]) <= FORCE_TOLERANCE * scale_k + 1


@pytest.mark.parametrize("d", [(600, -200, 100), (-300, 250, -180), (900, 0, 0), (0, -450, 20)])
def test_bond_against_float(d):
    k, r0 = 12000, 650
    bond_types = [(k, r0)] * 16
    word = model.topo_word(7, 8, 9, bond_a=True)
    result = model.lane_word(word, model.pack_position(*d), 0, 0, bond_types, ANGLE_TYPES)
    force_i = update_vector(result["updates"][0])
    force_j = update_vector(result["updates"][1])
    assert result["updates"][2] is None
    expect, scale = float_bond(d, k, r0)
    print(f"bond d {d} F_i {force_i} float {expect}")
    for c in range(3):
        assert abs(force_i[c] - expect[c]) <= FORCE_TOLERANCE * scale + 1
        assert force_j[c] == -force_i[c]


def test_bond_pulls_and_pushes():
    bond_types = [(8000, 600)] * 16
    word = model.topo_word(1, 2, 3, bond_b=True)
    stretched = model.lane_word(word, 0, 0, model.pack_position(800, 0, 0), bond_types, ANGLE_TYPES)
    squeezed = model.lane_word(word, 0, 0, model.pack_position(400, 0, 0), bond_types, ANGLE_TYPES)
    assert update_vector(stretched["updates"][2])[0] < 0
    assert update_vector(squeezed["updates"][2])[0] > 0


# Momentum

def test_word_momentum_random():
    rng = random.Random(4)
    for _ in range(2000):
        word = model.topo_word(rng.randrange(256), rng.randrange(256), rng.randrange(256),
                               rng.random() < 0.7, rng.random() < 0.7, rng.random() < 0.7,
                               rng.randrange(16), rng.randrange(16), rng.randrange(16))
        result = model.lane_word(word, random_position(rng, 3000), random_position(rng, 3000),
                                 random_position(rng, 3000), BOND_TYPES, ANGLE_TYPES)
        total = [0, 0, 0]
        for update in result["updates"]:
            if update is not None:
                total = [t + c for t, c in zip(total, update[1])]
        assert all(t % (1 << model.FORCE_W) == 0 for t in total)


def test_step_momentum_random():
    rng = random.Random(5)
    positions = [random_position(rng, 1000) for _ in range(256)]
    table = [model.topo_word(rng.randrange(256), rng.randrange(256), rng.randrange(256),
                             True, True, True, rng.randrange(16), rng.randrange(16), rng.randrange(16))
             for _ in range(256)]
    excl = [0] * 256
    beats = [(rng.randrange(256), rng.randrange(256), rng.randrange(256),
              rng.getrandbits(48), rng.getrandbits(48), rng.randrange(4)) for _ in range(256)]
    forces, _, _ = model.run_step(256, table, excl, BOND_TYPES, ANGLE_TYPES, positions, beats)
    total = [0, 0, 0]
    for word in forces:
        total = [t + c for t, c in zip(total, model.unpack_force(word))]
    print(f"step momentum {total}")
    assert all(t % (1 << model.FORCE_W) == 0 for t in total)


# Zero vectors and overflow

def test_zero_vector_terms():
    position_5 = model.pack_position(300, -200, 100)
    position_9 = model.pack_position(-250, 400, 50)
    word = model.topo_word(5, 5, 9, True, True, True, 1, 2, 3)
    trace = model.lane_word_trace(word, position_5, position_5, position_9, BOND_TYPES, ANGLE_TYPES)
    assert trace["zero"]
    assert (trace["r_a"], trace["e_a"]) == (0, 0)
    assert trace["bond_force_a"] == (0, 0, 0)
    assert trace["angle_i"] == (0, 0, 0)
    assert trace["angle_k"] == (0, 0, 0)
    assert trace["force_i"] == (0, 0, 0)
    assert trace["force_k"] == model.wrap_vector(trace["bond_force_b"])

    # Unused zero vector raises no flag.
    word = model.topo_word(5, 5, 9, bond_b=True)
    assert not model.lane_word(word, position_5, position_5, position_9, BOND_TYPES, ANGLE_TYPES)["zero"]

    # A word naming one particle three times updates nothing but sets the flag.
    word = model.topo_word(5, 5, 5, True, True, True)
    result = model.lane_word(word, position_5, position_5, position_5, BOND_TYPES, ANGLE_TYPES)
    assert result["zero"]
    assert all(update[1] == (0, 0, 0) for update in result["updates"])


def test_overflow_used_vectors_only():
    far = model.pack_position(2500, 0, 0)
    near = model.pack_position(100, 50, 0)
    origin = 0
    cases = [
        (dict(bond_b=True), far, near, False),
        (dict(bond_a=True), far, near, True),
        (dict(angle=True), far, near, True),
        (dict(bond_a=True), near, far, False),
        (dict(bond_b=True), near, far, True),
        (dict(), far, far, False),
    ]
    for flags, pos_i, pos_k, expect in cases:
        word = model.topo_word(1, 2, 3, **flags)
        result = model.lane_word(word, pos_i, origin, pos_k, BOND_TYPES, ANGLE_TYPES)
        print(f"overflow {flags} -> {result['overflow']}")
        assert result["overflow"] == expect


def test_difference_saturation_limits():
    word = model.topo_word(1, 2, 3, bond_a=True)
    edge = model.lane_word_trace(word, model.pack_position(2047, -2047, 0), 0, 0, BOND_TYPES, ANGLE_TYPES)
    assert edge["a"] == (2047, -2047, 0) and not edge["overflow"]
    low = model.lane_word_trace(word, model.pack_position(-2048, 0, 0), 0, 0, BOND_TYPES, ANGLE_TYPES)
    assert low["a"] == (-2047, 0, 0) and low["overflow"]

    # The difference is 17 bits, so opposite extremes saturate instead of wrapping.
    wide = model.lane_word_trace(word, model.pack_position(32767, -32768, 0),
                                 model.pack_position(-32768, 32767, 0), 0, BOND_TYPES, ANGLE_TYPES)
    assert wide["a"] == (2047, -2047, 0) and wide["overflow"]


# Pair beats

def test_pair_beat_exclusion_and_mask():
    force0 = model.pack_position(100, 0, -5)
    force1 = model.pack_position(0, 40, -32768)
    entry = model.exclusion_entry([9, 12, 77], [True, False, True])
    both = model.pair_beat(5, 9, 12, force0, force1, 0b11, 0)
    assert both[0] == (5, model.wrap_vector((100, 40, -32773)))
    assert both[1] == (9, model.wrap_vector((-100, 0, 5)))
    assert both[2] == (12, model.wrap_vector((0, -40, 32768)))
    excluded_first = model.pair_beat(5, 9, 12, force0, force1, 0b11, entry)
    assert excluded_first == [(5, model.wrap_vector((0, 40, -32768))), None, both[2]]
    assert model.pair_beat(5, 77, 9, force0, force1, 0b11, entry) == [None, None, None]
    assert model.pair_beat(5, 3, 4, force0, force1, 0b00, 0) == [None, None, None]
    assert model.pair_beat(5, 3, 4, force0, force1, 0b10, 0)[1] is None


# Testbench cases

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "bend", "repeat", "two_steps", "overflow", "exclusions", "count0",
              "count256", "empty_pairs", "bank_hits", "bank_rows", "random", "rounding", "pair_rate"]
CASE_FILES = ["steps", "cfg", "pos", "pair", "force", "flags"]


def read_hex(path, digits):
    lines = path.read_text().split()
    assert all(len(line) == digits for line in lines), f"{path.name}: word width"
    return [int(line, 16) for line in lines]


def test_cases_are_current(tmp_path):
    gen_cases.main(["gen_cases.py", str(tmp_path)])
    for name in CASE_NAMES:
        for kind in CASE_FILES:
            committed = CASE_DIR / f"{name}.{kind}.hex"
            assert committed.exists(), f"{committed.name} missing"
            assert committed.read_text() == (tmp_path / committed.name).read_text(), \
                f"{committed.name} differs from model/gen_cases.py output"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    steps = read_hex(CASE_DIR / f"{name}.steps.hex", 8)
    assert len(steps) == 1
    count = steps[0]

    # configuration writes, in the register order
    config = read_hex(CASE_DIR / f"{name}.cfg.hex", 16)
    assert config[-1] == (1 << 64) - 1
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in config[:-1]]
    assert all(word >> 48 == 0 for word in config[:-1])
    assert writes[0][0] == 0x0008 and writes[0][1] <= 256
    assert [address for address, _ in writes[1:33]] == [0x0100 + 4 * t for t in range(16)] + \
        [0x0200 + 4 * t for t in range(16)]
    table = {}
    for address, data in writes[33:]:
        table.setdefault(address & ~4, []).append((address & 4, data))
    assert all(halves[0][0] == 0 and halves[1][0] == 4 for halves in table.values())
    table_words = {address: halves[0][1] | halves[1][1] << 32 for address, halves in table.items()}
    excl = [table_words[0x2000 + 8 * n] for n in range(256)]

    # symmetric exclusion lists
    for first in range(256):
        for slot in range(6):
            if excl[first] >> (48 + slot) & 1:
                second = (excl[first] >> (8 * slot)) & 0xFF
                assert model.excluded(excl[second], first)

    # streams and expected results
    positions = read_hex(CASE_DIR / f"{name}.pos.hex", 16)
    assert len(positions) == 256 * count and all(p >> 48 == 0 for p in positions)
    forces = read_hex(CASE_DIR / f"{name}.force.hex", 16)
    assert len(forces) == 256 * count and all(f >> 63 == 0 for f in forces)
    flags = read_hex(CASE_DIR / f"{name}.flags.hex", 8)
    assert len(flags) == count and all(f < 4 for f in flags)
    pairs = read_hex(CASE_DIR / f"{name}.pair.hex", 32)
    assert pairs[-1] == (1 << 128) - 1
    beats = pairs[:-1]
    assert all(beat >> 123 == 0 for beat in beats)
    assert sum(beat >> 122 & 1 for beat in beats) == count
    assert beats[-1] >> 122 & 1
    print(f"{name}: {count} steps, {len(beats)} beats")
