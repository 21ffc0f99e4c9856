# Writes the test vectors tests/cases/*.hex from seeded random bursts through the model

import argparse
import dataclasses
import os
import sys
from dataclasses import dataclass

from channel import Source, make_burst
from jdet import RESET_BM_SHIFT, RESET_IN_SHIFT, RESET_SO_SHIFT, SIGNED, UNSIGNED, detect
from symbols import LEFT_DATA, MOD32, RIGHT_DATA, label
from trellis import PER_BIT, PER_STATE
from vectors import case_text

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
RELIABILITY_DIRECTORY = "reliability"

SNR_DB = 30.0
CI_LOW_DB = 6.0
CI_HIGH_DB = 10.0
LEVEL = 600.0

# name, seed, bursts as (carrier, slot, mod, scaling step), with the soft format as an optional
# fifth entry (unsigned if left out)
# A scaling step of 1 repeats the previous burst's samples and header with every scaling one
# higher, so the testbench can tell which configuration a frame was made with.
M16 = 0
M32 = MOD32
S = SIGNED
U = UNSIGNED
CASES = (
    ("c16", 16, [(0, 1, M16, 0), (1, 4, M16, 0), (2, 6, M16, 0)]),
    ("c32", 32, [(0, 2, M32, 0), (1, 5, M32, 0), (2, 7, M32, 0)]),
    ("mixed", 6, [(0, 0, M16, 0), (1, 0, M32, 0), (2, 0, M16, 0),
                  (3, 0, M16, 0), (0, 1, M32, 0), (1, 1, M16, 0)]),
    ("config", 2, [(3, 3, M32, 0), (3, 3, M32, 1)]),
    ("workload", 8, [(0, 0, M32, 0), (1, 1, M32, 0), (2, 2, M32, 0), (3, 3, M32, 0),
                     (0, 4, M32, 0), (1, 5, M32, 0), (2, 6, M32, 0), (3, 7, M32, 0)]),
    ("signed", 60, [(0, 3, M16, 0, S), (1, 6, M16, 0, U), (2, 1, M32, 0, S), (3, 4, M32, 0, U)]),
)


@dataclass(frozen=True)
class Channel:
    amplitudes: tuple
    ci_db: float
    snr_db: float
    level: float


# Reliability channel: steeply falling wanted taps, a GMSK interferer at 6 dB C/I and an SNR low
# enough that symbol errors are common
RELIABILITY_CHANNEL = Channel((1.0, 0.27, 0.15, 0.072, 0.036), 6.0, 16.0, 500.0)

# bench cases on the reliability channel, with their true labels
NOISY_CASES = (
    ("noisy16", 116, [(0, 0, M16, 0), (1, 3, M16, 0), (2, 5, M16, 0),
                      (3, 7, M16, 0), (0, 2, M16, 0), (2, 6, M16, 0)]),
    ("noisy32", 132, [(1, 1, M32, 0), (3, 4, M32, 0), (0, 6, M32, 0),
                      (2, 0, M32, 0), (1, 7, M32, 0), (3, 2, M32, 0)]),
)


def make_case(seed, bursts, snr_db=SNR_DB, reliability=PER_STATE, channel=None):
    """Bursts of one case with their model results and true data, on the vectors' own channel
    unless a named channel is given."""
    source = Source(seed)
    made = []
    for carrier, slot, mod, step, *rest in bursts:
        soft_signed = rest[0] if rest else UNSIGNED
        if step and made:
            burst, truth, _ = made[-1]
            burst = dataclasses.replace(burst, in_shift=burst.in_shift + step, bm_shift=burst.bm_shift + step,
                                        so_shift=burst.so_shift + step, soft_signed=soft_signed)
            made.append((burst, truth, detect(burst)))
            continue
        tsc = source.choice(range(8))
        itsc = source.choice([code for code in range(8) if code != tsc])
        if channel:
            burst, truth = make_burst(source, carrier, slot, mod, tsc, itsc, channel.snr_db,
                                      channel.ci_db, channel.level,
                                      wanted_amplitudes=channel.amplitudes)
        else:
            ci_db = source.uniform(CI_LOW_DB, CI_HIGH_DB)
            burst, truth = make_burst(source, carrier, slot, mod, tsc, itsc, snr_db, ci_db, LEVEL,
                                      RESET_IN_SHIFT + step, RESET_BM_SHIFT + step,
                                      RESET_SO_SHIFT + step)
        burst = dataclasses.replace(burst, soft_signed=soft_signed, reliability=reliability)
        made.append((burst, truth, detect(burst)))
    return made


