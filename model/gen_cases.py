#!/usr/bin/env python3
# Testbench case generator

import math
import pathlib
import random
import sys

import biu_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests" / "cases"
PARTICLES = model.PARTICLES


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.word_count = 0
        self.bond_types = [(0, 0)] * 16
        self.angle_types = [0] * 16
        self.table = [random_word(self.rng) for _ in range(PARTICLES)]
        self.excl = [0] * PARTICLES
        self.steps = []

    def add_step(self, positions, beats):
        if not beats:
            raise ValueError(f"{self.name}: a step needs at least one beat")
        self.steps.append((list(positions), list(beats)))


# Random building blocks

def random_word(rng):
    flags = [rng.random() < 0.75 for _ in range(3)]
    return model.topo_word(rng.randrange(PARTICLES), rng.randrange(PARTICLES), rng.randrange(PARTICLES),
                           *flags, rng.randrange(16), rng.randrange(16), rng.randrange(16))


def random_types(rng):
    bond_types = [(rng.randrange(1 << 16), rng.randrange(1 << 12)) for _ in range(16)]
    angle_types = [rng.randrange(1 << 16) for _ in range(16)]
    return bond_types, angle_types


def chain_types(rng):
    bond_types = [(1500 + 700 * t, 450 + 30 * t) for t in range(16)]
    angle_types = [2000 + 1500 * t for t in range(16)]
    rng.shuffle(bond_types)
    rng.shuffle(angle_types)
    return bond_types, angle_types


def random_box(rng, span, count=PARTICLES):
    return [model.pack_position(*(rng.randint(-span, span) for _ in range(3))) for _ in range(count)]


def random_force(rng, span=(1 << 15) - 1):
    return model.pack_position(*(rng.randint(-span - 1, span) for _ in range(3)))


def random_exclusions(rng, pairs, pool=range(PARTICLES)):
    # Place each partner in a random free slot. Unused slots get a random
    # index with the valid bit clear, which must never exclude.
    pool = list(pool)
    slots = [[None] * 6 for _ in range(PARTICLES)]
    for _ in range(pairs):
        first = rng.choice(pool)
        second = rng.choice(pool)
        if first == second or second in slots[first]:
            continue
        free_first = [n for n in range(6) if slots[first][n] is None]
        free_second = [n for n in range(6) if slots[second][n] is None]
        if not free_first or not free_second:
            continue
        slots[first][rng.choice(free_first)] = second
        slots[second][rng.choice(free_second)] = first
    entries = []
    for particle in range(PARTICLES):
        partners = [rng.randrange(PARTICLES) if p is None else p for p in slots[particle]]
        valid = [p is not None for p in slots[particle]]
        entries.append(model.exclusion_entry(partners, valid))
    return entries


def partner_list(entry):
    return [(entry >> (8 * n)) & 0xFF for n in range(6) if entry >> (48 + n) & 1]


def empty_beat():
    return (0, 0, 0, 0, 0, 0b00)


def random_beats(rng, excl, count):
    beats = []
    for _ in range(count):
        first = rng.randrange(PARTICLES)
        partners = partner_list(excl[first])
        seconds = []
        for _ in range(2):
            if partners and rng.random() < 0.3:
                seconds.append(rng.choice(partners))
            else:
                seconds.append(rng.randrange(PARTICLES))
        beats.append((first, seconds[0], seconds[1], random_force(rng), random_force(rng), rng.randrange(4)))
    return beats


def bond_length(p, q):
    return math.dist(model.unpack_position(p), model.unpack_position(q))


# Cases

