# Bit-exact function of the detector for one burst

from dataclasses import dataclass, field

import frame
import tables
import trellis
from estimator import estimate
from fixed import scale_samples
from symbols import LEFT_DATA, RIGHT_DATA
from soft_output import DATA_STEPS, bit_soft_bytes, soft_bytes, trace, trace_bits

RESET_IN_SHIFT = 8
RESET_BM_SHIFT = 8
RESET_SO_SHIFT = 2
UNSIGNED = 0
SIGNED = 1


@dataclass
class Burst:
    carrier: int
    slot: int
    mod: int
    tsc: int
    itsc: int
    raw: list
    in_shift: int = RESET_IN_SHIFT
    bm_shift: int = RESET_BM_SHIFT
    so_shift: int = RESET_SO_SHIFT
    soft_signed: int = UNSIGNED
    reliability: str = trellis.PER_STATE


@dataclass
class Result:
    samples: list
    taps: list
    singular: bool
    wanted_tables: list
    interferer_tables: list
    left: list
    right: list
    final_states: dict = field(default_factory=dict)
    decided: dict = field(default_factory=dict)
    words: list = field(default_factory=list)


def split_estimate(estimated):
    """Taps and the pivot flag from an estimator that returns (taps, flag) or the taps alone.

    The flag has no effect on the frame and only appears in the dump."""
    if len(estimated) == 2:
        taps, flag = estimated
        return list(taps), bool(flag)
    return list(estimated), False


def detect(burst):
    if burst.reliability not in (trellis.PER_STATE, trellis.PER_BIT):
        raise ValueError("unknown reliability rule %r" % burst.reliability)
    samples = scale_samples(burst.raw, burst.in_shift)

    taps, singular = split_estimate(estimate(samples, burst.tsc, burst.itsc, burst.mod))
    wanted_tables, interferer_tables = tables.build(burst.mod, taps)

    halves = {}
    final_states = {}
    for half in (trellis.LEFT, trellis.RIGHT):
        halves[half] = trellis.run_half(half, samples, wanted_tables, interferer_tables,
                                        burst.mod, burst.tsc, burst.itsc, burst.bm_shift,
                                        burst.so_shift, burst.reliability)
        final_states[half] = trellis.final_state(half, burst.mod, burst.tsc, burst.itsc)

    # traced symbols by n
    per_bit = burst.reliability == trellis.PER_BIT
    decided = {}
    for half, steps in halves.items():
        path = trace_bits(steps, final_states[half]) if per_bit else trace(steps, final_states[half])
        for t, traced in enumerate(path[:DATA_STEPS]):
            decided[steps[t].n] = traced

    soft = []
    for n in list(LEFT_DATA) + list(RIGHT_DATA):
        if per_bit:
            soft.extend(bit_soft_bytes(burst.mod, *decided[n]))
        else:
            soft.extend(soft_bytes(burst.mod, *decided[n]))
    if burst.soft_signed:
        soft = [frame.signed_byte(value) for value in soft]
    words = [frame.header(burst.carrier, burst.slot, burst.mod, signed=burst.soft_signed)]
    words.extend(frame.pack(soft))

    return Result(samples, taps, singular, wanted_tables, interferer_tables,
                  halves[trellis.LEFT], halves[trellis.RIGHT], final_states, decided, words)
