# Joint trellis of one half-burst: branch metrics, add-compare-select, survivors

from fixed import sat, usat
from symbols import interferer_known, label, label_bits, members, phase, sign_bit, subset, wanted_known

STEPS = 61
STATES = 8
LEFT = 0
RIGHT = 1
START_METRIC = 16384
NO_RIVAL = 65535
FIRST_N = {LEFT: 3, RIGHT: 87}

# reliability rules: the rival of each state (releases 1.0 and 1.1) or of each label bit (1.2)
PER_STATE = "per-state"
PER_BIT = "per-bit"


class Step:
    """Decisions of one trellis step, with the values an RTL unit can be compared against."""

    def __init__(self, t, n, sample):
        self.t = t
        self.n = n
        self.sample = sample
        self.metrics_in = []
        self.base = []
        self.pred = []
        self.symbol = []
        self.best = []
        self.rival = []
        self.rival_member = []
        self.md = []
        self.rel = []
        self.bit_metric = []
        self.best_bit = []
        self.bit_md = []
        self.bit_rel = []
        self.metrics_out = []

    def survivor_word(self):
        word = 0
        for sigma in range(STATES):
            member = self.symbol[sigma] & 7
            byte = (self.pred[sigma] << 5) | (member << 2) | (self.rival_member[sigma] >> 1)
            word |= byte << (8 * sigma)
        return word

    def md_word(self):
        word = 0
        for sigma in range(STATES):
            byte = ((self.rival_member[sigma] & 1) << 7) | self.rel[sigma]
            word |= byte << (8 * sigma)
        return word

    def bit_survivor_word(self):
        word = 0
        for sigma in range(STATES):
            byte = (self.pred[sigma] << 5) | ((self.symbol[sigma] & 7) << 2)
            word |= byte << (8 * sigma)
        return word

    def bit_md_word(self):
        word = 0
        for k, (bit, rel) in enumerate(zip(self.best_bit, self.bit_rel)):
            word |= ((bit << 7) | rel) << (8 * k)
        return word


def select(metrics, count):
    """Best candidate and best rival of one next state, from its metrics in the order
    c = p * count + m. The rival is the best candidate whose member differs from the best one's.
    Returns (best, index, rival, rival member)."""
    best = metrics[0]
    index = 0
    rival = NO_RIVAL
    rival_member = 0
    for c in range(1, len(metrics)):
        metric = metrics[c]
        member = c % count
        best_member = index % count
        if metric < best:
            if member != best_member:
                rival = best
                rival_member = best_member
            best = metric
            index = c
        elif member != best_member and metric < rival:
            rival = metric
            rival_member = member
    return best, index, rival, rival_member


def reliability(best, rival, so_shift):
    md = min(255, rival - best)
    return md, min(63, md >> so_shift)


def bit_reliability(mod, candidates, so_shift):
    """Per-bit rule of one step from the candidate metrics of every state (candidates[sigma] in
    the order c = p * count + m).
    Returns (G_k(0), G_k(1)) pairs, w_k, md_k and r_k for k = 0 to width - 1."""
    count = members(mod)

    # smallest candidate for each value of each label bit, starting above any 16-bit metric
    bit_metric = []
    for k in range(label_bits(mod)):
        pair = [1 << 16, 1 << 16]
        for sigma, metrics in enumerate(candidates):
            for c, metric in enumerate(metrics):
                value = (label(mod, 8 * (sigma >> 1) + c % count) >> k) & 1
                pair[value] = min(pair[value], metric)
        bit_metric.append(tuple(pair))

    # w_k is the value of the step's best candidate, 0 on a tie
    best_bit = []
    bit_md = []
    bit_rel = []
    for low, high in bit_metric:
        bit = 1 if high < low else 0
        md = min(255, abs(high - low))
        best_bit.append(bit)
        bit_md.append(md)
        bit_rel.append(min(63, md >> so_shift))
    return bit_metric, best_bit, bit_md, bit_rel