def workload():
    case = Case("workload", 101)
    rng = case.rng
    case.word_count = 256
    case.bond_types, case.angle_types = chain_types(rng)

    # Grow a ring polymer from a persistent random walk, then close it by
    # removing the mean bond. Retry until every bond is 400 to 900 LSB.
    while True:
        direction = [1.0, 0.0, 0.0]
        bonds = []
        for _ in range(PARTICLES):
            direction = [c + rng.gauss(0, 0.6) for c in direction]
            norm = math.sqrt(sum(c * c for c in direction))
            direction = [c / norm for c in direction]
            length = rng.uniform(480, 820)
            bonds.append([c * length for c in direction])
        mean = [sum(bond[c] for bond in bonds) / PARTICLES for c in range(3)]
        points = [[0.0, 0.0, 0.0]]
        for bond in bonds[:-1]:
            points.append([p + b - m for p, b, m in zip(points[-1], bond, mean)])
        centre = [sum(p[c] for p in points) / PARTICLES for c in range(3)]
        base = [[round(p[c] - centre[c]) for c in range(3)] for p in points]
        if max(abs(c) for p in base for c in p) > 30000:
            continue
        lengths = [math.dist(base[n], base[(n + 1) % PARTICLES]) for n in range(PARTICLES)]
        if 430 <= min(lengths) and max(lengths) <= 870:
            break

    # enable both bonds and the angle of every word
    bond_type = [rng.randrange(16) for _ in range(PARTICLES)]
    for n in range(PARTICLES):
        case.table[n] = model.topo_word(n, (n + 1) % PARTICLES, (n + 2) % PARTICLES, True, True, True,
                                        bond_type[n], bond_type[(n + 1) % PARTICLES], rng.randrange(16))

    # exclude chain neighbours within two
    for n in range(PARTICLES):
        case.excl[n] = model.exclusion_entry([(n + offset) % PARTICLES for offset in (-2, -1, 1, 2)])

    # Spread second particles over the two banks after the first one's.
    # No pair is excluded, so every one of the 512 pair forces makes updates.
    sent = set()
    pairs = []
    for first in range(PARTICLES):
        seconds = []
        for slot, offset in enumerate((1, 2)):
            bank = (first + offset) % 4
            while True:
                second = 4 * rng.randrange(64) + bank
                chain_gap = min((second - first) % PARTICLES, (first - second) % PARTICLES)
                if chain_gap > 2 and frozenset((first, second)) not in sent:
                    break
            sent.add(frozenset((first, second)))
            seconds.append(second)
        pairs.append((first, seconds[0], seconds[1]))

    for _ in range(4):
        positions = [model.pack_position(*(c + rng.randint(-12, 12) for c in p)) for p in base]
        for n in range(PARTICLES):
            if not 400 <= bond_length(positions[n], positions[(n + 1) % PARTICLES]) <= 900:
                raise ValueError("workload: bond length out of range")
        beats = [(first, second0, second1, random_force(rng, 6000), random_force(rng, 6000), 0b11)
                 for first, second0, second1 in pairs]
        case.add_step(positions, beats)
    return case


def bend():
    case = Case("bend", 102)
    rng = case.rng
    case.word_count = 1
    case.bond_types, case.angle_types = chain_types(rng)
    case.angle_types[3] = 20000
    case.table[0] = model.topo_word(4, 5, 6, angle=True, type_t=3)
    positions = random_box(rng, 800)
    positions[4] = model.pack_position(-512, 50, 0)
    positions[5] = model.pack_position(0, 0, 0)
    positions[6] = model.pack_position(512, 0, 0)
    case.add_step(positions, [empty_beat()])
    return case


def repeat():
    case = Case("repeat", 103)
    rng = case.rng
    case.word_count = 3
    case.bond_types, case.angle_types = chain_types(rng)
    case.table[0] = model.topo_word(5, 5, 9, True, True, True, 1, 2, 3)
    case.table[1] = model.topo_word(5, 9, 9, True, True, True, 4, 5, 6)
    case.table[2] = model.topo_word(5, 9, 5, True, True, True, 7, 8, 9)

    # place 5 and 9 apart, then on one point
    positions = random_box(rng, 800)
    positions[5] = model.pack_position(310, -120, 45)
    positions[9] = model.pack_position(-290, 380, -200)
    case.add_step(positions, [empty_beat()])
    positions = random_box(rng, 800)
    positions[9] = positions[5]
    case.add_step(positions, [empty_beat()])
    return case


