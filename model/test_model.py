# Self-test of the reference model: python3 model/test_model.py

import dataclasses
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frame
import make_vectors
import timing
import trellis
from channel import Source, make_burst
from jdet import RESET_BM_SHIFT, RESET_IN_SHIFT, RESET_SO_SHIFT, SIGNED, UNSIGNED, detect, split_estimate
from soft_output import bit_soft_bytes, soft_bytes, trace, trace_bits
from symbols import (LEFT_DATA, MOD16, MOD32, RIGHT_DATA, index, interferer_known, label,
                     label_bits, members, phase, point, sign_bit, subset, valid_indices,
                     wanted_known)
from vectors import case_text, read_case


def distance(first, second):
    return (first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2


def test_constellations():
    assert len(valid_indices(MOD16)) == 16
    assert len(valid_indices(MOD32)) == 32
    for mod in (MOD16, MOD32):
        points = [point(mod, u) for u in valid_indices(mod)]
        assert len(set(points)) == len(points)
        assert sorted(label(mod, u) for u in valid_indices(mod)) == list(range(len(points)))
        for q in range(4):
            assert sum(1 for u in valid_indices(mod) if subset(u) == q) == len(points) // 4


def test_known_indices():
    assert index(MOD16, 3, 3) == 3
    assert index(MOD32, 3, 3) == 7
    assert index(MOD16, -3, -3) == 24
    assert index(MOD32, -3, -3) == 24
    assert label(MOD32, index(MOD32, -3, -5)) == 0
    assert label(MOD32, index(MOD32, 3, 5)) == 31
    assert label(MOD16, index(MOD16, -3, -3)) == 0
    assert label(MOD16, index(MOD16, 3, 3)) == 10
    assert point(MOD32, 8 * 1 + 0) == (-3, -5)
    assert point(MOD16, 8 * 2 + 1) == (3, -3)


def test_partition():
    for mod in (MOD16, MOD32):
        indices = valid_indices(mod)
        overall = min(distance(point(mod, u), point(mod, v)) for u in indices for v in indices if u != v)
        inner = min(distance(point(mod, u), point(mod, v)) for u in indices for v in indices
                    if u != v and subset(u) == subset(v))
        assert overall == 4
        assert inner == 16


def test_gray_labels():
    for u in valid_indices(MOD16):
        for v in valid_indices(MOD16):
            if distance(point(MOD16, u), point(MOD16, v)) == 4:
                assert bin(label(MOD16, u) ^ label(MOD16, v)).count("1") == 1


def test_known_symbols():
    known = wanted_known(MOD32, 0)
    assert [known[n] for n in (0, 1, 2, 145, 146, 147)] == [7] * 6
    assert known[61] == 7 and known[63] == 24
    assert known[-1] == 7
    assert wanted_known(MOD16, 0)[-1] == 3
    signs = interferer_known(0)
    assert 61 not in signs
    assert signs[62] == 1 and signs[63] == -1


def test_soft_bytes_and_frame():
    u = index(MOD32, 3, 5)
    assert soft_bytes(MOD32, u, u, 0) == [0xBF] * 5
    assert soft_bytes(MOD16, index(MOD16, -3, -1), index(MOD16, -3, 3), 2) == [0x3F, 0x3F, 0x02, 0x82]
    assert frame.pack([1, 2, 3, 4, 5]) == [0x04030201, 0x05]
    assert frame.header(3, 7, 1) == 0x3F
    assert frame.header(3, 7, 1, 1) == 0x7F
    assert frame.header(3, 7, 1, signed=1) == 0xBF
    assert frame.header(0, 0, 0, 1, 1) == 0xC0


def test_signed_bytes():
    # Full confidence, zero confidence and a few values between, for both hard bits
    assert frame.signed_byte(0x3F) == 0x3F
    assert frame.signed_byte(0xBF) == 0xC1
    assert frame.signed_byte(0x00) == 0x00
    assert frame.signed_byte(0x80) == 0x00
    assert frame.signed_byte(0x01) == 0x01
    assert frame.signed_byte(0x81) == 0xFF
    assert frame.signed_byte(0x02) == 0x02
    assert frame.signed_byte(0x82) == 0xFE
    assert frame.signed_byte(0x20) == 0x20
    assert frame.signed_byte(0xA0) == 0xE0
    assert frame.signed_byte(0x9F) == 0xE1
    for hard in (0, 1):
        for rel in range(64):
            value = frame.signed_byte((hard << 7) | rel)
            assert value - 256 * (value >> 7) == (-rel if hard else rel)


def test_signed_frames():
    # The same burst in both formats: header bit 7 and every soft byte converted, nothing else
    source = Source(13)
    for mod in (MOD16, MOD32):
        burst, _ = make_burst(source, 2, 5, mod, 1, 6, 20.0, 6.0, 600.0)
        assert burst.soft_signed == UNSIGNED
        plain = detect(burst).words
        signed = detect(dataclasses.replace(burst, soft_signed=SIGNED)).words
        assert len(signed) == len(plain)
        assert plain[0] >> 7 == 0
        assert signed[0] == plain[0] | 0x80
        strong = 0
        for word, other in zip(plain[1:], signed[1:]):
            for j in range(4):
                value = (word >> (8 * j)) & 0xFF
                assert (other >> (8 * j)) & 0xFF == frame.signed_byte(value)
                strong += (value & 0x3F) == 63
        assert 0 < strong < 4 * (len(plain) - 1)


def test_select_against_search():
    # Small metric ranges make ties common. The rival is the earliest of the lowest candidates
    # whose member differs from the winner's.
    generator = random.Random(7)
    for count in (4, 8):
        for _ in range(2000):
            metrics = [generator.randrange(6) for _ in range(8 * count)]
            best, best_index, rival, rival_member = trellis.select(metrics, count)
            assert best_index == metrics.index(min(metrics))
            assert best == metrics[best_index]
            others = [c for c in range(8 * count) if c % count != best_index % count]
            lowest = min(metrics[c] for c in others)
            assert rival == lowest
            assert rival_member == next(c for c in others if metrics[c] == lowest) % count


def test_rival_weakens_only_differing_bits():
    # Winner u = 8 (label 00000, predecessor 3) and a rival 2 above it with u = 9 (label 00010,
    # predecessor 5), every other candidate at least 60 above. No two members of a subset differ
    # in the last label bit alone, so bit 1 takes its place.
    assert (label(MOD32, 8), label(MOD32, 9)) == (0, 2)
    metrics = [170 + c for c in range(64)]
    metrics[3 * 8 + 0] = 100
    metrics[5 * 8 + 1] = 102
    best, best_index, rival, rival_member = trellis.select(metrics, 8)
    assert (best, best_index, rival, rival_member) == (100, 24, 102, 1)
    md, rel = trellis.reliability(best, rival, 0)
    assert (md, rel) == (2, 2)
    assert soft_bytes(MOD32, 8 + best_index % 8, 8 + rival_member, rel) == [63, 63, 63, 2, 63]


def test_rival_ignores_same_member():
    # The runner-up (predecessor 1) has the winner's member, so it is no rival and the bits
    # stay strong. The nearest other member is 71 away.
    metrics = [170 + c for c in range(64)]
    metrics[1 * 8 + 0] = 101
    metrics[3 * 8 + 0] = 100
    best, best_index, rival, rival_member = trellis.select(metrics, 8)
    assert (best, best_index, rival, rival_member) == (100, 24, 171, 1)
    md, rel = trellis.reliability(best, rival, 0)
    assert (md, rel) == (71, 63)
    assert soft_bytes(MOD32, 8 + best_index % 8, 8 + rival_member, rel) == [63] * 5


def test_decision_bytes():
    step = trellis.Step(0, 3, (0, 0))
    step.pred = [5, 0, 0, 0, 0, 0, 0, 7]
    step.symbol = [6, 0, 0, 0, 0, 0, 0, 26]
    step.rival_member = [3, 0, 0, 0, 0, 0, 0, 4]
    step.rel = [17, 0, 0, 0, 0, 0, 0, 63]
    assert step.survivor_word() == (0b11101010 << 56) | 0b10111001
    assert step.md_word() == (0b00111111 << 56) | 0b10010001


def bit_case(mod, placed, so_shift, other=1000):
    """Per-bit rule of one step whose candidates are all at other except the placed ones,
    given as (sigma, p, m, metric)."""
    count = members(mod)
    candidates = [[other] * (8 * count) for _ in range(8)]
    for sigma, p, m, metric in placed:
        candidates[sigma][p * count + m] = metric
    return trellis.bit_reliability(mod, candidates, so_shift)


def test_bit_rule_against_search():
    # Every candidate of the step, searched directly, with small ranges so that ties are common
    generator = random.Random(17)
    for mod in (MOD16, MOD32):
        count = members(mod)
        for _ in range(300):
            candidates = [[generator.randrange(8) for _ in range(8 * count)] for _ in range(8)]
            so_shift = generator.randrange(4)
            bit_metric, best_bit, bit_md, bit_rel = trellis.bit_reliability(mod, candidates, so_shift)
            assert len(bit_metric) == label_bits(mod)
            for k in range(label_bits(mod)):
                for value in (0, 1):
                    assert bit_metric[k][value] == min(
                        candidates[sigma][c] for sigma in range(8) for c in range(8 * count)
                        if (label(mod, 8 * (sigma >> 1) + c % count) >> k) & 1 == value)
                low, high = bit_metric[k]
                assert best_bit[k] == (1 if high < low else 0)
                assert bit_metric[k][best_bit[k]] == min(min(metrics) for metrics in candidates)
                assert bit_md[k] == min(255, abs(high - low))
                assert bit_rel[k] == min(63, bit_md[k] >> so_shift)


def test_bit_rule_tie():
    # States 2 and 3 tie at 100 with u = 8 (label 00000) and u = 9 (label 00010), so bit 1 has
    # md 0 and w_1 = 0 whichever state holds which symbol; the others saturate.
    assert (label(MOD32, 8), label(MOD32, 9)) == (0, 2)
    for placed in ([(2, 3, 0, 100), (3, 5, 1, 100)], [(2, 3, 1, 100), (3, 5, 0, 100)]):
        _, best_bit, bit_md, bit_rel = bit_case(MOD32, placed, 2)
        assert best_bit == [0, 0, 0, 0, 0]
        assert bit_md == [255, 0, 255, 255, 255]
        assert bit_rel == [63, 0, 63, 63, 63]

    # One lower candidate with label 00010 decides w_1 = 1
    _, best_bit, bit_md, _ = bit_case(MOD32, [(2, 3, 0, 100), (3, 5, 1, 99)], 2)
    assert best_bit == [0, 1, 0, 0, 0]
    assert bit_md == [255, 1, 255, 255, 255]


def test_bit_rule_saturation_and_shift():
    # One candidate at 100, all others at other: md = other - 100, capped at 255, and
    # r = md >> so_shift, capped at 63
    for other, so_shift, md, rel in ((1000, 2, 255, 63), (1000, 3, 255, 31), (354, 2, 254, 63),
                                     (300, 0, 200, 63), (300, 1, 200, 63), (300, 2, 200, 50),
                                     (300, 3, 200, 25), (101, 0, 1, 1), (101, 1, 1, 0)):
        for mod in (MOD16, MOD32):
            bit_metric, best_bit, bit_md, bit_rel = bit_case(mod, [(4, 6, 3, 100)], so_shift, other)
            width = label_bits(mod)
            assert best_bit == [(label(mod, 8 * 2 + 3) >> k) & 1 for k in range(width)]
            assert all(pair[bit] == 100 and pair[1 - bit] == other
                       for pair, bit in zip(bit_metric, best_bit))
            assert bit_md == [md] * width, (other, so_shift)
            assert bit_rel == [rel] * width, (other, so_shift)


def test_bit_soft_bytes():
    # The traced u = 9 (label 00010) against the step's best label 00000: bit 1 disagrees and
    # gets rel 0, the others keep r_k. Bytes go most significant label bit first.
    assert bit_soft_bytes(MOD32, 9, 0, [5, 6, 7, 8, 9]) == [0x09, 0x08, 0x07, 0x80, 0x05]
    assert bit_soft_bytes(MOD32, 9, 2, [5, 6, 7, 8, 9]) == [0x09, 0x08, 0x07, 0x86, 0x05]
    assert bit_soft_bytes(MOD32, 9, 31, [63] * 5) == [0x00, 0x00, 0x00, 0xBF, 0x00]
    u = index(MOD16, 3, 3)
    assert label(MOD16, u) == 10
    assert bit_soft_bytes(MOD16, u, 10, [1, 2, 3, 4]) == [0x84, 0x03, 0x82, 0x01]
    assert bit_soft_bytes(MOD16, u, 5, [1, 2, 3, 4]) == [0x80, 0x00, 0x80, 0x00]


def test_bit_words():
    # Survivor byte {p, m, 00} and one metric-difference byte {w_k, 0, r_k} per label bit
    step = trellis.Step(0, 3, (0, 0))
    step.pred = [5, 0, 0, 0, 0, 0, 0, 7]
    step.symbol = [6, 0, 0, 0, 0, 0, 0, 26]
    step.rival_member = [3, 0, 0, 0, 0, 0, 0, 4]
    step.best_bit = [1, 0, 1, 0, 1]
    step.bit_rel = [17, 0, 63, 5, 40]
    assert step.bit_survivor_word() == (0b11101000 << 56) | 0b10111000
    word = step.bit_md_word()
    assert word & 0xFFFFFFFF == 0x05BF0091
    assert word >> 32 == 0xA8

    # 16QAM has four label bits, so byte 4 stays zero
    step.best_bit = [1, 1, 1, 1]
    step.bit_rel = [63, 63, 63, 63]
    assert step.bit_md_word() == 0xBFBFBFBF
    _, best_bit, _, bit_rel = bit_case(MOD16, [(1, 2, 3, 100)], 0)
    step.best_bit = best_bit
    step.bit_rel = bit_rel
    assert step.bit_md_word() >> 32 == 0
    assert step.bit_md_word() == sum(((bit << 7) | 63) << (8 * k) for k, bit in enumerate(best_bit))


def test_bit_rule_bursts():
    # On bursts with many symbol errors: the words of every step follow the layout, G_k(w_k)
    # is the normalisation's lowest, and the hard decisions match the released rule.
    for mod in (MOD16, MOD32):
        made = make_vectors.make_case(41 + mod, [(1, 2, mod, 0)], reliability=trellis.PER_BIT,
                                      channel=make_vectors.RELIABILITY_CHANNEL)
        burst, _, result = made[0]
        released = detect(dataclasses.replace(burst, reliability=trellis.PER_STATE))
        assert [value[0] for value in result.decided.values()] == [
            value[0] for value in released.decided.values()]
        assert result.words != released.words
        weak = 0
        for steps in (result.left, result.right):
            for step in steps:
                assert len(step.best_bit) == label_bits(mod)
                survivor = step.bit_survivor_word()
                md = step.bit_md_word()
                for sigma in range(8):
                    byte = (survivor >> (8 * sigma)) & 0xFF
                    assert byte >> 5 == step.pred[sigma]
                    assert (byte >> 2) & 7 == step.symbol[sigma] & 7
                    assert byte & 3 == 0
                for k in range(8):
                    byte = (md >> (8 * k)) & 0xFF
                    if k < label_bits(mod):
                        assert byte == (step.best_bit[k] << 7) | step.bit_rel[k]
                        assert step.bit_metric[k][step.best_bit[k]] == min(step.best)
                        assert step.bit_md[k] >= 0
                    else:
                        assert byte == 0
        for half, steps in ((trellis.LEFT, result.left), (trellis.RIGHT, result.right)):
            for u, best_label, _ in trace_bits(steps, result.final_states[half]):
                weak += label(mod, u) != best_label
        assert weak > 0, mod


def test_unknown_rule():
    burst, _ = make_burst(Source(4), 0, 0, MOD16, 1, 2, 30.0, 8.0, 600.0)
    try:
        detect(dataclasses.replace(burst, reliability="per-symbol"))
    except ValueError:
        return
    raise AssertionError("an unknown reliability rule was accepted")


def test_fixed_amplitudes():
    # Fixed amplitudes keep their ratios, and the exponential taps draw as before
    burst, truth = make_burst(Source(8), 0, 0, MOD32, 1, 2, 16.0, 6.0, 500.0,
                              wanted_amplitudes=make_vectors.RELIABILITY_CHANNEL.amplitudes)
    magnitudes = [abs(tap) for tap in truth.wanted_channel]
    assert abs(sum(value ** 2 for value in magnitudes) - 1.0) < 1e-12
    for value, amplitude in zip(magnitudes, make_vectors.RELIABILITY_CHANNEL.amplitudes):
        assert abs(value / magnitudes[0] - amplitude) < 1e-12


def test_interferer_phase():
    assert [phase(MOD16, n) for n in range(9)] == [0, 2, 4, 6, 8, 10, 12, 14, 0]
    assert [phase(MOD32, n) for n in range(4)] == [0, 6, 12, 2]


def test_half_geometry():
    for half, first in ((trellis.LEFT, 3), (trellis.RIGHT, 87)):
        assert [trellis.decided_n(half, t) for t in (0, 57, 60)] == [first, first + 57, first + 60]
    for mod in (MOD16, MOD32):
        tail = index(mod, 3, 3)
        assert trellis.initial_survivor(trellis.LEFT, mod, 4, 1) == ([tail] * 4, [0, 0])
        wanted = wanted_known(mod, 4)
        interferer = interferer_known(1)
        assert trellis.initial_survivor(trellis.RIGHT, mod, 4, 1) == (
            [wanted[86], wanted[85], wanted[84], wanted[83]],
            [sign_bit(interferer[86]), sign_bit(interferer[85])])
        assert trellis.final_state(trellis.RIGHT, mod, 4, 1) == 0

    # s[63] is -3 - 3j for code 0 and 3 + 3j for code 4, beta[63] is -1 for code 0 and +1 for code 4
    assert trellis.final_state(trellis.LEFT, MOD32, 0, 0) == 7
    assert trellis.final_state(trellis.LEFT, MOD16, 4, 4) == 0
    assert trellis.final_state(trellis.LEFT, MOD16, 0, 4) == 6
    assert trellis.final_state(trellis.LEFT, MOD32, 4, 0) == 1


def test_estimate_forms():
    taps = [(k, -k) for k in range(8)]
    assert split_estimate((taps, False)) == (taps, False)
    assert split_estimate((taps, True)) == (taps, True)
    assert split_estimate(taps) == (taps, False)


def test_noiseless_bursts():
    source = Source(3)
    for mod in (MOD16, MOD32):
        for ci_db in (200.0, 8.0):
            burst, truth = make_burst(source, 1, 2, mod, 5, 6, 200.0, ci_db, 600.0)
            result = detect(burst)
            for n in list(LEFT_DATA) + list(RIGHT_DATA):
                assert result.decided[n][0] == truth.data[n], (mod, ci_db, n)
            assert len(result.words) == (146 if mod == MOD32 else 117)
            reliable = sum(1 for word in result.words[1:] for j in range(4) if (word >> (8 * j)) & 0x3F)
            assert reliable > 0
            assert label_bits(mod) * 116 == 4 * (len(result.words) - 1)


def test_traceback_ends_on_known_symbols():
    source = Source(5)
    for mod in (MOD16, MOD32):
        burst, truth = make_burst(source, 0, 0, mod, 0, 2, 200.0, 8.0, 600.0)
        result = detect(burst)
        for half, steps in ((trellis.LEFT, result.left), (trellis.RIGHT, result.right)):
            path = trace(steps, result.final_states[half])
            for t in (58, 59, 60):
                assert path[t][0] == truth.symbols[steps[t].n], (mod, half, t)


def test_left_start_includes_symbol_before_burst():
    # With no noise and no interferer, the true state of the first left step sees almost no
    # error, which holds only if x[3] carries h_4 s[-1] with s[-1] the tail symbol.
    source = Source(9)
    for mod in (MOD16, MOD32):
        for _ in range(4):
            burst, truth = make_burst(source, 0, 0, mod, 3, 5, 200.0, 200.0, 600.0)
            step = detect(burst).left[0]
            q = subset(truth.symbols[3])
            assert min(step.best[2 * q], step.best[2 * q + 1]) <= 4, (mod, step.best)


def test_error_rates():
    # At the vectors' own SNR and C/I each half stays below 2% symbol errors over 10 bursts.
    for mod in (MOD16, MOD32):
        made = make_vectors.make_case(2000 + mod, [(0, 0, mod, 0)] * 10)
        for span in (LEFT_DATA, RIGHT_DATA):
            errors = sum(make_vectors.symbol_errors(truth, result, span) for _, truth, result in made)
            assert errors <= 2 * 10 * len(span) // 100, (mod, span[0], errors)


def test_vector_scaling():
    entries = read_case(os.path.join(make_vectors.CASES_DIRECTORY, "config.hex"))
    reset = (RESET_IN_SHIFT, RESET_BM_SHIFT, RESET_SO_SHIFT)
    assert reset == (8, 8, 2)
    shifts = [(burst.in_shift, burst.bm_shift, burst.so_shift) for burst, _ in entries]
    assert shifts == [reset, tuple(value + 1 for value in reset)]
    for name in ("c16", "c32", "mixed", "workload", "signed"):
        for burst, words in read_case(os.path.join(make_vectors.CASES_DIRECTORY, name + ".hex")):
            assert (burst.in_shift, burst.bm_shift, burst.so_shift) == reset, name
            assert words[0] >> 8 == 0, name
            assert (words[0] >> 7) & 1 == burst.soft_signed, name
    for burst, _ in entries:
        assert burst.soft_signed == UNSIGNED


def test_signed_case():
    # Each modulation in both formats, the format changing from every frame to the next
    entries = read_case(os.path.join(make_vectors.CASES_DIRECTORY, "signed.hex"))
    assert [(burst.mod, burst.soft_signed) for burst, _ in entries] == [
        (MOD16, SIGNED), (MOD16, UNSIGNED), (MOD32, SIGNED), (MOD32, UNSIGNED)]
    with open(os.path.join(make_vectors.CASES_DIRECTORY, "signed.hex")) as handle:
        headers = [int(line, 16) for line in handle.read().split() if int(line, 16) >> 56 == 0xB0]
    assert [(line >> 28) & 1 for line in headers] == [1, 0, 1, 0]
    for name in ("c16", "c32", "mixed", "config", "workload"):
        with open(os.path.join(make_vectors.CASES_DIRECTORY, name + ".hex")) as handle:
            assert all((int(line, 16) >> 28) & 1 == 0 for line in handle.read().split()
                       if int(line, 16) >> 56 == 0xB0), name


def test_vector_round_trip():
    made = make_vectors.make_case(11, [(2, 5, MOD16, 0), (1, 3, MOD32, 1), (0, 2, MOD32, 0, SIGNED),
                                       (3, 1, MOD16, 1, SIGNED)])
    text = case_text([(burst, result.words) for burst, _, result in made])
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "round_trip.hex")
        with open(path, "w") as handle:
            handle.write(text)
        entries = read_case(path)
    assert len(entries) == 4
    assert [burst.soft_signed for burst, _ in entries] == [UNSIGNED, UNSIGNED, SIGNED, SIGNED]
    for (burst, words), (original, _, result) in zip(entries, made):
        assert burst == original
        assert words == result.words
        assert detect(burst).words == words


