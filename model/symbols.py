# Constellations, symbol indices, labels and the known symbols of a burst

BURST_LENGTH = 148
TRAINING_FIRST = 61
TRAINING_LENGTH = 26
LEFT_DATA = range(3, 61)
RIGHT_DATA = range(87, 145)
TAIL = (0, 1, 2, 145, 146, 147)
BEFORE_BURST = -1

MOD16 = 0
MOD32 = 1

# Normal-burst training sequences, 3GPP TS 45.002, section 5.2.3
TRAINING_CODES = (
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
)

# Q14 cosine of pi m / 8
COSINE = (16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
          -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137)
SINE = tuple(COSINE[(m - 4) % 16] for m in range(16))


def members(mod):
    return 8 if mod == MOD32 else 4


def label_bits(mod):
    return 5 if mod == MOD32 else 4


def _points(mod):
    if mod == MOD32:
        levels = (-5, -3, -1, 1, 3, 5)
    else:
        levels = (-3, -1, 1, 3)
    points = []
    for b in levels:
        for a in levels:
            if abs(a) == 5 and abs(b) == 5:
                continue
            points.append((a, b))
    return points


def _gray(v):
    return v ^ (v >> 1)


def _build(mod):
    points = _points(mod)
    by_subset = {0: [], 1: [], 2: [], 3: []}
    for a, b in points:
        ia = (a + 5) // 2
        ib = (b + 5) // 2
        by_subset[(ia % 2) + 2 * (ib % 2)].append((ib, ia, a, b))

    point = [None] * 32
    label = [None] * 32
    for q in range(4):
        for m, (_, _, a, b) in enumerate(sorted(by_subset[q])):
            u = 8 * q + m
            point[u] = (a, b)
            if mod == MOD32:
                label[u] = points.index((a, b))
            else:
                label[u] = 4 * _gray((a + 3) // 2) + _gray((b + 3) // 2)
    return point, label


_TABLES = {mod: _build(mod) for mod in (MOD16, MOD32)}


def point(mod, u):
    """(a, b) of symbol index u, or None where the index is unused."""
    return _TABLES[mod][0][u]


def label(mod, u):
    return _TABLES[mod][1][u]


def index(mod, a, b):
    return _TABLES[mod][0].index((a, b))


def valid_indices(mod):
    return [u for u in range(32) if _TABLES[mod][0][u] is not None]


def subset(u):
    return u >> 3


def rotation_step(mod):
    """Interferer turn relative to the wanted user per symbol, in steps of pi / 8."""
    return 6 if mod == MOD32 else 2


def phase(mod, n):
    return (rotation_step(mod) * n) % 16


def wanted_known(mod, tsc):
    """Symbol indices of the wanted user's tail and training symbols, by n.

    The symbol just before the burst, which the left half's first step still
    sees through h_4, is taken as a tail symbol."""
    plus = index(mod, 3, 3)
    minus = index(mod, -3, -3)
    known = {n: plus for n in TAIL + (BEFORE_BURST,)}
    for i, bit in enumerate(TRAINING_CODES[tsc]):
        known[TRAINING_FIRST + i] = minus if bit == "1" else plus
    return known


def interferer_known(itsc):
    """Interferer signs (+1 or -1) of its tail and differentially coded training, by n."""
    known = {n: 1 for n in TAIL}
    bits = TRAINING_CODES[itsc]
    for i in range(1, TRAINING_LENGTH):
        known[TRAINING_FIRST + i] = 1 - 2 * (int(bits[i]) ^ int(bits[i - 1]))
    return known


def sign_bit(beta):
    return 0 if beta == 1 else 1