def two_steps():
    case = Case("two_steps", 104)
    rng = case.rng
    case.word_count = 32
    case.bond_types, case.angle_types = chain_types(rng)
    for n in range(32):
        case.table[n] = model.topo_word(n, n + 1, n + 2, True, True, True,
                                        rng.randrange(16), rng.randrange(16), rng.randrange(16))
    case.excl = random_exclusions(rng, 300)

    # Lay the chain along x through particle 10 at x = 0x0200, then move
    # every particle, particle 10 to x = 0x01FF and 11 from y = 0x01FF to 0x0200.
    first = [(0x0200 + (n - 10) * 550 + rng.randint(-40, 40), rng.randint(-300, 300),
              rng.randint(-300, 300)) for n in range(34)]
    first[10] = (0x0200, first[10][1], first[10][2])
    first[11] = (first[11][0], 0x01FF, first[11][2])
    second = [(x + rng.choice((-1, 1)) * rng.randint(1, 30), y + rng.randint(-30, 30), z) for x, y, z in first]
    second[10] = (0x01FF, first[10][1], first[10][2])
    second[11] = (first[11][0], 0x0200, first[11][2])
    for layout in (first, second):
        positions = random_box(rng, 20000)
        positions[:34] = [model.pack_position(*p) for p in layout]
        case.add_step(positions, random_beats(rng, case.excl, 32))
    return case


def overflow():
    case = Case("overflow", 105)
    rng = case.rng
    case.word_count = 3
    case.bond_types, case.angle_types = chain_types(rng)
    case.table[0] = model.topo_word(1, 2, 3, bond_b=True, type_b=4)
    case.table[1] = model.topo_word(4, 5, 6)
    case.table[2] = model.topo_word(7, 8, 9, bond_a=True, angle=True, type_a=2, type_t=5)

    def step(points):
        positions = random_box(rng, 800)
        for index, point in points.items():
            positions[index] = model.pack_position(*point)
        case.add_step(positions, [empty_beat()])

    # unused vectors beyond 12 bits only
    step({1: (3000, 0, 0), 2: (0, 0, 0), 3: (300, 400, 0),
          4: (-3000, 0, 0), 5: (0, 0, 0), 6: (0, 2500, 0),
          7: (500, 100, 0), 8: (0, 0, 0), 9: (-400, 300, 0)})
    # used vectors at opposite extremes, which must saturate and not wrap
    step({1: (0, 0, 0), 2: (0, 0, 0), 3: (0, 0, 2600),
          4: (0, 0, 0), 5: (0, 0, 0), 6: (0, 0, 0),
          7: (32767, -32768, 100), 8: (-32768, 32767, 0), 9: (-400, 300, 0)})
    # used differences of exactly +-2047
    step({1: (0, 0, 0), 2: (0, 0, 0), 3: (2047, -2047, 2047),
          4: (0, 0, 0), 5: (0, 0, 0), 6: (0, 0, 0),
          7: (-2047, 2047, 0), 8: (0, 0, 0), 9: (400, 300, 0)})
    # used difference of -2048, which saturates to -2047
    step({1: (0, 0, 0), 2: (0, 0, 0), 3: (300, 400, 0),
          4: (0, 0, 0), 5: (0, 0, 0), 6: (0, 0, 0),
          7: (-1024, 0, 0), 8: (1024, 0, 0), 9: (1024, 700, 0)})
    return case


