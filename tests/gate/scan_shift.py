#!/usr/bin/python3
"""Shift a random sequence through every scan chain of the gate-level netlist."""

import argparse
import random
import re
from collections import defaultdict
from pathlib import Path

from gate_sim import compile_bench, fail, main, need_file, run_bench, simulator, write_instance

CHAINS = 8
PERIOD_NS = 50
EXTRA_CYCLES = 100
SEED = 20


def read_chains(path):
    need_file(path, "chain list")
    chains = defaultdict(list)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                fail(f"{path}:{number}: not a line of 'chain flop'")
            chains[int(fields[0])].append(fields[1].replace("\\", ""))
    missing = [chain for chain in range(CHAINS) if not chains[chain]]
    if missing:
        fail(f"{path} has no flops in chain {', '.join(map(str, missing))}")
    return chains


def scan_flops(netlist):
    flops = set()
    instance = re.compile(r"\s*sky130_fd_sc_hd__s(df|edf)\w+\s+(\\\S+|\w+)")
    with open(netlist) as text:
        for line in text:
            if match := instance.match(line):
                flops.add(match.group(2).lstrip("\\"))
    return flops


def compare(stimulus, response, length):
    """Bits compared, mismatches, unknown bits, first bad cycle, delay at which the input
    does appear (-1 if nowhere)."""
    compared = mismatches = unknown = 0
    first = None
    for cycle in range(length, len(response)):
        compared += 1
        bit = response[cycle]
        if bit not in "01":
            unknown += 1
        elif bit == stimulus[cycle - length]:
            continue
        mismatches += 1
        first = cycle if first is None else first
    delay = response.find(stimulus[:64])
    return compared, mismatches, unknown, first, delay


def check(arguments):
    need_file(arguments.netlist, "netlist")
    for model in arguments.model:
        need_file(model, "model")
    chains = read_chains(arguments.chains)
    lines = [f"netlist {arguments.netlist}", f"chain list {arguments.chains}"]
    lines.append(f"simulator {simulator()}")

    flops = scan_flops(arguments.netlist)
    listed = [flop for chain in chains.values() for flop in chain]
    unknown_names = [flop for flop in listed if flop not in flops]
    if unknown_names:
        fail(f"{len(unknown_names)} listed flops are not scan flops of the netlist, first {unknown_names[0]}")
    if len(set(listed)) != len(listed):
        fail("a flop is listed twice")
    lines.append(f"scan flops: {len(flops)} in the netlist, {len(listed)} in chains")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    write_instance(arguments.netlist, work / "jdet_instance.vh")
    cycles = 2 * max(len(chain) for chain in chains.values()) + EXTRA_CYCLES
    draw = random.Random(SEED)
    stimulus = ["".join(draw.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    stimulus_file = work / "scan_stimulus.txt"
    response_file = work / "scan_response.txt"
    stimulus_file.write_text("".join(
        "".join(stimulus[chain][cycle] for chain in reversed(range(CHAINS))) + "\n" for cycle in range(cycles)))
    response_file.unlink(missing_ok=True)

    sources = [Path(__file__).with_name("scan_shift_tb.sv"), arguments.netlist, *arguments.model]
    binary = compile_bench("scan_shift_tb", sources, work, arguments.log)
    run_bench(binary, [f"+cycles={cycles}", f"+stimulus={stimulus_file}", f"+response={response_file}"],
              arguments.log, arguments.timeout, "scan_shift_tb: ")

    rows = response_file.read_text().split()
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        fail(f"{response_file} holds {len(rows)} rows, not {cycles} of {CHAINS} bits")
    lines.append(f"shift: {cycles} cycles at {PERIOD_NS} ns, scan_en and test_mode high, resets inactive")
    lines.append("")
    lines.append("chain  length  compared  mismatched  unknown  result")
    passed = True
    for chain in range(CHAINS):
        length = len(chains[chain])
        response = "".join(row[CHAINS - 1 - chain] for row in rows)
        compared, mismatches, unknown, first, delay = compare(stimulus[chain], response, length)
        if mismatches == 0:
            result = "pass"
        else:
            passed = False
            found = f"input seen at delay {delay}" if delay >= 0 else "input not seen"
            result = f"FAIL from cycle {first}, {found}"
        lines.append(f"{chain:5}  {length:6}  {compared:8}  {mismatches:10}  {unknown:7}  {result}")
    return lines, passed


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    main(lambda: check(arguments), arguments.report)
