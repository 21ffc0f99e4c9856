# Joint least-squares channel estimate, bit for bit as the estimator computes it

from fixed import sat
from symbols import TRAINING_CODES, interferer_known, phase, rotation_step

FIRST_ROW = 65
LAST_ROW = 86
ROWS = range(FIRST_ROW, LAST_ROW + 1)
WANTED_TAPS = 5
INTERFERER_TAPS = 3
UNKNOWNS = WANTED_TAPS + INTERFERER_TAPS

# Q16 cosine of pi m / 8 for m = 0..4, finer than the Q14 table of the hypothesis tables
ROTATION = (65536, 60547, 46341, 25080, 0)

# every pivot of every code pair lies strictly between these, so the reciprocal needs no more cases
PIVOT_LOW = 1 << 15
PIVOT_HIGH = 1 << 19
RECIPROCAL_DIVIDEND = (1 << 35) - 1
WANTED_GAIN = 21845

SHIFT_DEROTATE = 10
SHIFT_SOLVE = 17
SHIFT_WANTED = 19
SHIFT_INTERFERER = 18


def rounded(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rotation(m):
    """Q16 cosine and sine of pi m / 8."""
    base = m & 3
    cosine = ROTATION[base]
    sine = ROTATION[4 - base]
    for _ in range((m >> 2) & 3):
        cosine, sine = -sine, cosine
    return cosine, sine


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def conj(a):
    return a[0], -a[1]


def negate(a):
    return -a[0], -a[1]


def wanted_signs(tsc):
    """c[n] = +1 or -1 for n = 61..86, the wanted training symbol divided by 3 + 3j."""
    return {61 + i: 1 - 2 * int(bit) for i, bit in enumerate(TRAINING_CODES[tsc])}


def normal_matrix(tsc, itsc, mod):
    """Normal matrix as exact complex integers in Q31."""
    c = wanted_signs(tsc)
    beta = interferer_known(itsc)
    matrix = [[None] * UNKNOWNS for _ in range(UNKNOWNS)]

    # wanted and interferer blocks, sign agreement counts
    for k in range(WANTED_TAPS):
        for l in range(WANTED_TAPS):
            matrix[k][l] = (sum(c[n - k] * c[n - l] for n in ROWS) << 31, 0)
    for k in range(INTERFERER_TAPS):
        for l in range(INTERFERER_TAPS):
            count = sum(beta[n - k] * beta[n - l] for n in ROWS)
            matrix[WANTED_TAPS + k][WANTED_TAPS + l] = (count << 31, 0)

    # cross block, signed sums of the Q16 rotation
    for k in range(WANTED_TAPS):
        for l in range(INTERFERER_TAPS):
            re = 0
            im = 0
            for n in ROWS:
                cosine, sine = rotation(phase(mod, n))
                re += c[n - k] * beta[n - l] * cosine
                im += c[n - k] * beta[n - l] * sine
            matrix[k][WANTED_TAPS + l] = (re << 15, im << 15)
            matrix[WANTED_TAPS + l][k] = (re << 15, -im << 15)
    return matrix


def derotate(sample, m):
    """Sample times the conjugate Q16 rotation, rounded to Q6."""
    cosine, sine = rotation(m)
    re, im = sample
    return (rounded(re * cosine + im * sine, SHIFT_DEROTATE),
            rounded(im * cosine - re * sine, SHIFT_DEROTATE))


def correlation(x, tsc, itsc, mod):
    """Right-hand side as exact Q6 integers (at most 23 bits)."""
    c = wanted_signs(tsc)
    beta = interferer_known(itsc)
    derotated = {n: derotate(x[n], phase(mod, n)) for n in ROWS}
    vector = []
    for k in range(WANTED_TAPS):
        vector.append((64 * sum(c[n - k] * x[n][0] for n in ROWS),
                       64 * sum(c[n - k] * x[n][1] for n in ROWS)))
    for l in range(INTERFERER_TAPS):
        vector.append((sum(beta[n - l] * derotated[n][0] for n in ROWS),
                       sum(beta[n - l] * derotated[n][1] for n in ROWS)))
    return vector


def accumulate(bias, terms, shift, bits):
    """Exact sum of the bias and the complex products a * b, rounded and saturated."""
    re, im = bias
    for a, b in terms:
        product = cmul(a, b)
        re += product[0]
        im += product[1]
    return sat(rounded(re, shift), bits), sat(rounded(im, shift), bits)


def reciprocal(pivot):
    """Reciprocal (17 bits) of the pivot normalised to 19 bits, and the normalising shift."""
    shift = 19 - pivot.bit_length()
    return RECIPROCAL_DIVIDEND // (pivot << shift), shift


def factor(matrix):
    """L D L^H with Q17 L, Q14 pivots and the reciprocals of the pivots."""
    lower = [[None] * UNKNOWNS for _ in range(UNKNOWNS)]
    pivots = []
    reciprocals = []
    for j in range(UNKNOWNS):
        # pivots times the conjugate of row j
        scaled = [accumulate((0, 0), [((pivots[k], 0), conj(lower[j][k]))], SHIFT_SOLVE, 22)
                  for k in range(j)]

        column = {}
        for i in range(j, UNKNOWNS):
            terms = [(negate(lower[i][k]), scaled[k]) for k in range(j)]
            column[i] = accumulate(matrix[i][j], terms, SHIFT_SOLVE, 22)

        pivot = column[j][0]
        assert PIVOT_LOW < pivot < PIVOT_HIGH, pivot
        inverse, shift = reciprocal(pivot)
        pivots.append(pivot)
        reciprocals.append((inverse, shift))

        for i in range(j + 1, UNKNOWNS):
            lower[i][j] = accumulate((0, 0), [(column[i], (inverse, 0))], 18 - shift, 18)
    return lower, pivots, reciprocals


def solve(lower, reciprocals, vector):
    """Forward substitution (Q4), division by the pivots and back substitution (Q6)."""
    forward = []
    for i in range(UNKNOWNS):
        bias = (vector[i][0] << 15, vector[i][1] << 15)
        terms = [(negate(lower[i][k]), forward[k]) for k in range(i)]
        forward.append(accumulate(bias, terms, SHIFT_SOLVE, 22))

    scaled = []
    for i in range(UNKNOWNS):
        inverse, shift = reciprocals[i]
        scaled.append(accumulate((0, 0), [(forward[i], (inverse, 0))], 19 - shift, 22))

    solution = [None] * UNKNOWNS
    for i in reversed(range(UNKNOWNS)):
        bias = (scaled[i][0] << 17, scaled[i][1] << 17)
        terms = [(negate(conj(lower[k][i])), solution[k]) for k in range(i + 1, UNKNOWNS)]
        solution[i] = accumulate(bias, terms, SHIFT_SOLVE, 22)
    return solution


def output_factor(k, mod):
    """Constant and shift that turn unknown k into a Q4 tap."""
    if k < WANTED_TAPS:
        return (WANTED_GAIN, -WANTED_GAIN), SHIFT_WANTED
    return rotation(rotation_step(mod) * (k - WANTED_TAPS)), SHIFT_INTERFERER


def estimate(x, tsc, itsc, mod):
    """Taps h0..h4, g0..g2 (Q4, 16-bit) from the 148 scaled samples, and a flag that stays False.

    The flag stands for the estimator's singular output, which is tied low because no pivot can
    fall outside its range (see the assertion in factor)."""
    lower, _, reciprocals = factor(normal_matrix(tsc, itsc, mod))
    solution = solve(lower, reciprocals, correlation(x, tsc, itsc, mod))

    taps = []
    for k in range(UNKNOWNS):
        constant, shift = output_factor(k, mod)
        taps.append(accumulate((0, 0), [(solution[k], constant)], shift, 16))
    return taps, False