def exclusions():
    case = Case("exclusions", 106)
    rng = case.rng
    case.word_count = 0
    case.bond_types, case.angle_types = chain_types(rng)

    # particle 10 with six partners, each holding 10 in a different slot
    lists = {10: ([20, 21, 22, 23, 24, 25], [True] * 6)}
    for n in range(6):
        partners = [60 + m for m in range(6)]
        partners[n] = 10
        lists[20 + n] = (partners, [m == n for m in range(6)])

    # particle 30 with 32 in an invalid slot and 33 in the last slot
    lists[30] = ([31, 32, 90, 91, 92, 33], [True, False, False, False, False, True])
    lists[31] = ([30, 0, 0, 0, 0, 0], [True] + [False] * 5)
    lists[33] = ([0, 0, 30, 0, 0, 0], [False, False, True, False, False, False])

    # fill the other particles with random symmetric lists
    pool = [p for p in range(PARTICLES) if p not in lists and p != 32]
    case.excl = random_exclusions(rng, 150, pool)
    case.excl[32] = 0
    for particle, (partners, valid) in lists.items():
        case.excl[particle] = model.exclusion_entry(partners, valid)

    def force():
        return random_force(rng, 20000)

    beats = [
        (10, 20, 40, force(), force(), 0b11),
        (10, 41, 25, force(), force(), 0b11),
        (10, 22, 23, force(), force(), 0b11),
        (10, 42, 43, force(), force(), 0b11),
        (10, 21, 44, force(), force(), 0b01),
        (10, 45, 24, force(), force(), 0b10),
        (10, 46, 47, force(), force(), 0b01),
        (10, 48, 49, force(), force(), 0b10),
        (30, 32, 33, force(), force(), 0b11),
        (31, 30, 32, force(), force(), 0b11),
        (20, 10, 50, force(), force(), 0b11),
        (50, 10, 20, force(), force(), 0b11),
        (10, 20, 21, force(), force(), 0b00),
        (33, 31, 30, force(), force(), 0b11),
    ]
    beats += random_beats(rng, case.excl, 64)
    case.add_step(random_box(rng, 800), beats)
    return case


def count0():
    case = Case("count0", 107)
    rng = case.rng
    case.word_count = 0
    case.bond_types, case.angle_types = random_types(rng)

    # Fill the table with words that would raise both flags if walked.
    for n in range(0, PARTICLES, 4):
        case.table[n] = model.topo_word(3, 3, 3, True, True, True)
        case.table[n + 1] = model.topo_word(0, 1, 2, True, True, True)
    case.excl = random_exclusions(rng, 200)
    positions = random_box(rng, 800)
    positions[1] = model.pack_position(30000, 0, 0)
    case.add_step(positions, random_beats(rng, case.excl, 32))
    return case


def count256():
    case = Case("count256", 108)
    rng = case.rng
    case.word_count = 256
    case.bond_types, case.angle_types = random_types(rng)
    case.excl = random_exclusions(rng, 300)
    case.add_step(random_box(rng, 1000), random_beats(rng, case.excl, 64))
    return case


def empty_pairs():
    case = Case("empty_pairs", 109)
    rng = case.rng
    case.word_count = 16
    case.bond_types, case.angle_types = chain_types(rng)
    for n in range(16):
        case.table[n] = model.topo_word(40 + n, 41 + n, 42 + n, True, True, True,
                                        rng.randrange(16), rng.randrange(16), rng.randrange(16))
    positions = random_box(rng, 20000)
    for n in range(18):
        positions[40 + n] = model.pack_position(-5000 + 600 * n, rng.randint(-200, 200), rng.randint(-200, 200))
    case.add_step(positions, [(3, 7, 11, random_force(rng), random_force(rng), 0b00)])
    return case


def bank_hits():
    case = Case("bank_hits", 110)
    rng = case.rng
    case.word_count = 96
    case.bond_types, case.angle_types = chain_types(rng)

    # words 0 to 31 rotate over the banks
    for n in range(32):
        case.table[n] = model.topo_word(3 * n, 3 * n + 1, 3 * n + 2, True, True, True,
                                        rng.randrange(16), rng.randrange(16), rng.randrange(16))
    # words 32 to 63 all update particle 7
    for n in range(32, 64):
        j, k = rng.sample(range(100, PARTICLES), 2)
        case.table[n] = model.topo_word(7, j, k, True, True, True,
                                        rng.randrange(16), rng.randrange(16), rng.randrange(16))
    # words 64 to 95 stay in bank 0
    for n in range(64, 96):
        i, j, k = (4 * entry for entry in rng.sample(range(64), 3))
        case.table[n] = model.topo_word(i, j, k, True, True, True,
                                        rng.randrange(16), rng.randrange(16), rng.randrange(16))

    # pairs over every bank in turn, then particle 7 in every beat
    beats = []
    for b in range(64):
        first, second0, second1 = (4 * rng.randrange(64) + (b + offset) % 4 for offset in range(3))
        beats.append((first, second0, second1, random_force(rng), random_force(rng), 0b11))
    for b in range(64):
        second0 = 4 * rng.randrange(64) + (b + 1) % 4
        second1 = 4 * rng.randrange(64) + (b + 2) % 4
        beats.append((7, second0, second1, random_force(rng), random_force(rng), 0b11))
    for b in range(64):
        first = rng.choice([p for p in range(PARTICLES) if p != 7])
        beats.append((first, 7, rng.randrange(PARTICLES), random_force(rng), random_force(rng), 0b11))
    case.add_step(random_box(rng, 700), beats)

    # pairs in bank 0 only
    beats = []
    for b in range(128):
        first, second0, second1 = (4 * entry for entry in rng.sample(range(64), 3))
        beats.append((first, second0, second1, random_force(rng), random_force(rng), 0b11))
    case.add_step(random_box(rng, 700), beats)
    return case


