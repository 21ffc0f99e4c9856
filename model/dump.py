# Writes the intermediate values of one burst of a vector file as text under build/model

import argparse
import dataclasses
import os
import sys

import trellis
from jdet import detect
from soft_output import trace, trace_bits, trace_states
from symbols import label, valid_indices
from vectors import read_case

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HALF_NAMES = {trellis.LEFT: "left", trellis.RIGHT: "right"}


def dump_lines(name, index, burst, result, expected):
    lines = []
    lines.append("burst %s %d" % (name, index))
    lines.append("config carrier %d slot %d mod %d tsc %d itsc %d in_shift %d bm_shift %d so_shift %d" % (
        burst.carrier, burst.slot, burst.mod, burst.tsc, burst.itsc, burst.in_shift,
        burst.bm_shift, burst.so_shift))

    # scaled samples
    for n, ((i, q), (re, im)) in enumerate(zip(burst.raw, result.samples)):
        lines.append("sample %d %d %d %d %d" % (n, i, q, re, im))

    # estimate and tables
    for k, (re, im) in enumerate(result.taps):
        lines.append("tap %d %d %d" % (k, re, im))
    lines.append("singular %d" % int(result.singular))
    for k, table in enumerate(result.wanted_tables):
        for u in valid_indices(burst.mod):
            lines.append("wanted %d %d %d %d" % (k, u, table[u][0], table[u][1]))
    for k, table in enumerate(result.interferer_tables):
        for m, (re, im) in enumerate(table):
            lines.append("interferer %d %d %d %d" % (k, m, re, im))

    # trellis steps in the order the lanes run them
    halves = {trellis.LEFT: result.left, trellis.RIGHT: result.right}
    for t in range(trellis.STEPS):
        for half in (trellis.LEFT, trellis.RIGHT):
            step = halves[half][t]
            tag = "%s %d" % (HALF_NAMES[half], t)
            lines.append("step %s n %d x %d %d" % (tag, step.n, step.sample[0], step.sample[1]))
            lines.append("metric_in %s %s" % (tag, " ".join(str(v) for v in step.metrics_in)))
            for p, (re, im) in enumerate(step.base):
                lines.append("base %s %d %d %d" % (tag, p, re, im))
            for sigma in range(trellis.STATES):
                lines.append("decision %s %d pred %d u %d best %d rival %d member %d md %d rel %d" % (
                    tag, sigma, step.pred[sigma], step.symbol[sigma], step.best[sigma],
                    step.rival[sigma], step.rival_member[sigma], step.md[sigma], step.rel[sigma]))
            lines.append("metric_out %s %s" % (tag, " ".join(str(v) for v in step.metrics_out)))
            if burst.reliability == trellis.PER_BIT:
                for k, (pair, bit, md, rel) in enumerate(zip(step.bit_metric, step.best_bit,
                                                             step.bit_md, step.bit_rel)):
                    lines.append("bit %s %d g0 %d g1 %d w %d md %d r %d" % (
                        tag, k, pair[0], pair[1], bit, md, rel))
                lines.append("words %s address %02x sv %016x md %016x" % (
                    tag, (half << 6) | t, step.bit_survivor_word(), step.bit_md_word()))
            else:
                lines.append("words %s address %02x sv %016x md %016x" % (
                    tag, (half << 6) | t, step.survivor_word(), step.md_word()))

    # traceback
    for half in (trellis.LEFT, trellis.RIGHT):
        steps = halves[half]
        states = trace_states(steps, result.final_states[half])
        if burst.reliability == trellis.PER_BIT:
            for t, (u, best_label, bit_rel) in enumerate(trace_bits(steps, result.final_states[half])):
                lines.append("trace %s %d n %d state %d u %d label %d best %d r %s" % (
                    HALF_NAMES[half], t, steps[t].n, states[t], u, label(burst.mod, u), best_label,
                    " ".join(str(value) for value in bit_rel)))
            continue
        for t, (u, rival, rel) in enumerate(trace(steps, result.final_states[half])):
            lines.append("trace %s %d n %d state %d u %d label %d rival %d label %d rel %d" % (
                HALF_NAMES[half], t, steps[t].n, states[t], u, label(burst.mod, u), rival,
                label(burst.mod, rival), rel))

    # frame
    for i, word in enumerate(result.words):
        lines.append("frame %d %08x" % (i, word))
    lines.append("match %d" % int(result.words == expected))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Dump one burst of a vector file")
    parser.add_argument("case", help="vector file, for example tests/cases/c32.hex")
    parser.add_argument("--burst", type=int, default=0)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "build", "model"))
    parser.add_argument("--reliability", choices=(trellis.PER_STATE, trellis.PER_BIT),
                        help="rule of the frames (the default is per-bit for files in a folder "
                             "named reliability and per-state elsewhere)")
    arguments = parser.parse_args()

    # The header line does not name the rule, so it follows the file's folder.
    rule = arguments.reliability
    if not rule:
        folder = os.path.basename(os.path.dirname(os.path.abspath(arguments.case)))
        rule = trellis.PER_BIT if folder == "reliability" else trellis.PER_STATE
    burst, expected = read_case(arguments.case)[arguments.burst]
    burst = dataclasses.replace(burst, reliability=rule)
    result = detect(burst)
    name = os.path.splitext(os.path.basename(arguments.case))[0]
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, "%s_burst%d.txt" % (name, arguments.burst))
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(dump_lines(name, arguments.burst, burst, result, expected)) + "\n")
    print(path)
    if result.words != expected:
        print("model frame differs from the vector file", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