def decided_n(half, t):
    return FIRST_N[half] + t


def _known_state(symbols, signs):
    return 2 * subset(symbols[0]) + signs[0]


def initial_survivor(half, mod, tsc, itsc):
    """Four newest wanted symbol indices and two newest interferer sign bits before step 0."""
    wanted = wanted_known(mod, tsc)
    interferer = interferer_known(itsc)
    first = FIRST_N[half]
    symbols = [wanted[first - k] for k in range(1, 5)]
    signs = [sign_bit(interferer[first - k]) for k in range(1, 3)]
    return symbols, signs


def final_state(half, mod, tsc, itsc):
    """State named by the known symbols at t = 60, where the traceback starts."""
    n = decided_n(half, STEPS - 1)
    return _known_state([wanted_known(mod, tsc)[n]], [sign_bit(interferer_known(itsc)[n])])


def _signed(term, bit):
    return (-term[0], -term[1]) if bit else term


def run_half(half, x, wanted_tables, interferer_tables, mod, tsc, itsc, bm_shift, so_shift,
             rule=PER_STATE):
    """Runs the 61 steps of one half and returns its list of Step records."""
    count = members(mod)
    start_symbols, start_signs = initial_survivor(half, mod, tsc, itsc)
    survivors = [(list(start_symbols), list(start_signs)) for _ in range(STATES)]
    start_state = _known_state(start_symbols, start_signs)
    metrics = [0 if sigma == start_state else START_METRIC for sigma in range(STATES)]

    steps = []
    for t in range(STEPS):
        n = decided_n(half, t)
        sample = x[n]
        step = Step(t, n, sample)
        step.metrics_in = list(metrics)

        # base values per predecessor
        for p in range(STATES):
            symbols, signs = survivors[p]
            re, im = sample
            for k in range(1, 5):
                term = wanted_tables[k][symbols[k - 1]]
                re -= term[0]
                im -= term[1]
            for k in range(1, 3):
                term = _signed(interferer_tables[k][phase(mod, n - k)], signs[k - 1])
                re -= term[0]
                im -= term[1]
            step.base.append((sat(re, 16), sat(im, 16)))

        # candidates per next state
        new_term = interferer_tables[0][phase(mod, n)]
        every_candidate = []
        for sigma in range(STATES):
            q = sigma >> 1
            b = sigma & 1
            interferer_term = _signed(new_term, b)
            candidates = []
            for p in range(STATES):
                base_re, base_im = step.base[p]
                for m in range(count):
                    term = wanted_tables[0][8 * q + m]
                    e_re = sat(base_re - term[0] - interferer_term[0], 13)
                    e_im = sat(base_im - term[1] - interferer_term[1], 13)
                    bm = usat((e_re * e_re + e_im * e_im) >> bm_shift, 12)
                    candidates.append(usat(metrics[p] + bm, 16))
            every_candidate.append(candidates)
            best, best_index, rival, rival_member = select(candidates, count)
            md, rel = reliability(best, rival, so_shift)
            step.pred.append(best_index // count)
            step.symbol.append(8 * q + best_index % count)
            step.best.append(best)
            step.rival.append(rival)
            step.rival_member.append(rival_member)
            step.md.append(md)
            step.rel.append(rel)

        if rule == PER_BIT:
            (step.bit_metric, step.best_bit, step.bit_md,
             step.bit_rel) = bit_reliability(mod, every_candidate, so_shift)

        # survivor update and normalisation
        new_survivors = []
        for sigma in range(STATES):
            symbols, signs = survivors[step.pred[sigma]]
            new_survivors.append(([step.symbol[sigma]] + symbols[:3], [sigma & 1, signs[0]]))
        survivors = new_survivors
        low = min(step.best)
        metrics = [value - low for value in step.best]
        step.metrics_out = list(metrics)
        steps.append(step)
    return steps
