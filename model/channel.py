# Random bursts for the test vectors: wanted user, GMSK interferer and noise

import math
import random
from dataclasses import dataclass

from jdet import RESET_BM_SHIFT, RESET_IN_SHIFT, RESET_SO_SHIFT, Burst
from symbols import (BEFORE_BURST, BURST_LENGTH, LEFT_DATA, MOD32, RIGHT_DATA, interferer_known,
                     phase, point, valid_indices, wanted_known)


@dataclass
class Truth:
    data: dict
    symbols: dict
    signs: dict
    wanted_channel: list
    interferer_channel: list


class Source:
    """Seeded random numbers from random.Random.random() only, which Python keeps stable."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low=0.0, high=1.0):
        return low + (high - low) * self.generator.random()

    def choice(self, items):
        return items[min(int(self.generator.random() * len(items)), len(items) - 1)]

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return radius * math.cos(2.0 * math.pi * self.generator.random())

    def complex_gauss(self):
        return complex(self.gauss(), self.gauss()) / math.sqrt(2.0)


def random_phase_taps(source, amplitudes):
    """Taps of the given amplitudes at random phases, scaled to unit total power."""
    taps = []
    for amplitude in amplitudes:
        angle = 2.0 * math.pi * source.uniform()
        taps.append(complex(math.cos(angle), math.sin(angle)) * amplitude)
    power = sum(abs(tap) ** 2 for tap in taps)
    return [tap / math.sqrt(power) for tap in taps]


def exponential_taps(source, count, decay):
    """Taps of random phase with power exp(-k / decay), scaled to unit total power."""
    return random_phase_taps(source, [math.exp(-k / (2.0 * decay)) for k in range(count)])


def make_burst(source, carrier, slot, mod, tsc, itsc, snr_db, ci_db, level,
               in_shift=RESET_IN_SHIFT, bm_shift=RESET_BM_SHIFT, so_shift=RESET_SO_SHIFT,
               decay=1.0, interferer_decay=1.0, wanted_amplitudes=None):
    """Burst and its true symbols and channels; level is the RMS of I (and of Q) after in_shift.
    The wanted taps fall by decay unless wanted_amplitudes fixes their amplitudes."""
    symbols = dict(wanted_known(mod, tsc))
    for n in list(LEFT_DATA) + list(RIGHT_DATA):
        symbols[n] = source.choice(valid_indices(mod))
    data = {n: symbols[n] for n in list(LEFT_DATA) + list(RIGHT_DATA)}

    # interferer bits, differential coding in its training and +1 tails
    signs = dict(interferer_known(itsc))
    for n in range(BURST_LENGTH):
        if n not in signs:
            signs[n] = source.choice((1, -1))

    # Both users send tail symbols before the burst, so x[3] holds h_4 s[-1] with s[-1] = 3 + 3j
    # as the left half assumes.
    for n in range(-4, 0):
        symbols[n] = symbols[BEFORE_BURST]
        signs[n] = 1

    if wanted_amplitudes:
        wanted_channel = random_phase_taps(source, wanted_amplitudes)
    else:
        wanted_channel = exponential_taps(source, 5, decay)
    interferer_channel = exponential_taps(source, 3, interferer_decay)
    symbol_power = 20.0 if mod == MOD32 else 10.0
    wanted_gain = math.sqrt(1.0 / symbol_power)
    interferer_gain = 10.0 ** (-ci_db / 20.0)
    noise_rms = 10.0 ** (-snr_db / 20.0)

    received = []
    for n in range(BURST_LENGTH):
        value = 0j
        for k in range(5):
            value += wanted_gain * wanted_channel[k] * complex(*point(mod, symbols[n - k]))
        for k in range(3):
            rotation = complex(math.cos(math.pi * phase(mod, n - k) / 8),
                               math.sin(math.pi * phase(mod, n - k) / 8))
            value += interferer_gain * interferer_channel[k] * signs[n - k] * rotation
        value += noise_rms * source.complex_gauss()
        received.append(value)

    # total power is 1 + 10^(-C/I) + 10^(-SNR) before the level is applied
    total = 1.0 + interferer_gain ** 2 + noise_rms ** 2
    amplitude = level * math.sqrt(2.0 / total) * (1 << in_shift)
    full_scale = (1 << 23) - 1
    raw = []
    for value in received:
        re = max(-full_scale - 1, min(full_scale, round(value.real * amplitude)))
        im = max(-full_scale - 1, min(full_scale, round(value.imag * amplitude)))
        raw.append((re, im))

    burst = Burst(carrier, slot, mod, tsc, itsc, raw, in_shift, bm_shift, so_shift)
    return burst, Truth(data, symbols, signs, wanted_channel, interferer_channel)