def bank_rows():
    case = Case("bank_rows", 114)
    rng = case.rng
    case.word_count = 128
    case.bond_types, case.angle_types = chain_types(rng)

    def bank3(count):
        return [4 * entry + 3 for entry in rng.sample(range(64), count)]

    def elsewhere(count):
        return [4 * rng.randrange(64) + rng.randrange(3) for _ in range(count)]

    # half the words put three rows into bank 3, the rest miss it
    for n in range(128):
        i, j, k = bank3(3) if rng.random() < 0.5 else elsewhere(3)
        case.table[n] = model.topo_word(i, j, k, True, True, True,
                                        rng.randrange(16), rng.randrange(16), rng.randrange(16))

    # beats with two or three rows in bank 3, between empty beats, so that
    # the queue of bank 3 empties and refills at every phase of the words
    for _ in range(3):
        beats = []
        for _ in range(160):
            draw = rng.random()
            if draw < 0.6:
                beats.append(empty_beat())
                continue
            if draw < 0.75:
                first, second0 = bank3(2)
                second1 = elsewhere(1)[0]
            elif draw < 0.85:
                first, second0, second1 = bank3(3)
            else:
                first, second0, second1 = elsewhere(3)
            beats.append((first, second0, second1, random_force(rng), random_force(rng), 0b11))
        case.add_step(random_box(rng, 700), beats)
    return case


def random_case():
    case = Case("random", 111)
    rng = case.rng
    case.word_count = rng.randint(160, 256)
    case.bond_types, case.angle_types = random_types(rng)
    case.excl = random_exclusions(rng, 400)
    for _ in range(3):
        positions = random_box(rng, 900)
        for particle in rng.sample(range(PARTICLES), 3):
            positions[particle] = model.pack_position(*(rng.randint(-32768, 32767) for _ in range(3)))
        case.add_step(positions, random_beats(rng, case.excl, rng.randint(1, 300)))
    return case


def vector_near(q_target, upward):
    # Find a vector with components within 2047 whose squared length is the
    # nearest sum of three squares at or beyond q_target
    q = q_target
    while True:
        for x in range(min(2047, math.isqrt(q)), -1, -1):
            rest = q - x * x
            for y in range(min(x, math.isqrt(rest)), -1, -1):
                z = math.isqrt(rest - y * y)
                if z <= y and x * x + y * y + z * z == q:
                    return (x, y, z)
            if 3 * x * x < q:
                break
        q += 1 if upward else -1


def unit_dot(a, b):
    r_a, e_a = model.rsqrt(sum(c * c for c in a))
    r_b, e_b = model.rsqrt(sum(c * c for c in b))
    terms = model.angle_terms(a, b, r_a, e_a, r_b, e_b, 0)
    return sum(x * y for x, y in zip(terms["ua"], terms["ub"]))


def perpendicular_tie(a, b, kt, c, second):
    # Whether component c of cos u (u = ub when second, else ua) is an exact
    # half before it rounds, with u negative there, and the force shows which
    # way it rounded
    r_a, e_a = model.rsqrt(sum(x * x for x in a))
    r_b, e_b = model.rsqrt(sum(x * x for x in b))
    terms = model.angle_terms(a, b, r_a, e_a, r_b, e_b, kt)
    u, w = (terms["ub"], terms["ua"]) if second else (terms["ua"], terms["ub"])
    m, e = (terms["mb"], e_b) if second else (terms["ma"], e_a)
    cos = terms["cos"]
    product = cos * u[c]
    if u[c] >= 0 or cos == 0 or product % (1 << 14) != 1 << 13:
        return False
    v = w[c] - model.rnd(product, 14)
    v_cos_sign = w[c] - ((product + (1 << 13) - (1 if cos < 0 else 0)) >> 14)
    return v != v_cos_sign and model.rnd(m * v, 5 + e) != model.rnd(m * v_cos_sign, 5 + e)


