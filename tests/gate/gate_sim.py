# Icarus compile and run of a testbench around the gate-level netlist

import re
import subprocess
import sys
from pathlib import Path

DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
PORT = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} does not exist")


def write_instance(netlist, path):
    """Write the jdet instance for the testbench, whether the netlist has buses or escaped bits."""
    connections = []
    in_top = False
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                in_top = line.split()[1].rstrip("(") == "jdet"
            elif line.startswith("endmodule"):
                if in_top:
                    break
            elif in_top and (match := PORT.match(line)):
                name = match.group(3)
                if name.startswith("\\"):
                    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
                    if not bit:
                        fail(f"port {name} of {netlist} is neither a bit nor a bus")
                    connections.append(f"  .{name} ({bit.group(1)}[{bit.group(2)}])")
                else:
                    connections.append(f"  .{name}({name})")
    if not connections:
        fail(f"no module jdet with ports in {netlist}")
    Path(path).write_text("jdet u_jdet (\n" + ",\n".join(connections) + "\n);\n")
    return len(connections)


def simulator():
    try:
        result = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    return result.stdout.splitlines()[0] if result.stdout else "iverilog without a version"


def compile_bench(top, sources, work, log):
    """iverilog with the kit's functional models. Any warning fails, since a width or port
    mismatch against the netlist shows up only as a warning."""
    binary = Path(work) / f"{top}.vvp"
    command = ["iverilog", "-g2012", *DEFINES, "-I", str(work), "-s", top, "-o", str(binary), *map(str, sources)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog failed with exit code {result.returncode}, see {log}")
    if re.search(r"warning|error", result.stdout + result.stderr, re.IGNORECASE):
        fail(f"iverilog gave warnings, see {log}")
    return binary


def run_bench(binary, arguments, log, timeout, done):
    """vvp with a time-out. The run must print its own completion line."""
    command = ["vvp", "-n", str(binary), *arguments]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {timeout} s")
    except OSError as error:
        fail(f"vvp did not run: {error}")
    output = result.stdout + result.stderr
    with open(log, "a") as text:
        text.write(" ".join(command) + "\n" + output)
    if result.returncode != 0:
        fail(f"vvp failed with exit code {result.returncode}, see {log}")
    if re.search(r"^(ERROR|FATAL|Error)", output, re.MULTILINE) or done not in output:
        fail(f"simulation did not finish cleanly, see {log}")
    return output


def main(check, report_path):
    """Run check() -> (lines, passed), and write the report with a last verdict line."""
    name = Path(report_path).stem
    try:
        lines, passed = check()
    except CheckError as error:
        lines, passed = [f"error: {error}"], False
    lines.append(f"{name}: {'PASS' if passed else 'FAIL'}")
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)