def test_vectors_deterministic():
    for name, seed, bursts in make_vectors.CASES:
        first = make_vectors.make_case(seed, bursts)
        second = make_vectors.make_case(seed, bursts)
        text = case_text([(burst, result.words) for burst, _, result in first])
        assert text == case_text([(burst, result.words) for burst, _, result in second])
        committed = os.path.join(make_vectors.CASES_DIRECTORY, name + ".hex")
        with open(committed) as handle:
            assert handle.read() == text, committed


def test_reliability_vectors():
    # Committed per-bit files equal what the model writes, and each differs from its released
    # file only in the soft bytes, with the same hard bits in the unsigned format
    folder = os.path.join(make_vectors.CASES_DIRECTORY, make_vectors.RELIABILITY_DIRECTORY)
    for name, seed, bursts in make_vectors.CASES:
        made = make_vectors.make_case(seed, bursts, reliability=trellis.PER_BIT)
        text = case_text([(burst, result.words) for burst, _, result in made])
        committed = os.path.join(folder, name + ".hex")
        with open(committed) as handle:
            assert handle.read() == text, committed
        released = read_case(os.path.join(make_vectors.CASES_DIRECTORY, name + ".hex"))
        for (burst, words), (original, _, result) in zip(released, made):
            assert dataclasses.replace(original, reliability=trellis.PER_STATE) == burst, name
            assert len(words) == len(result.words) and words[0] == result.words[0], name
            if burst.soft_signed:
                continue
            for word, other in zip(words[1:], result.words[1:]):
                assert (word ^ other) & 0xC0C0C0C0 == 0, name
    for name, seed, bursts in make_vectors.NOISY_CASES:
        made = make_vectors.make_case(seed, bursts, reliability=trellis.PER_BIT,
                                      channel=make_vectors.RELIABILITY_CHANNEL)
        with open(os.path.join(folder, name + ".hex")) as handle:
            assert handle.read() == case_text([(burst, result.words) for burst, _, result in made])
        with open(os.path.join(folder, name + "_truth.hex")) as handle:
            truth = handle.read()
        assert truth == make_vectors.truth_text(made), name
        assert len(truth.split()) == 116 * len(bursts), name
        assert len({(burst.carrier, burst.slot) for burst, _, _ in made}) == len(bursts), name
        assert {burst.mod for burst, _, _ in made} == {bursts[0][2]}, name


def test_schedule():
    nominal = timing.schedule([MOD32] * 6, [k * 11540 for k in range(6)])
    assert all(not record.late for record in nominal)
    assert all(record.last - record.first == 220 for record in nominal)
    bunched = timing.schedule([MOD16, MOD32, MOD16, MOD16, MOD32, MOD16])
    assert all(not record.late for record in bunched)
    assert timing.spacing(timing.schedule([MOD32] * 8)) < 11540


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
