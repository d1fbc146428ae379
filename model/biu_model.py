# BIU reference model

from rsqrt_table import C0, C1

PARTICLES = 256
TYPES = 16
POS_W = 16
DIFF_MAX = 2047
FORCE_W = 21
FORCE_MASK = (1 << FORCE_W) - 1
UNIT_MAX = 16384
BOOTH_CODES = {0: 0b000, 1: 0b001, 2: 0b010, -1: 0b101, -2: 0b110}
BOOTH_DIGITS = {code: digit for digit, code in BOOTH_CODES.items()}


# Fixed-point helpers

def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1)) - (1 if x < 0 else 0)) >> n


def sat(x, low=-UNIT_MAX, high=UNIT_MAX):
    return max(low, min(high, x))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap(value):
    return value & FORCE_MASK


def wrap_vector(vector):
    return tuple(wrap(c) for c in vector)


# Booth recoding of type constants

def booth_encode(value, width):
    if not 0 <= value < 1 << width:
        raise ValueError(f"{value} does not fit {width} unsigned bits")
    digits = (width + 2) // 2
    code = 0
    previous = 0
    for n in range(digits):
        low = (value >> (2 * n)) & 1
        high = (value >> (2 * n + 1)) & 1
        digit = -2 * high + low + previous
        code |= BOOTH_CODES[digit] << (3 * n)
        previous = high
    return code


def booth_decode(code, digits):
    value = 0
    for n in range(digits):
        field = (code >> (3 * n)) & 0b111
        if field not in BOOTH_DIGITS:
            raise ValueError(f"illegal Booth code {field:03b} in digit {n}")
        value += BOOTH_DIGITS[field] << (2 * n)
    return value


# Packing of stream and table words

def unpack_position(word):
    return tuple(signed(word >> (16 * c), POS_W) for c in range(3))


def pack_position(x, y, z):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32


def unpack_pair_force(word):
    return tuple(signed(word >> (16 * c), 16) for c in range(3))


def pack_force(vector):
    x, y, z = (wrap(c) for c in vector)
    return x | y << 21 | z << 42


def unpack_force(word):
    return tuple(signed(word >> (21 * c), FORCE_W) for c in range(3))


def topo_word(i, j, k, bond_a=False, bond_b=False, angle=False, type_a=0, type_b=0, type_t=0):
    return (i | j << 8 | k << 16 | int(bond_a) << 24 | int(bond_b) << 25 | int(angle) << 26
            | type_a << 32 | type_b << 36 | type_t << 40)


def decode_word(word):
    return {
        "i": word & 0xFF,
        "j": (word >> 8) & 0xFF,
        "k": (word >> 16) & 0xFF,
        "bond_a": bool(word >> 24 & 1),
        "bond_b": bool(word >> 25 & 1),
        "angle": bool(word >> 26 & 1),
        "type_a": (word >> 32) & 0xF,
        "type_b": (word >> 36) & 0xF,
        "type_t": (word >> 40) & 0xF,
    }


def exclusion_entry(partners, valid=None):
    # Pad to six slots, so a short list leaves the upper slots invalid.
    count = len(partners)
    partners = list(partners) + [0] * (6 - count)
    if valid is None:
        valid = [True] * count
    valid = list(valid) + [False] * (6 - len(valid))
    entry = 0
    for n in range(6):
        entry |= (partners[n] & 0xFF) << (8 * n)
        entry |= int(bool(valid[n])) << (48 + n)
    return entry


def excluded(entry, second):
    for n in range(6):
        if entry >> (48 + n) & 1 and (entry >> (8 * n)) & 0xFF == second:
            return True
    return False


# Inverse square root

def rsqrt(q):
    if not 0 <= q < 1 << 24:
        raise ValueError(f"q = {q} does not fit 24 bits")
    if q == 0:
        return 0, 0
    e = (q.bit_length() - 1) // 2
    m = q << (2 * (11 - e))
    segment = m >> 18
    fraction = (m >> 8) & 0x3FF
    r = C0[segment] - rnd(C1[segment] * fraction, 10)
    return r, e


# Bonded lane

def difference(p, q):
    raw = tuple(pc - qc for pc, qc in zip(p, q))
    clamped = tuple(sat(c, -DIFF_MAX, DIFF_MAX) for c in raw)
    return clamped, clamped != raw


def bond_terms(v, r, e, k, r0):
    g = sat(rnd(r0 * r, 3 + e) - 4096, -32768, 32767)
    h = rnd(k * g, 12)
    force = tuple(rnd(h * c, 8) for c in v)
    return g, h, force


def angle_terms(a, b, r_a, e_a, r_b, e_b, kt):
    ua = tuple(sat(rnd(c * r_a, 1 + e_a)) for c in a)
    ub = tuple(sat(rnd(c * r_b, 1 + e_b)) for c in b)
    cos = sat(rnd(sum(x * y for x, y in zip(ua, ub)), 14))
    vi = tuple(y - rnd(cos * x, 14) for x, y in zip(ua, ub))
    vk = tuple(x - rnd(cos * y, 14) for x, y in zip(ua, ub))
    ma = rnd(kt * r_a, 16)
    mb = rnd(kt * r_b, 16)
    force_i = tuple(-rnd(ma * c, 5 + e_a) for c in vi)
    force_k = tuple(-rnd(mb * c, 5 + e_b) for c in vk)
    return {"ua": ua, "ub": ub, "cos": cos, "vi": vi, "vk": vk, "ma": ma, "mb": mb,
            "angle_i": force_i, "angle_k": force_k}


