# Hypothesis tables: channel-weighted symbols and interferer terms

from fixed import sat
from symbols import COSINE, SINE, point


def wanted_table(mod, tap):
    """T_k[u] for one wanted tap, (0, 0) at unused indices."""
    table = []
    for u in range(32):
        if point(mod, u) is None:
            table.append((0, 0))
            continue
        a, b = point(mod, u)
        re = tap[0] * a - tap[1] * b
        im = tap[0] * b + tap[1] * a
        table.append((sat((re + 8) >> 4, 14), sat((im + 8) >> 4, 14)))
    return table


def interferer_table(tap):
    """C_k[m] for one interferer tap over the sixteen phases."""
    table = []
    for m in range(16):
        re = tap[0] * COSINE[m] - tap[1] * SINE[m]
        im = tap[0] * SINE[m] + tap[1] * COSINE[m]
        table.append((sat((re + (1 << 17)) >> 18, 14), sat((im + (1 << 17)) >> 18, 14)))
    return table


def build(mod, taps):
    wanted = [wanted_table(mod, taps[k]) for k in range(5)]
    interferer = [interferer_table(taps[5 + k]) for k in range(3)]
    return wanted, interferer