def random_vector(rng, low, high):
    while True:
        v = tuple(rng.randint(-high, high) for _ in range(3))
        if low * low <= sum(c * c for c in v) <= high * high:
            return v


def perpendicular(rng, a, low, high):
    # Take a random vector and remove most of its part along a
    while True:
        v = random_vector(rng, low, high)
        scale = sum(x * y for x, y in zip(a, v)) / sum(c * c for c in a)
        w = tuple(round(y - scale * x) for x, y in zip(a, v))
        if low * low <= sum(c * c for c in w) and max(abs(c) for c in w) <= 2047:
            return w


def rounding():
    case = Case("rounding", 112)
    rng = case.rng
    words = []

    # Give bond type t a rest length of 3 * 2^t, so each vector gets a type
    # near its own length and the bond force stays clear of zero and of saturation
    case.bond_types = [(3000 + 500 * t, min(4095, 3 << t)) for t in range(16)]
    case.angle_types = [rng.randrange(20000, 1 << 16) for _ in range(16)]

    def bond_type(v):
        length = math.sqrt(sum(c * c for c in v))
        return min(range(12), key=lambda t: abs(math.log2(case.bond_types[t][1] / length)))

    # Bonds at both ends of every exponent of the inverse square root
    for e in range(12):
        low = vector_near(4 ** e, True)
        high = vector_near(min(4 ** (e + 1) - 1, 3 * 2047 * 2047), False)
        low = tuple(c * rng.choice((-1, 1)) for c in low)
        high = tuple(c * rng.choice((-1, 1)) for c in high)
        words.append((low, high, dict(bond_a=True, bond_b=True, type_a=bond_type(low), type_b=bond_type(high))))

    # Angles whose dot product is an exact half before the cosine is rounded,
    # four with a positive and four with a negative cosine
    for sign in (1, -1) * 4:
        while True:
            a = random_vector(rng, 40, 1500)
            b = random_vector(rng, 40, 1500)
            dot = unit_dot(a, b)
            if dot % (1 << 14) == 1 << 13 and dot * sign > 0:
                break
        words.append((a, b, dict(angle=True, type_t=rng.randrange(16))))

    # Angles with kt r within 64 of a rounding step of m, on both sides, with
    # b nearly perpendicular to a so that a change of m shows in the force
    for n in range(48):
        type_t = n % 16
        kt = case.angle_types[type_t]
        while True:
            a = random_vector(rng, 512, 1023)
            r_a, _ = model.rsqrt(sum(c * c for c in a))
            distance = (kt * r_a + (1 << 15)) % (1 << 16)
            if distance < 64 or distance >= (1 << 16) - 64:
                break
        b = perpendicular(rng, a, 512, 1023)
        words.append((a, b, dict(angle=True, type_t=type_t)))

    # Angles where cos u of one component is an exact half before it rounds
    # in v = w - rnd(cos u, 14), with that component of u negative, so that
    # the rounding follows the sign of the product and not that of cos
    # alone: one for each component, with u = ua and with u = ub. They draw
    # from a generator of their own, so the words above keep their values.
    tie_rng = random.Random(1120)
    for c in range(3):
        for second in (False, True):
            type_t = 2 * c + second
            kt = case.angle_types[type_t]
            while True:
                a = random_vector(tie_rng, 40, 1500)
                b = random_vector(tie_rng, 40, 1500)
                if perpendicular_tie(a, b, kt, c, second):
                    break
            words.append((a, b, dict(angle=True, type_t=type_t)))

    # Put j of each word at its own base point
    positions = random_box(rng, 800)
    case.word_count = len(words)
    for n, (a, b, flags) in enumerate(words):
        i, j, k = 3 * n, 3 * n + 1, 3 * n + 2
        base = tuple(rng.randint(-20000, 20000) for _ in range(3))
        positions[i] = model.pack_position(*(x + y for x, y in zip(base, a)))
        positions[j] = model.pack_position(*base)
        positions[k] = model.pack_position(*(x + y for x, y in zip(base, b)))
        case.table[n] = model.topo_word(i, j, k, **flags)
    case.add_step(positions, [empty_beat()])
    return case