def lane_word_trace(word, pos_i, pos_j, pos_k, bond_types, angle_types):
    """Every intermediate value of one topology word.

    Values of disabled terms are computed as well, so that a pipeline that
    does not gate them can be compared. Signed values are plain ints, the
    updates are unsigned 21-bit components as in lane_word.
    """
    fields = decode_word(word)
    xi = unpack_position(pos_i)
    xj = unpack_position(pos_j)
    xk = unpack_position(pos_k)

    # saturate the differences
    a, over_a = difference(xi, xj)
    b, over_b = difference(xk, xj)
    use_a = fields["bond_a"] or fields["angle"]
    use_b = fields["bond_b"] or fields["angle"]

    # squared lengths and inverse square roots
    q_a = sum(c * c for c in a)
    q_b = sum(c * c for c in b)
    r_a, e_a = rsqrt(q_a)
    r_b, e_b = rsqrt(q_b)

    # bond terms
    k_a, r0_a = bond_types[fields["type_a"]]
    k_b, r0_b = bond_types[fields["type_b"]]
    g_a, h_a, bond_force_a = bond_terms(a, r_a, e_a, k_a, r0_a)
    g_b, h_b, bond_force_b = bond_terms(b, r_b, e_b, k_b, r0_b)

    # angle terms
    kt = angle_types[fields["type_t"]]
    angle = angle_terms(a, b, r_a, e_a, r_b, e_b, kt)

    # sum the enabled terms
    force_i = [0, 0, 0]
    force_k = [0, 0, 0]
    for c in range(3):
        if fields["bond_a"]:
            force_i[c] += bond_force_a[c]
        if fields["bond_b"]:
            force_k[c] += bond_force_b[c]
        if fields["angle"]:
            force_i[c] += angle["angle_i"][c]
            force_k[c] += angle["angle_k"][c]
    force_i = wrap_vector(force_i)
    force_k = wrap_vector(force_k)
    force_j = wrap_vector(-(fi + fk) for fi, fk in zip(force_i, force_k))

    update_i = (fields["i"], force_i) if use_a else None
    update_k = (fields["k"], force_k) if use_b else None
    update_j = (fields["j"], force_j) if use_a or use_b else None

    trace = {
        "word": fields,
        "a": a, "b": b,
        "q_a": q_a, "q_b": q_b,
        "r_a": r_a, "e_a": e_a, "r_b": r_b, "e_b": e_b,
        "g_a": g_a, "h_a": h_a, "g_b": g_b, "h_b": h_b,
        "bond_force_a": bond_force_a, "bond_force_b": bond_force_b,
        "force_i": force_i, "force_j": force_j, "force_k": force_k,
        "updates": [update_i, update_j, update_k],
        "overflow": (use_a and over_a) or (use_b and over_b),
        "zero": (use_a and q_a == 0) or (use_b and q_b == 0),
    }
    trace.update(angle)
    return trace


def lane_word(word, pos_i, pos_j, pos_k, bond_types, angle_types):
    trace = lane_word_trace(word, pos_i, pos_j, pos_k, bond_types, angle_types)
    return {key: trace[key] for key in ("updates", "overflow", "zero")}


# Pair intake

def pair_beat(first, second0, second1, force0, force1, mask, excl_entry):
    total = [0, 0, 0]
    updates = [None, None, None]
    survived = False
    for n, (second, word) in enumerate(((second0, force0), (second1, force1))):
        if not mask >> n & 1 or excluded(excl_entry, second):
            continue
        force = unpack_pair_force(word)
        total = [t + c for t, c in zip(total, force)]
        updates[1 + n] = (second, wrap_vector(-c for c in force))
        survived = True
    if survived:
        updates[0] = (first, wrap_vector(total))
    return updates


# Whole step

def beat_fields(beat):
    if isinstance(beat, dict):
        return (beat["first"], beat["second0"], beat["second1"],
                beat["force0"], beat["force1"], beat["mask"])
    return tuple(beat[:6])


def run_step(word_count, table, excl, bond_types, angle_types, positions, beats):
    """One step: word_count words of table, then every pair beat.

    beats holds (first, second0, second1, force0, force1, mask) tuples or
    dicts with those keys. Returns the 256 force_data words and the
    overflow and zero flags raised by the step.
    """
    sums = [[0, 0, 0] for _ in range(PARTICLES)]
    overflow = False
    zero = False

    def add(update):
        if update is None:
            return
        index, vector = update
        for c in range(3):
            sums[index][c] += vector[c]

    # walk the table
    for n in range(word_count):
        word = table[n]
        fields = decode_word(word)
        result = lane_word(word, positions[fields["i"]], positions[fields["j"]],
                           positions[fields["k"]], bond_types, angle_types)
        for update in result["updates"]:
            add(update)
        overflow |= result["overflow"]
        zero |= result["zero"]

    # take the pair beats
    for beat in beats:
        first, second0, second1, force0, force1, mask = beat_fields(beat)
        for update in pair_beat(first, second0, second1, force0, force1, mask, excl[first]):
            add(update)

    forces = [pack_force(vector) for vector in sums]
    return forces, overflow, zero