def truth_text(made):
    """True label of every data symbol in frame order, one two-digit hex number a line."""
    lines = []
    for burst, truth, _ in made:
        for n in list(LEFT_DATA) + list(RIGHT_DATA):
            lines.append("%02x\n" % label(burst.mod, truth.data[n]))
    return "".join(lines)


def symbol_errors(truth, result, span):
    return sum(1 for n in span if result.decided[n][0] != truth.data[n])


def error_rates(count, snr_db, seed=1000):
    """Symbol error rate of each half over count random bursts per modulation, nothing written."""
    for mod in (M16, M32):
        made = make_case(seed + mod, [(0, 0, mod, 0)] * count, snr_db)
        figures = []
        for span in (LEFT_DATA, RIGHT_DATA):
            errors = [symbol_errors(truth, result, span) for _, truth, result in made]
            figures.append((sum(errors) / (count * len(span)), sum(1 for value in errors if value > 5)))
        print("%sQAM bursts %d SNR %.1f dB  SER left %.4f right %.4f  "
              "halves with over 5 errors left %d right %d" % (
                  "32" if mod == M32 else "16", count, snr_db, figures[0][0], figures[1][0],
                  figures[0][1], figures[1][1]))


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors")
    parser.add_argument("--out", default=CASES_DIRECTORY)
    parser.add_argument("--ser", type=int, default=0, metavar="BURSTS",
                        help="only print error rates over this many random bursts per modulation")
    parser.add_argument("--snr", type=float, default=SNR_DB, help="SNR in dB for --ser")
    arguments = parser.parse_args()

    if arguments.ser:
        error_rates(arguments.ser, arguments.snr)
        return 0

    # released rule at the top, the per-bit rule of release 1.2 below it
    reliability_out = os.path.join(arguments.out, RELIABILITY_DIRECTORY)
    os.makedirs(reliability_out, exist_ok=True)
    written = []
    for name, seed, bursts in CASES:
        written.append((arguments.out, name, make_case(seed, bursts)))
        written.append((reliability_out, name, make_case(seed, bursts, reliability=PER_BIT)))
    for name, seed, bursts in NOISY_CASES:
        made = make_case(seed, bursts, reliability=PER_BIT, channel=RELIABILITY_CHANNEL)
        with open(os.path.join(reliability_out, name + "_truth.hex"), "w", newline="\n") as handle:
            handle.write(truth_text(made))
        written.append((reliability_out, name, made))

    for folder, name, made in written:
        with open(os.path.join(folder, name + ".hex"), "w", newline="\n") as handle:
            handle.write(case_text([(burst, result.words) for burst, _, result in made]))

        # hard decisions against the true data
        left = sum(symbol_errors(truth, result, LEFT_DATA) for _, truth, result in made)
        right = sum(symbol_errors(truth, result, RIGHT_DATA) for _, truth, result in made)
        count = len(made) * len(LEFT_DATA)
        clipped = sum(1 for _, _, result in made for sample in result.samples
                      for value in sample if abs(value) >= 2047)
        print("%-21s bursts %d  SER left %.4f right %.4f all %.4f  clipped %d of %d" % (
            os.path.relpath(os.path.join(folder, name), arguments.out), len(made), left / count,
            right / count, (left + right) / (2 * count), clipped, 296 * len(made)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