def pair_rate():
    case = Case("pair_rate", 113)
    rng = case.rng
    case.word_count = 0
    case.bond_types, case.angle_types = random_types(rng)

    # One beat a cycle can pass when each beat's three particles lie in three
    # banks and every bank gets the same share
    beats = []
    for b in range(256):
        first = 4 * rng.randrange(64) + b % 4
        second0 = 4 * rng.randrange(64) + (b + 1) % 4
        second1 = 4 * rng.randrange(64) + (b + 2) % 4
        beats.append((first, second0, second1, random_force(rng), random_force(rng), 0b11))
    case.add_step(random_box(rng, 800), beats)
    return case


# Output files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def config_writes(case):
    writes = [(0x0008, case.word_count)]
    writes += [(0x0100 + 4 * t, k | r0 << 16) for t, (k, r0) in enumerate(case.bond_types)]
    writes += [(0x0200 + 4 * t, kt) for t, kt in enumerate(case.angle_types)]
    for base, entries in ((0x1000, case.table), (0x2000, case.excl)):
        for n, entry in enumerate(entries):
            writes += [(base + 8 * n, entry & 0xFFFFFFFF), (base + 8 * n + 4, entry >> 32)]
    return writes


def pair_word(beat, last):
    first, second0, second1, force0, force1, mask = beat
    return (int(last) << 122 | mask << 120 | first << 112 | second0 << 104 | second1 << 96
            | force0 << 48 | force1)


def check_symmetric(case):
    for first in range(PARTICLES):
        for second in partner_list(case.excl[first]):
            if first not in partner_list(case.excl[second]):
                raise ValueError(f"{case.name}: {second} excludes no {first}, lists not symmetric")


def write_case(case, directory):
    check_symmetric(case)
    prefix = directory / case.name
    pos_lines, pair_lines, force_lines, flag_lines = [], [], [], []
    for s, (positions, beats) in enumerate(case.steps):
        forces, overflow, zero = model.run_step(case.word_count, case.table, case.excl, case.bond_types,
                                                case.angle_types, positions, beats)
        pos_lines += [f"{p:016X}" for p in positions]
        pair_lines += [f"{pair_word(beat, n == len(beats) - 1):032X}" for n, beat in enumerate(beats)]
        force_lines += [f"{f:016X}" for f in forces]
        flag_lines.append(f"{int(overflow) | int(zero) << 1:08X}")
        print(f"gen_cases: {case.name} step {s}: {case.word_count} words, {len(beats)} beats, "
              f"overflow {int(overflow)}, zero {int(zero)}")
    pair_lines.append("F" * 32)

    write_lines(prefix.with_suffix(".steps.hex"), [f"{len(case.steps):08X}"])
    write_lines(prefix.with_suffix(".cfg.hex"),
                [f"{address << 32 | data:016X}" for address, data in config_writes(case)] + ["F" * 16])
    write_lines(prefix.with_suffix(".pos.hex"), pos_lines)
    write_lines(prefix.with_suffix(".pair.hex"), pair_lines)
    write_lines(prefix.with_suffix(".force.hex"), force_lines)
    write_lines(prefix.with_suffix(".flags.hex"), flag_lines)


CASES = [workload, bend, repeat, two_steps, overflow, exclusions, count0, count256, empty_pairs,
         bank_hits, bank_rows, random_case, rounding, pair_rate]


def main(argv):
    directory = pathlib.Path(argv[1]) if len(argv) > 1 else CASE_DIR
    directory.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        write_case(build(), directory)
    print(f"gen_cases: wrote {len(CASES)} cases to {directory}")


if __name__ == "__main__":
    main(sys.argv)
