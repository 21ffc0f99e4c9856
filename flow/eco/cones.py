#!/usr/bin/env python3
"""Functional patch of a routed netlist from a new synthesis.

Compares the new synthesized netlist with the routed one register by register, and writes the
fan-in cones of every changed or new register as a Tcl list that flow/eco/cone_copy.tcl applies
to the routed database. Both netlists come as Yosys JSON.

Every net gets a signature: its value under a few thousand random assignments of the registers'
outputs, the input ports and the SRAM outputs, which are matched between the netlists by name.
A register whose next-state signature differs has changed. Its new cone is copied from the new
netlist, and the copy stops at any net whose signature a routed net already has, so logic that
the routed netlist holds is reused. A signature is only a strong hint, so the equivalence check
of sign-off has the last word on the result.
"""

import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Flops, scan flops and clock gates by kind
FLOP = re.compile(r"__s?df[a-z]*_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
SCAN_TWIN = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp", "dfxbp": "sdfxbp",
             "dfrbp": "sdfrbp", "dfbbp": "sdfbbp"}
CLOCK_PINS = {"CLK", "CLK_N"}
SCAN_PINS = {"SCD", "SCE"}


# Liberty functions
def read_functions(path):
    """{cell: {output pin: function text}} from a Liberty file."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def parse_function(text):
    """Liberty expression as a nested tuple: ('var', name), ('const', v), (op, a, b), ('not', a)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^()*+']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and (peek() in ("!", "(") or
                                                                 re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Inputs that a cell's function treats alike, which repair may swap: A1 and A2 of an
# and-or gate, or the inputs of a plain and, or, nand, nor, xor or xnor
SYMMETRIC = re.compile(r"__(and|or|nand|nor|xor|xnor)\d$")


def unit_path(name):
    """Instance path of the unit that a flat cell name lies in, such as g_lane[6].u_lane."""
    match = re.match(r"(?:[ug]_[\w\[\]]*\.)+", name.lstrip("\\"))
    return match.group(0) if match else ""


def pin_group(base, pin):
    match = re.match(r"^([A-Z])\d$", pin)
    if match:
        return match.group(1) + "*"
    if SYMMETRIC.search(base) and re.match(r"^[A-Z]$", pin):
        return "*"
    return pin


