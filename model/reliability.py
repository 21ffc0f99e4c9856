# Bits sent at reliability 63 that are wrong, on the reliability channel, for both rules

import argparse
import dataclasses
import sys
import time

from make_vectors import RELIABILITY_CHANNEL, make_case
from symbols import LEFT_DATA, MOD16, MOD32, RIGHT_DATA, label, label_bits
from trellis import PER_BIT, PER_STATE

BURSTS = 40
SNRS_DB = (16.0, 20.0, 24.0)
BOUND_SNR_DB = 16.0
BOUND_PERCENT = 1.0
SEED = 7000


def count_bits(made):
    """(bits, wrong bits, wrong bits at 63, bits at 63) of unsigned frames against the true data."""
    bits = wrong = wrong_strong = strong = 0
    for burst, truth, result in made:
        soft = [(word >> (8 * j)) & 0xFF for word in result.words[1:] for j in range(4)]
        width = label_bits(burst.mod)
        position = 0
        for n in list(LEFT_DATA) + list(RIGHT_DATA):
            value = label(burst.mod, truth.data[n])
            for k in reversed(range(width)):
                byte = soft[position]
                position += 1
                bad = byte >> 7 != (value >> k) & 1
                bits += 1
                wrong += bad
                strong += byte & 0x3F == 63
                wrong_strong += bad and byte & 0x3F == 63
    return bits, wrong, wrong_strong, strong


def main():
    parser = argparse.ArgumentParser(description="Share of the bits at reliability 63 that are wrong")
    parser.add_argument("--bound", type=float, default=BOUND_PERCENT, metavar="PERCENT",
                        help="largest share of the per-bit rule at %g dB SNR" % BOUND_SNR_DB)
    arguments = parser.parse_args()

    start = time.time()
    print("SNR dB  mod    rule       bits  wrong  at 63  wrong at 63  share %")
    failed = []
    for snr_db in SNRS_DB:
        channel = dataclasses.replace(RELIABILITY_CHANNEL, snr_db=snr_db)
        for mod in (MOD16, MOD32):
            seed = SEED + 100 * int(snr_db) + mod
            for rule in (PER_STATE, PER_BIT):
                made = make_case(seed, [(0, 0, mod, 0)] * BURSTS, reliability=rule, channel=channel)
                bits, wrong, wrong_strong, strong = count_bits(made)
                share = 100.0 * wrong_strong / strong if strong else float("nan")
                print("%6.0f  %s  %-9s  %5d  %5d  %5d  %11d  %7.2f" % (
                    snr_db, "32QAM" if mod == MOD32 else "16QAM", rule, bits, wrong, strong,
                    wrong_strong, share))

                # no bit at 63 gives no share, which fails rather than passes
                if rule == PER_BIT and snr_db == BOUND_SNR_DB and not share <= arguments.bound:
                    failed.append("%s %.2f%%" % ("32QAM" if mod == MOD32 else "16QAM", share))
    print("run time %.0f s" % (time.time() - start))

    if failed:
        print("FAIL per-bit share at %g dB above %g%%: %s" % (BOUND_SNR_DB, arguments.bound,
                                                          ", ".join(failed)))
        return 1
    print("PASS per-bit share at %g dB within %g%%" % (BOUND_SNR_DB, arguments.bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
