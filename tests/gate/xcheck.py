#!/usr/bin/python3
"""Four-state reset check of the gate-level netlist: no control output may be unknown."""

import argparse
import re
from pathlib import Path

from gate_sim import compile_bench, fail, main, need_file, run_bench, simulator, write_instance

CONTROLS = ["smp_ready", "res_valid", "res_last", "hreadyout", "hresp"]


def check(arguments):
    need_file(arguments.netlist, "netlist")
    for model in arguments.model:
        need_file(model, "model")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    write_instance(arguments.netlist, work / "jdet_instance.vh")

    sources = [Path(__file__).with_name("xcheck_tb.sv"), arguments.netlist, *arguments.model]
    binary = compile_bench("xcheck_tb", sources, work, arguments.log)
    output = run_bench(binary, [], arguments.log, arguments.timeout, "xcheck: samples")

    lines = [f"netlist {arguments.netlist}"]
    lines.append(f"simulator {simulator()}")
    lines += [line for line in output.splitlines() if line.startswith("xcheck: ")]
    lines.append("")
    passed = True
    for name in CONTROLS:
        match = re.search(rf"^control {name} +unknown (\d+)(.*)$", output, re.MULTILINE)
        if not match:
            fail(f"no result for {name} in {arguments.log}")
        count = int(match.group(1))
        passed = passed and count == 0
        lines.append(f"{name:10} unknown samples {count:5}{match.group(2)}  {'pass' if count == 0 else 'FAIL'}")
    lines.append("")
    lines.append("data outputs at the end, for information (unknown while their valid is low is allowed):")
    lines += [f"  {line[5:]}" for line in output.splitlines() if line.startswith("data ")]
    return lines, passed


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    main(lambda: check(arguments), arguments.report)