class Netlist:
    def __init__(self, path, functions, label):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design["modules"].items()
                if module.get("attributes", {}).get("top") or name == "jdet"]
        if len(tops) != 1:
            raise SystemExit(f"{path}: expected one top module, found {tops}")
        module = design["modules"][tops[0]]
        self.label = label
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((net.get("hide_name", 0), name, index))
        self.functions = functions
        self.driver = {}
        for port, data in self.ports.items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    self.driver[bit] = ("port", port, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = ("cell", name, pin, index)
        self.trees = {}
        self.signature = {}
        self.shapes = {}

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if FLOP.search(cell_type):
            return "flop"
        if GATE.search(cell_type):
            return "gate"
        if cell_type.startswith("sky130_sram"):
            return "macro"
        return "logic"

    def tree(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.trees:
            text = self.functions.get(cell_type, {}).get(pin)
            if text is None:
                raise SystemExit(f"{self.label}: no Liberty function for {cell_type}/{pin}")
            self.trees[key] = parse_function(text)
        return self.trees[key]

    def leaf(self, bit):
        """Name of the leaf that drives bit, or None for logic."""
        if bit in ("0", "x", "z"):
            return ("const", 0)
        if bit == "1":
            return ("const", 1)
        driver = self.driver.get(bit)
        if driver is None:
            return ("undriven", self.label, bit)
        if driver[0] == "port":
            return ("port", driver[1], driver[2])
        _, name, pin, index = driver
        kind = self.kind(name)
        if kind == "flop":
            return ("flop", name, pin)
        if kind == "gate":
            return ("gate", self.label, name)
        if kind == "macro":
            return ("macro", name, pin, index)
        return None

    def value(self, bit, leaves):
        """Signature of a net bit, by iterative depth-first evaluation."""
        if bit in self.signature:
            return self.signature[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.signature[current] = MASK if leaf[1] else 0
                else:
                    self.signature[current] = leaves.value(leaf)
                stack.pop()
                continue
            _, name, pin, _ = self.driver[current]
            cell = self.cells[name]
            inputs = {input_pin: bits[0] for input_pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(input_pin) == "input"}
            waiting = [b for b in inputs.values() if b not in self.signature and b not in ("0", "1", "x", "z")]
            if waiting:
                stack.extend(waiting)
                continue
            values = {input_pin: (self.signature[b] if b not in ("0", "1", "x", "z") else
                                  (MASK if b == "1" else 0)) for input_pin, b in inputs.items()}
            self.signature[current] = evaluate(self.tree(cell["type"], pin), values)
            stack.pop()
        return self.signature[bit]

    BUFFERS = re.compile(r"__(buf|clkbuf|dlygate4sd[123]|dlymetal6s[246]s|clkdlybuf4s(15|18|25|50))_\d+$")

    def shape(self, bit, shapes):
        """Identifier of the structure behind a net bit, blind to buffers and drive strengths."""
        if bit in self.shapes:
            return self.shapes[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            if current in ("0", "1", "x", "z"):
                key = ("const", current)
            else:
                leaf = self.leaf(current)
                key = ("leaf",) + leaf if leaf is not None else None
            if key is None:
                _, name, pin, _ = self.driver[current]
                cell = self.cells[name]
                inputs = {input_pin: bits[0] for input_pin, bits in cell["connections"].items()
                          if cell["port_directions"].get(input_pin) == "input"}
                if self.BUFFERS.search(cell["type"]) and len(inputs) == 1:
                    source = next(iter(inputs.values()))
                    if source not in self.shapes:
                        stack.append(source)
                        continue
                    self.shapes[current] = self.shapes[source]
                    stack.pop()
                    continue
                waiting = [b for b in inputs.values() if b not in self.shapes]
                if waiting:
                    stack.extend(waiting)
                    continue
                base = re.sub(r"_\d+$", "", cell["type"])
                key = (base, pin, tuple(sorted((pin_group(base, input_pin), self.shapes[b])
                                               for input_pin, b in inputs.items())))
            self.shapes[current] = shapes.setdefault(key, len(shapes))
            stack.pop()
        return self.shapes[bit]

    def clock_root(self, bit, leaves):
        """Clock port and the enable signatures of the gates behind a clock pin, through buffers."""
        seen = 0
        while True:
            driver = self.driver.get(bit)
            if driver is None:
                raise SystemExit(f"{self.label}: undriven clock net bit {bit}")
            if driver[0] == "port":
                return (driver[1], ())
            _, name, pin, _ = driver
            cell = self.cells[name]
            if self.kind(name) == "gate":
                root, enables = self.clock_root(cell["connections"]["CLK"][0], leaves)
                return (root, enables + (self.value(cell["connections"]["GATE"][0], leaves),))
            inputs = [bits[0] for input_pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(input_pin) == "input"]
            if len(inputs) != 1:
                raise SystemExit(f"{self.label}: clock net through {cell['type']} {name}")
            bit = inputs[0]
            seen += 1
            if seen > 200:
                raise SystemExit(f"{self.label}: clock trace does not end at {name}")


class Leaves:
    """One random value per leaf name, shared by both netlists.

    A quarter of the patterns sets each leaf with probability one half, and the others with 1/8,
    1/32 and 31/32, so that wide compares and decodes also see their rare cases: in the run
    eco-2 a read of SCALE in the data phase of a write to SCALE (an address compare behind a
    write to the same register) never came up under uniform patterns, and a routed net that
    differed only there was reused.
    """

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}

    def bits(self, count, width):
        value = -1
        for _ in range(count):
            value &= self.random.getrandbits(width)
        return value

    def value(self, leaf):
        if leaf[0] == "undriven":
            raise SystemExit(f"{leaf[1]}: net bit {leaf[2]} has no driver")
        if leaf not in self.values:
            width = PATTERNS // 4
            parts = [self.random.getrandbits(width), self.bits(3, width), self.bits(5, width),
                     ((1 << width) - 1) ^ self.bits(5, width)]
            value = 0
            for part in parts:
                value = (value << width) | part
            self.values[leaf] = value
        return self.values[leaf]


# Proof of reuse
# A routed net is reused for a net of the new synthesis only after Yosys has proved the two
# cones equal, with the leaves as free inputs. Signatures alone once reused a net that differed
# only when a register was read in the cycle in which it was written.
def leaf_port(leaf):
    return "leaf_" + re.sub(r"[^A-Za-z0-9_]", "_", "_".join(str(part) for part in leaf))


# Structures found in both netlists. Such a net is the same function on both sides, so a proof
# takes it as a shared free input, which keeps the miters small; a difference that this hides
# only makes a register count as changed.
COMMON = set()


def cone_verilog(netlist, top, module, inputs):
    """Verilog of the logic between top and its leaves, as a module with the given inputs."""
    cells = {}
    leaves = {}
    stack = [top]
    while stack:
        bit = stack.pop()
        if bit in ("0", "1", "x", "z") or bit in leaves:
            continue
        leaf = netlist.leaf(bit)
        if leaf is not None:
            leaves[bit] = leaf_port(leaf)
            continue
        if bit != top and netlist.shapes.get(bit) in COMMON:
            leaves[bit] = f"shape_{netlist.shapes[bit]}"
            continue
        _, name, _, _ = netlist.driver[bit]
        if name in cells:
            continue
        cells[name] = netlist.cells[name]
        for pin, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(pin) == "input":
                stack.append(bits[0])

    def wire(bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        return leaves.get(bit, f"n{bit}")

    lines = [f"module {module} (" + ", ".join(f"input {port}" for port in inputs) + ", output y);"]
    inner = sorted({bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits
                    if isinstance(bit, int) and bit not in leaves})
    lines.extend(f"  wire n{bit};" for bit in inner)
    for index, cell in enumerate(cells.values()):
        pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in cell["connections"].items()
                         if cell["port_directions"].get(pin) in ("input", "output"))
        lines.append(f"  {cell['type']} c{index} ({pins});")
    lines.append(f"  assign y = {wire(top)};")
    lines.append("endmodule")
    return "\n".join(lines), set(leaves.values())


def cone_leaves(netlist, top):
    return cone_verilog(netlist, top, "probe", [])[1]


def prove_pairs(synth, routed, pairs, liberty, work, batch=100):
    """Indices of the (synth bit, routed bit) pairs that Yosys proves equal, in parallel runs."""
    jobs = []
    for first in range(0, len(pairs), batch):
        text = []
        script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work}/pairs{first}.v", "hierarchy"]
        for index in range(first, min(first + batch, len(pairs))):
            bit, candidate = pairs[index]
            inputs = sorted(cone_leaves(synth, bit) | cone_leaves(routed, candidate)) or ["leaf_none"]
            text.append(cone_verilog(synth, bit, f"gold{index}", inputs)[0])
            text.append(cone_verilog(routed, candidate, f"gate{index}", inputs)[0])
            script.append(f"miter -equiv -flatten -make_outputs gold{index} gate{index} miter{index}")
            script.append(f"log CANDIDATE {index}")
            script.append(f"sat -prove trigger 0 miter{index}")
        with open(f"{work}/pairs{first}.v", "w") as handle:
            handle.write("\n".join(text) + "\n")
        with open(f"{work}/pairs{first}.ys", "w") as handle:
            handle.write("\n".join(script) + "\n")
        jobs.append(f"{work}/pairs{first}.ys")

    def run(script):
        result = subprocess.run(["yosys", "-s", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"the proofs of {script} did not run:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        found = set()
        current = None
        for line in result.stdout.splitlines():
            match = re.match(r"CANDIDATE (\d+)", line.strip())
            if match:
                current = int(match.group(1))
            elif "SAT proof finished - no model found: SUCCESS!" in line and current is not None:
                found.add(current)
                current = None
        return found

    proven = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=int(os.environ.get("THREADS", "8"))) as pool:
        for found in pool.map(run, jobs):
            proven |= found
    return proven


def prove_equal(synth, routed, bit, candidates, liberty, work):
    """Those of candidates (routed bits) that Yosys proves equal to synth bit."""
    inputs = set(cone_leaves(synth, bit))
    for candidate in candidates:
        inputs |= cone_leaves(routed, candidate)
    inputs = sorted(inputs) or ["leaf_none"]
    text = [cone_verilog(synth, bit, "gold", inputs)[0]]
    script = [f"read_liberty -ignore_miss_func {liberty}", f"read_verilog {work}/cones.v", "hierarchy"]
    for index, candidate in enumerate(candidates):
        text.append(cone_verilog(routed, candidate, f"gate{index}", inputs)[0])
        script.append(f"miter -equiv -flatten -make_outputs gold gate{index} miter{index}")
        script.append(f"log CANDIDATE {index}")
        script.append(f"sat -prove trigger 0 miter{index}")
    with open(f"{work}/cones.v", "w") as handle:
        handle.write("\n".join(text) + "\n")
    with open(f"{work}/cones.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", f"{work}/cones.ys"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"the proof of reuse for net bit {bit} did not run:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    proven = []
    current = None
    for line in result.stdout.splitlines():
        match = re.match(r"CANDIDATE (\d+)", line.strip())
        if match:
            current = int(match.group(1))
        elif "SAT proof finished - no model found: SUCCESS!" in line and current is not None:
            proven.append(candidates[current])
            current = None
        elif "SAT proof finished - model found: FAIL!" in line and current is not None:
            current = None
    return proven


def flop_inputs(netlist, name):
    cell = netlist.cells[name]
    return {pin: bits[0] for pin, bits in cell["connections"].items()
            if cell["port_directions"].get(pin) == "input" and pin not in CLOCK_PINS | SCAN_PINS}


def informative(signature):
    ones = bin(signature).count("1")
    return PATTERNS // 50 < ones < PATTERNS - PATTERNS // 50


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist as Yosys JSON")
    parser.add_argument("--synth", required=True, help="new synthesis as Yosys JSON")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rename", required=True, help="Yosys script that gives numbered registers the routed names")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    routed = Netlist(arguments.routed, functions, "routed")
    synth = Netlist(arguments.synth, functions, "synth")
    leaves = Leaves(1)

    # Registers that synthesis numbered instead of naming
    # Their numbers move when an earlier unit changes size, so they are paired within each unit
    # in the order of their numbers. A wrong pairing shows up as a changed register below.
    routed_flops = {name for name in routed.cells if routed.kind(name) == "flop"}
    synth_flops = {name for name in synth.cells if synth.kind(name) == "flop"}
    numbered = re.compile(r"^(.*)\._(\d+)_$")
    units = {}
    for side, names in (("routed", routed_flops - synth_flops), ("synth", synth_flops - routed_flops)):
        for name in names:
            match = numbered.match(name)
            if match:
                units.setdefault(match.group(1), {"routed": [], "synth": []})[side].append(
                    (int(match.group(2)), name))
    renamed = {}
    paired = 0
    for unit, sides in sorted(units.items()):
        if len(sides["routed"]) != len(sides["synth"]):
            raise SystemExit(f"{unit}: {len(sides['routed'])} numbered registers against {len(sides['synth'])}")
        for (_, old), (_, new) in zip(sorted(sides["routed"]), sorted(sides["synth"])):
            renamed[new] = old
            paired += 1
    pairs = {new: old for new, old in renamed.items()}
    if renamed:
        # Logic cells of the new synthesis are only keys here, so they get a suffix that keeps
        # them apart from the registers' routed numbers.
        for name in synth.cells:
            if name not in renamed and synth.kind(name) in ("logic", "gate"):
                renamed[name] = name + "#synth"
        synth.cells = {renamed.get(name, name): cell for name, cell in synth.cells.items()}
        for bit, driver in synth.driver.items():
            if driver[0] == "cell" and driver[1] in renamed:
                synth.driver[bit] = ("cell", renamed[driver[1]], driver[2], driver[3])
        synth_flops = {name for name in synth.cells if synth.kind(name) == "flop"}
    new_flops = sorted(synth_flops - routed_flops)
    removed_flops = sorted(routed_flops - synth_flops)
    if removed_flops:
        raise SystemExit(f"registers removed by the change are not handled: {removed_flops[:10]}")

    # Clocks of kept registers must not change
    for name in sorted(synth_flops & routed_flops):
        old = routed.clock_root(routed.cells[name]["connections"]["CLK"][0], leaves)
        new = synth.clock_root(synth.cells[name]["connections"]["CLK"][0], leaves)
        if old != new:
            raise SystemExit(f"the clock or clock enable of {name} changed")

    # Changed registers
    # An input whose structure is the same in both netlists, buffers and drive strengths aside,
    # is unchanged, and one whose signature differs has changed. Yosys decides the rest, since
    # random patterns can miss a difference behind a wide decode.
    work = tempfile.mkdtemp(prefix="cones_")
    shapes = {}
    changed = []
    decided = {"structure": 0, "signature": 0, "proof": 0}
    undecided = []
    for name in sorted(synth_flops & routed_flops):
        old_inputs = flop_inputs(routed, name)
        new_inputs = flop_inputs(synth, name)
        if set(old_inputs) != set(new_inputs):
            raise SystemExit(f"{name}: pins {sorted(old_inputs)} against {sorted(new_inputs)}")
        for pin, bit in sorted(new_inputs.items()):
            if synth.shape(bit, shapes) == routed.shape(old_inputs[pin], shapes):
                decided["structure"] += 1
            elif synth.value(bit, leaves) != routed.value(old_inputs[pin], leaves):
                decided["signature"] += 1
                changed.append((name, pin))
            else:
                decided["proof"] += 1
                undecided.append((name, pin, bit, old_inputs[pin]))
    # With shared structures cut the proofs are small, but a cut can hide what makes two cones
    # equal, so what fails that way is proved again on whole cones.
    proof_pairs = [(bit, old) for _, _, bit, old in undecided]
    COMMON.update(set(synth.shapes.values()) & set(routed.shapes.values()))
    proven = prove_pairs(synth, routed, proof_pairs, arguments.liberty, work)
    COMMON.clear()
    retry = [index for index in range(len(proof_pairs)) if index not in proven]
    proven |= {retry[index] for index in prove_pairs(synth, routed, [proof_pairs[index] for index in retry],
                                                      arguments.liberty, work, batch=20)}
    decided["whole"] = len(retry)
    for index, (name, pin, _, _) in enumerate(undecided):
        if index not in proven:
            changed.append((name, pin))
    changed.sort()

    # Macro inputs and output ports
    for name in sorted(name for name in synth.cells if synth.kind(name) == "macro"):
        for pin, bits in synth.cells[name]["connections"].items():
            if synth.cells[name]["port_directions"].get(pin) != "input" or pin.startswith("clk"):
                continue
            for index, bit in enumerate(bits):
                old_bit = routed.cells[name]["connections"][pin][index]
                if synth.value(bit, leaves) != routed.value(old_bit, leaves):
                    raise SystemExit(f"macro input {name}/{pin}[{index}] changed; not handled")
    for port, data in synth.ports.items():
        if data["direction"] == "output" and not port.startswith("scan_out"):
            for index, bit in enumerate(data["bits"]):
                if synth.value(bit, leaves) != routed.value(routed.ports[port]["bits"][index], leaves):
                    raise SystemExit(f"output port {port}[{index}] changed outside a register")

    # Routed nets by signature, for reuse
    # A routed net is reused only where a cell that keeps its name drives it. Every such net of a
    # signature is a candidate, and the cone copy takes the nearest: register outputs first, then
    # the input ports' buffers, other logic, and SRAM outputs last, whose pins allow little load.
    def reuse_rank(bit):
        driver = routed.driver[bit]
        if driver[0] == "port":
            return None
        _, name, pin, _ = driver
        kind = routed.kind(name)
        if kind == "gate":
            return None
        if kind == "flop":
            return 0
        if kind == "macro":
            return 3
        cell_type = routed.cells[name]["type"]
        inputs = [bits[0] for input_pin, bits in routed.cells[name]["connections"].items()
                  if routed.cells[name]["port_directions"].get(input_pin) == "input"]
        if re.search(r"__(buf|clkbuf)_", cell_type) and inputs and routed.driver.get(inputs[0], ("",))[0] == "port":
            return 1
        return 2

    available = {}
    for bit, driver in routed.driver.items():
        rank = reuse_rank(bit)
        if rank is None:
            continue
        signature = routed.value(bit, leaves)
        if rank != 2 or informative(signature):
            available.setdefault(signature, []).append((rank, str(bit), bit))
    for candidates in available.values():
        candidates.sort()

    # Units that each routed net reaches
    # Proofs stop at eight candidates, and a reset or enable has hundreds of buffers. Taken in
    # name order, the eight of u_ahb.config_copy[11]_reg's reset in the run eco-4 lay 1.1 mm
    # and more away, while the buffer of its bus's other bits was beside it. So the candidates
    # that reach a load in the unit of the pin's own cell come first within their rank.
    reach = {}
    for name, cell in routed.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    reach.setdefault(bit, set()).add(unit_path(name))

    # Cones of changed and new registers
    patch_cells = {}
    patch_nets = {}
    constants = set()
    reused = {}

    def reference(bit, consumer):
        """Tcl reference of the net that bit maps to, copying its cone where needed."""
        if bit in ("0", "1", "x", "z"):
            value = "1" if bit == "1" else "0"
            constants.add(value)
            return ["tie", value]
        leaf = synth.leaf(bit)
        if leaf is not None and leaf[0] == "flop" and leaf[1] in new_flops:
            return ["new", net_name(bit)]
        signature = synth.value(bit, leaves)
        if signature in (0, MASK) and leaf is None:
            value = "1" if signature == MASK else "0"
            constants.add(value)
            return ["tie", value]
        candidates = available.get(signature)
        if candidates is not None and (leaf is not None or informative(signature)):
            unit = unit_path(consumer)
            if unit:
                candidates = sorted(candidates, key=lambda entry: (entry[0], unit not in reach.get(entry[2], ())))
            candidates = proven(bit, candidates)
        if candidates:
            reference = ["pins"]
            for _, _, candidate in candidates:
                _, name, pin, index = routed.driver[candidate]
                if len(routed.cells[name]["connections"][pin]) > 1:
                    pin = f"{pin}[{index}]"
                reference.append(f"{name} {pin}")
            reused[bit] = len(candidates)
            return reference
        if leaf is not None:
            raise SystemExit(f"no routed net for the leaf {leaf}")
        copy_driver(bit)
        return ["new", net_name(bit)]

    # Candidates in rank order, a batch at a time, until eight are proved or none is left
    proofs = {"runs": 0, "proved": 0, "refused": 0}

    def proven(bit, candidates):
        kept = []
        for first in range(0, len(candidates), 16):
            batch = candidates[first:first + 16]
            good = set(prove_equal(synth, routed, bit, [entry[2] for entry in batch], arguments.liberty, work))
            proofs["runs"] += 1
            proofs["proved"] += len(good)
            proofs["refused"] += len(batch) - len(good)
            kept.extend(entry for entry in batch if entry[2] in good)
            if len(kept) >= 8:
                break
        return kept

    def net_name(bit):
        if bit not in patch_nets:
            patch_nets[bit] = f"{arguments.prefix}_net_{len(patch_nets) + 1}"
        return patch_nets[bit]

    def unit_of(name):
        parts = name.split(".")
        return ".".join(parts[:-1]) + "." if len(parts) > 1 else ""

    def copy_driver(bit):
        _, name, pin, _ = synth.driver[bit]
        if name in patch_cells:
            return
        cell = synth.cells[name]
        entry = {"name": f"{unit_of(name)}{arguments.prefix}_{len(patch_cells) + 1}", "type": cell["type"],
                 "pins": {}}
        patch_cells[name] = entry
        for cell_pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(cell_pin)
            if direction == "output":
                if bits[0] in synth.driver:
                    entry["pins"][cell_pin] = ["new", net_name(bits[0])]
            elif direction == "input":
                entry["pins"][cell_pin] = reference(bits[0], name)

    sys.setrecursionlimit(100000)
    rewires = []
    for name, pin in changed:
        bit = flop_inputs(synth, name)[pin]
        rewires.append((name, pin, reference(bit, name)))

    registers = []
    for name in new_flops:
        cell = synth.cells[name]
        kind = re.search(r"__([a-z]+)_(\d+)$", cell["type"])
        if kind is None or kind.group(1) not in SCAN_TWIN:
            raise SystemExit(f"no scan twin for {cell['type']} of {name}")
        master = f"sky130_fd_sc_hd__{SCAN_TWIN[kind.group(1)]}_{kind.group(2)}"
        clock = synth.clock_root(cell["connections"]["CLK"][0], leaves)
        peers = sorted(other for other in synth_flops & routed_flops
                       if synth.clock_root(synth.cells[other]["connections"]["CLK"][0], leaves) == clock)
        if not peers:
            raise SystemExit(f"no routed register shares the clock of {name}")
        pins = {}
        for cell_pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(cell_pin)
            if cell_pin in CLOCK_PINS:
                continue
            if direction == "output":
                pins[cell_pin] = ["new", net_name(bits[0])]
            elif direction == "input":
                pins[cell_pin] = reference(bits[0], name)
        registers.append((name, master, clock[0], peers, pins))

    # Tcl data
    def tcl_word(text):
        return "{" + text + "}"

    def tcl_reference(ref):
        return "{" + " ".join(tcl_word(part) for part in ref) + "}"

    def tcl_pins(pins):
        return " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(pins.items()))

    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by flow/eco/cones.py\n")
        handle.write("set eco_constants {" + " ".join(sorted(constants)) + "}\n")
        handle.write("set eco_cells {\n")
        for entry in patch_cells.values():
            handle.write(f"  {{{tcl_word(entry['name'])} {entry['type']} {{{tcl_pins(entry['pins'])}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for name, master, clock, peers, pins in registers:
            handle.write(f"  {{{tcl_word(name)} {master} {clock} {{{' '.join(tcl_word(p) for p in peers)}}} "
                         f"{{{tcl_pins(pins)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewires {\n")
        for name, pin, ref in rewires:
            handle.write(f"  {{{tcl_word(name)} {pin} {tcl_reference(ref)}}}\n")
        handle.write("}\n")

    # Numbered registers of the new synthesis take the routed names
    # Sign-off compares registers by name, so the synthesis netlist that it reads gets the routed
    # numbers. A cell of the synthesis that already has one of those names is renamed first.
    original = set(json.load(open(arguments.synth))["modules"]["jdet"]["cells"]) if pairs else set()
    with open(arguments.rename, "w") as handle:
        handle.write("# Written by flow/eco/cones.py\ncd jdet\n")
        for new, old in sorted(pairs.items()):
            handle.write(f"rename {new} {new}_eco_pairing\n")
        for new, old in sorted(pairs.items()):
            if old in original and old not in pairs:
                handle.write(f"rename {old} {old}eco\n")
        for new, old in sorted(pairs.items()):
            handle.write(f"rename {new}_eco_pairing {old}\n")
        handle.write("cd ..\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"routed netlist: {len(routed.cells)} cells, {len(routed_flops)} registers\n")
        handle.write(f"new synthesis: {len(synth.cells)} cells, {len(synth_flops)} registers\n")
        handle.write(f"random patterns per net: {PATTERNS}\n")
        handle.write(f"numbered registers paired by unit: {paired}\n")
        handle.write(f"register inputs decided by structure: {decided['structure']}, by signature: "
                     f"{decided['signature']}, by proof: {decided['proof']} ({decided['whole']} on whole cones)\n")
        handle.write(f"changed register inputs: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new registers: {len(new_flops)}\n")
        for name, master, clock, peers, pins in registers:
            handle.write(f"  {name} {master} on {clock}, {len(peers)} registers share its clock\n")
        handle.write(f"copied cells: {len(patch_cells)}\n")
        kinds = {}
        for entry in patch_cells.values():
            kinds[entry["type"]] = kinds.get(entry["type"], 0) + 1
        for cell_type, count in sorted(kinds.items()):
            handle.write(f"  {count:4d} {cell_type}\n")
        handle.write(f"routed nets reused at the cone edges: {len(reused)}, "
                     f"with {sum(reused.values())} candidate nets\n")
        handle.write(f"reuse proofs: {proofs['runs']} Yosys runs, {proofs['proved']} candidate nets proved equal, "
                     f"{proofs['refused']} refused\n")
        handle.write(f"tie values: {' '.join(sorted(constants)) or 'none'}\n")
    shutil.rmtree(work)
    with open(arguments.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
