#!/usr/bin/env python3
# Bonded lane unit vectors

import argparse
import json
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import biu_model as model  # noqa: E402

TYPES = model.TYPES
POS_MAX = (1 << 15) - 1
POS_MIN = -(1 << 15)


def clamp_position(value):
    return max(POS_MIN, min(POS_MAX, value))


def offset(rng, base, span):
    return tuple(clamp_position(c + rng.randint(-span, span)) for c in base)


def random_point(rng, span=None):
    low, high = (POS_MIN, POS_MAX) if span is None else (-span, span)
    return tuple(rng.randint(low, high) for _ in range(3))


# Tables of one batch

def random_tables(rng):
    bonds = [(rng.randrange(1 << 16), rng.randrange(1 << 12)) for _ in range(TYPES)]
    angles = [rng.randrange(1 << 16) for _ in range(TYPES)]
    return bonds, angles


def corner_tables(rng):
    values_16 = [0, 1, 2, 3, 0x5555, 0xAAAA, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
    values_12 = [0, 1, 2, 0x555, 0xAAA, 0x7FF, 0x800, 0xFFE, 0xFFF]
    bonds = [(values_16[t % len(values_16)], values_12[(3 * t) % len(values_12)]) for t in range(TYPES)]
    angles = [values_16[(7 * t + 3) % len(values_16)] for t in range(TYPES)]
    bonds[15] = (0xFFFF, 0xFFF)
    angles[15] = 0xFFFF
    return bonds, angles


def maximum_tables(rng):
    return [(0xFFFF, 0xFFF)] * TYPES, [0xFFFF] * TYPES


def physical_tables(rng):
    bonds = [(rng.randint(500, 40000), rng.randint(100, 1000)) for _ in range(TYPES)]
    angles = [rng.randint(100, 30000) for _ in range(TYPES)]
    return bonds, angles


# Geometry of one word

def geometry(rng, kind):
    j = random_point(rng, 30000)
    if kind == "chain":
        return offset(rng, j, 700), j, offset(rng, j, 700)
    if kind == "tiny":
        return offset(rng, j, 3), j, offset(rng, j, 3)
    if kind == "same":
        other = offset(rng, j, rng.choice((1, 50, 2000)))
        return rng.choice(((j, j, other), (other, j, j), (j, j, j)))
    if kind == "huge":
        return random_point(rng), random_point(rng), random_point(rng)
    if kind == "limit":
        edge = []
        for _ in range(2):
            delta = tuple(rng.choice((-2049, -2048, -2047, -2046, 2046, 2047, 2048, 2049, 0, 1, -1))
                          for _ in range(3))
            edge.append(tuple(c + d for c, d in zip(j, delta)))
        return edge[0], j, edge[1]
    if kind == "extreme":
        corner = rng.choice((POS_MAX, POS_MIN))
        far = POS_MIN if corner == POS_MAX else POS_MAX
        return (corner, corner, far), (far, far, corner), (corner, far, corner)
    if kind == "line":
        step = tuple(rng.randint(-600, 600) for _ in range(3))
        sign = rng.choice((1, -1))
        i = tuple(c - s for c, s in zip(j, step))
        k = tuple(c + sign * s for c, s in zip(j, step))
        return i, j, k
    if kind == "axis":
        length = rng.choice((1, 2, 3, 511, 512, 1024, 2047))
        axis = rng.randrange(3)
        i = list(j)
        k = list(j)
        i[axis] -= length
        k[(axis + rng.randrange(3)) % 3] += rng.choice((length, -length))
        return tuple(i), j, tuple(k)
    raise ValueError(kind)


KINDS = ["chain"] * 6 + ["tiny", "same", "huge", "limit", "extreme", "line", "axis"]


def random_word(rng):
    flags = rng.randrange(8) if rng.random() < 0.3 else 0b111
    return model.topo_word(
        rng.randrange(256), rng.randrange(256), rng.randrange(256),
        bond_a=bool(flags & 1), bond_b=bool(flags & 2), angle=bool(flags & 4),
        type_a=rng.randrange(TYPES), type_b=rng.randrange(TYPES), type_t=rng.randrange(TYPES))


def pack(point):
    return model.pack_position(*point)


def expected_line(batch, word, points, bonds, angles):
    positions = [pack(p) for p in points]
    trace = model.lane_word_trace(word, *positions, bonds, angles)
    mask = 0
    forces = []
    for n, update in enumerate(trace["updates"]):
        if update is None:
            forces.append(0)
        else:
            mask |= 1 << n
            forces.append(model.pack_force(update[1]))
    fields = [batch, word, *positions, int(trace["overflow"]), int(trace["zero"]), mask, *forces]
    return " ".join(f"{value:x}" for value in fields), trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "lane"))
    parser.add_argument("--words", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of the expected F_j of this word")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    makers = [random_tables, corner_tables, maximum_tables, physical_tables]
    batches = [maker(rng) for maker in makers]
    share = args.words // len(batches)

    table_lines = []
    for bonds, angles in batches:
        codes = [model.booth_encode(k, 16) for k, _ in bonds]
        codes += [model.booth_encode(r0, 12) for _, r0 in bonds]
        codes += [model.booth_encode(kt, 16) for kt in angles]
        table_lines.append(" ".join(f"{code:x}" for code in codes))

    word_lines = []
    trace_lines = []
    counts = {"overflow": 0, "zero": 0, "i": 0, "j": 0, "k": 0}
    for batch, (bonds, angles) in enumerate(batches):
        for n in range(share):
            word = random_word(rng)
            kind = KINDS[n % len(KINDS)] if n < 4 * len(KINDS) else rng.choice(KINDS)
            points = [tuple(clamp_position(c) for c in p) for p in geometry(rng, kind)]
            line, trace = expected_line(batch, word, points, bonds, angles)
            if len(word_lines) == args.corrupt:
                fields = line.split()
                fields[-2] = f"{int(fields[-2], 16) ^ 1:x}"
                line = " ".join(fields)
            word_lines.append(line)
            trace_lines.append(json.dumps({key: trace[key] for key in trace if key != "updates"}))
            counts["overflow"] += trace["overflow"]
            counts["zero"] += trace["zero"]
            for name, update in zip("ijk", trace["updates"]):
                counts[name] += update is not None

    (out / "lane_tables.txt").write_text("\n".join(table_lines) + "\n")
    (out / "lane_words.txt").write_text("\n".join(word_lines) + "\n")
    (out / "lane_trace.jsonl").write_text("\n".join(trace_lines) + "\n")
    print(f"gen_lane_vectors: {len(batches)} table sets, {len(word_lines)} words in {out}")
    print("gen_lane_vectors: overflow {overflow}, zero {zero}, updates i {i}, j {j}, k {k}".format(**counts))


if __name__ == "__main__":
    main()
