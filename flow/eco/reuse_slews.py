#!/usr/bin/env python3
"""Slew of each reusable net with added load, from its driver's Liberty tables at ss."""

import argparse
import bisect
import re
import sys

# Loads at which the rise of the output slew is tabulated for the cone copy (fF)
ADDED_LOADS = [0, 2, 5, 10, 20, 30, 40, 60, 80, 100, 150, 200, 300, 500]

TOKEN = re.compile(r"""
    (?P<group>[\w.]+)\s*\(\s*(?P<group_args>[^()]*?)\s*\)\s*\{
  | (?P<complex>[\w.]+)\s*\((?P<complex_args>[^;{}]*)\)\s*;
  | (?P<simple>[\w.]+)\s*:\s*(?P<value>[^;{}]*?)\s*;
  | (?P<close>\})
""", re.VERBOSE)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_block(text, start, group):
    """Parses group members from text[start:] up to the group's closing brace."""
    position = start
    while True:
        match = TOKEN.search(text, position)
        if match is None:
            raise ValueError(f"unclosed group {group.kind} {group.name}")
        if text[position:match.start()].strip():
            raise ValueError(f"unparsed text in {group.kind} {group.name}: {text[position:match.start()].strip()[:60]}")
        position = match.end()
        if match.group("close"):
            return position
        if match.group("group"):
            child = Group(match.group("group"), match.group("group_args").strip('"'))
            group.children.append(child)
            position = parse_block(text, position, child)
        elif match.group("complex"):
            group.attributes[match.group("complex")] = match.group("complex_args")
        else:
            group.attributes[match.group("simple")] = match.group("value").strip('"')


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


class Library:
    def __init__(self, paths):
        self.text = {}
        self.templates = {}
        self.cells = {}
        for path in paths:
            with open(path) as channel:
                text = channel.read()
            text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
            self.text[path] = text
            templates = {}
            for match in re.finditer(r'\blu_table_template\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text):
                template = Group("lu_table_template", match.group(1))
                parse_block(text, match.end(), template)
                templates[template.name] = template
            self.templates[path] = templates
            for match in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text):
                self.cells.setdefault(match.group(1), (path, match.end()))

    def cell(self, name):
        if name not in self.cells:
            raise KeyError(f"no cell {name} in the Liberty files")
        path, start = self.cells[name]
        cell = Group("cell", name)
        parse_block(self.text[path], start, cell)
        cell.templates = self.templates[path]
        return cell


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        if template is None:
            raise KeyError(f"no table template {group.name}")
        variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        if variables != ("input_net_transition", "total_output_net_capacitance"):
            raise ValueError(f"table template {group.name} has the variables {variables}")
        indices = dict(template.attributes, **group.attributes)
        self.slews = numbers(indices["index_1"])
        self.loads = [value * 1000.0 for value in numbers(indices["index_2"])]
        values = numbers(group.attributes["values"])
        if len(values) != len(self.slews) * len(self.loads):
            raise ValueError(f"table {group.kind} has {len(values)} values")
        self.values = [values[row * len(self.loads):(row + 1) * len(self.loads)] for row in range(len(self.slews))]

    def lookup(self, slew, load):
        def bracket(axis, value):
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        row, row_fraction = bracket(self.slews, slew)
        column, column_fraction = bracket(self.loads, load)
        low = self.values[row][column] * (1 - column_fraction) + self.values[row][column + 1] * column_fraction
        high = self.values[row + 1][column] * (1 - column_fraction) + self.values[row + 1][column + 1] * column_fraction
        return low * (1 - row_fraction) + high * row_fraction


def output_pin(cell, name):
    """The pin group that holds the timing of an output, and the group that holds its limit."""
    for pin in cell.find("pin"):
        if pin.name == name:
            return pin, pin
    for bus in cell.find("bus"):
        if name.startswith(bus.name + "["):
            pins = bus.find("pin")
            if len(pins) != 1:
                raise ValueError(f"bus {bus.name} of {cell.name} has {len(pins)} pin groups")
            return pins[0], bus
    raise KeyError(f"no pin {name} on {cell.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--loads", required=True, help="reuse_loads.txt of flow/eco/reuse_loads.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    cells = {}
    lines = ["# Written by flow/eco/reuse_slews.py from flow/eco/reuse_loads.tcl's measurements and the ss Liberty:",
             "# driver pin, worst slew (ns), net capacitance (fF), capacitance limit (fF), added loads (fF),",
             "# rise of the output slew at those loads (ns)",
             "set eco_reuse_loads [dict create]"]
    count = 0
    with open(args.loads) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"unparsed line in {args.loads}: {line.strip()}")
            key, slew, capacitance, master, pin_name, inputs = fields
            slew = float(slew)
            capacitance = float(capacitance)
            input_slews = {}
            for item in filter(None, inputs.split(",")):
                name, value = item.rsplit(":", 1)
                input_slews[name] = float(value)
            if master not in cells:
                cells[master] = library.cell(master)
            pin, holder = output_pin(cells[master], pin_name)
            limit = float(holder.attributes.get("max_capacitance", pin.attributes.get("max_capacitance", "inf"))) * 1000.0
            tables = []
            for timing in pin.find("timing"):
                related = timing.attributes.get("related_pin", "").split()
                slews = [input_slews[name] for name in related if name in input_slews]
                if not slews:
                    continue
                for kind in ("rise_transition", "fall_transition"):
                    for group in timing.find(kind):
                        tables.append((Table(group, cells[master].templates), max(slews)))
            if not tables:
                sys.exit(f"no transition table on {master}/{pin_name} for {key}")
            rises = []
            for added in ADDED_LOADS:
                rises.append(max(table.lookup(input_slew, capacitance + added) - table.lookup(input_slew, capacitance)
                                 for table, input_slew in tables))
            lines.append("dict set eco_reuse_loads {%s} [list %.4f %.2f %s {%s} {%s}]" % (
                key, slew, capacitance, "%.1f" % limit if limit != float("inf") else "1e9",
                " ".join(str(value) for value in ADDED_LOADS), " ".join("%.4f" % value for value in rises)))
            count += 1
    if count == 0:
        sys.exit(f"no candidates in {args.loads}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"reused net candidates with Liberty slews: {count}")


if __name__ == "__main__":
    main()
