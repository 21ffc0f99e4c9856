#!/usr/bin/env python3
# Partial antenna ratios predicted from the global route's guides
#
# The GDS antenna check (check_gds_antennas.py) judges the detailed routes. This script gives the
# same rule's figure for each net from its global-route guides, so that the nets likely to break
# it can be repaired before the global-route estimate and the timing repair that rests on it.
# Each guide box on a routing layer stands for a wire along its long side, from the centre of its
# first g-cell to the centre of its last. On each metal layer's step, the boxes of that layer and
# the layers below are joined where they touch on one layer or overlap on two adjacent ones, the
# pins join the boxes at their centres, and each group is judged as the GDS check judges a net:
# side area (twice the length times the thickness) over the gate area of its input pins, against
# the PWL limit that the diffusion of its pins gives. Gate and diffusion areas are the LEFs', or
# for a macro's pins those measured in its GDS.
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_gds_antennas import limit, read_rules  # noqa: E402

METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_pin_areas(paths):
    """Gate and diffusion area of each macro pin, from cell and macro LEFs"""
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        macros = re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
        if not macros:
            raise SystemExit(f"error: {path} holds no MACRO")
        for macro, body in macros:
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", pin_body))
                diffusion = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", pin_body))
                # A diode's LEF gives its diffusion as a gate area too; it has no poly, and
                # the GDS check counts it as diffusion only.
                areas[(macro, pin)] = (0.0 if diffusion > 0 else gate, diffusion)
    return areas


def read_macro_areas(paths, areas):
    """Areas measured behind macro pins (macro_antenna_areas.py), in place of the LEFs'"""
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 4:
                    raise SystemExit(f"error: {path}:{number}: cannot read '{line.strip()}'")
                if (fields[0], fields[1]) not in areas:
                    raise SystemExit(f"error: {path}:{number}: no LEF gives pin {fields[1]} of {fields[0]}")
                areas[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))


def read_guides(path):
    """Guide boxes of each net: {net: [(layer index, x1, y1, x2, y2)]}"""
    guides = {}
    name = None
    boxes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if name is None or boxes is not None:
                    raise SystemExit(f"error: {path}:{number}: '(' out of place")
                boxes = []
            elif fields == [")"]:
                if boxes is None:
                    raise SystemExit(f"error: {path}:{number}: ')' out of place")
                guides[name] = boxes
                name = None
                boxes = None
            elif len(fields) == 1 and boxes is None:
                name = fields[0]
            elif len(fields) == 5 and boxes is not None:
                if fields[4] not in METALS:
                    raise SystemExit(f"error: {path}:{number}: unknown layer {fields[4]}")
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                boxes.append((METALS.index(fields[4]), x1, y1, x2, y2))
            else:
                raise SystemExit(f"error: {path}:{number}: cannot read '{line.strip()}'")
    if name is not None or boxes is not None:
        raise SystemExit(f"error: {path} ends inside a net")
    return guides


def read_pins(path):
    """Pins of each net from the flow's dump: dbu, then net inst master pin layer x y lines"""
    pins = {}
    dbu = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "dbu" and len(fields) == 2:
                dbu = int(fields[1])
            elif len(fields) == 7 and fields[4] in METALS:
                net, inst, master, pin, layer = fields[:5]
                pins.setdefault(net, []).append((inst, master, pin, METALS.index(layer), int(fields[5]), int(fields[6])))
            else:
                raise SystemExit(f"error: {path}:{number}: cannot read '{line.strip()}'")
    if dbu is None:
        raise SystemExit(f"error: {path} gives no dbu line")
    return dbu, pins


class Groups:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def touch(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def overlap(a, b):
    return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]


def inside(box, x, y):
    return box[1] <= x <= box[3] and box[2] <= y <= box[4]


def predict_net(boxes, pins, areas, rules, gcell, dbu):
    """Figures of each group of each metal step: (layer, ratio, limit, numerator, gate, diffusion, x, y)"""
    # Each pin joins the boxes of its own layer that cover its centre, or else the nearest box of
    # that layer or, failing one, of any layer above it. A macro pin on met4 thus joins its gates
    # to the net only from the met4 step, as in the GDS.
    pin_boxes = []
    for inst, master, pin, pin_layer, x, y in pins:
        covering = [index for index, box in enumerate(boxes) if box[0] == pin_layer and inside(box, x, y)]
        if not covering:
            candidates = [index for index, box in enumerate(boxes) if box[0] == pin_layer] or \
                [index for index, box in enumerate(boxes) if box[0] > pin_layer]
            if not candidates:
                continue

            def distance(index):
                box = boxes[index]
                return max(box[1] - x, 0, x - box[3]) + max(box[2] - y, 0, y - box[4])
            covering = [min(candidates, key=distance)]
        pin_boxes.append(((master, pin), covering))
    results = []
    top = max(box[0] for box in boxes)
    for level in range(1, top + 1):
        layer = METALS[level]
        if not any(box[0] == level for box in boxes):
            continue
        members = [index for index, box in enumerate(boxes) if box[0] <= level]
        groups = Groups(len(boxes))
        for position, first in enumerate(members):
            for second in members[position + 1:]:
                a, b = boxes[first], boxes[second]
                if (a[0] == b[0] and touch(a, b)) or (abs(a[0] - b[0]) == 1 and overlap(a, b)):
                    groups.join(first, second)
        length = {}
        where = {}
        for index in members:
            box = boxes[index]
            if box[0] == level:
                root = groups.find(index)
                length[root] = length.get(root, 0) + max(box[3] - box[1], box[4] - box[2]) - gcell
                if root not in where or length[root] > where[root][0]:
                    where[root] = (length[root], (box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
        gate = {}
        diffusion = {}
        for key, joined in pin_boxes:
            gate_area, diffusion_area = areas[key]
            roots = {groups.find(index) for index in joined if boxes[index][0] <= level}
            for root in roots:
                gate[root] = gate.get(root, 0.0) + gate_area
                diffusion[root] = diffusion.get(root, 0.0) + diffusion_area
        rule = rules[layer]
        for root, wire in length.items():
            if gate.get(root, 0.0) <= 0 or wire <= 0:
                continue
            numerator = 2 * wire / dbu * rule["thickness"]
            ratio = numerator / gate[root]
            allowed = limit(rule["pwl"], diffusion.get(root, 0.0))
            _, x, y = where[root]
            results.append((layer, ratio, allowed, numerator, gate[root], diffusion.get(root, 0.0), x / dbu, y / dbu))
    return results


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios predicted from global-route guides")
    parser.add_argument("--guides", required=True, help="guides as write_guides gives them")
    parser.add_argument("--pins", required=True, help="pins of each net: a dbu line, then net inst master pin layer x y")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the antenna rules")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF with pin areas")
    parser.add_argument("--areas", action="append", default=[], help="macro pin areas from the GDS")
    parser.add_argument("--fraction", type=float, default=0.7, help="share of the limit that a net may reach")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="file for the nets over the share, one a line")
    args = parser.parse_args()

    rules = read_rules(args.tech_lef)
    areas = read_pin_areas(args.lef)
    read_macro_areas(args.areas, areas)
    guides = read_guides(args.guides)
    dbu, pins = read_pins(args.pins)
    if not guides:
        raise SystemExit(f"error: {args.guides} holds no net")
    gcell = min(min(box[3] - box[1], box[4] - box[2]) for boxes in guides.values() for box in boxes)
    if gcell <= 0:
        raise SystemExit(f"error: {args.guides} has an empty box")
    unknown = {(master, pin) for net_pins in pins.values() for _, master, pin, _, _, _ in net_pins} - set(areas)
    if unknown:
        sample = ", ".join(f"{master}/{pin}" for master, pin in sorted(unknown)[:5])
        raise SystemExit(f"error: {len(unknown)} pins have no LEF entry, such as {sample}")

    over = []
    judged = 0
    for name, boxes in guides.items():
        if name not in pins or not boxes:
            continue
        judged += 1
        for figures in predict_net(boxes, pins[name], areas, rules, gcell, dbu):
            layer, ratio, allowed = figures[:3]
            if ratio > args.fraction * allowed:
                over.append((name,) + figures)
    over.sort(key=lambda item: item[2] / item[3], reverse=True)

    lines = [f"antenna ratios predicted from {args.guides}, g-cell {gcell / dbu:g} um, "
             f"nets over {args.fraction:g} of the limit of the rules of {args.tech_lef}",
             f"nets with guides and pins {judged}",
             "",
             f"{'layer':<6} {'net':<40} {'ratio':>9} {'limit':>9} {'share':>6} {'numerator':>10} {'gate um2':>9} "
             f"{'diff um2':>9}  at (um)"]
    for name, layer, ratio, allowed, numerator, gate, diffusion, x, y in over:
        lines.append(f"{layer:<6} {name:<40} {ratio:9.0f} {allowed:9.0f} {ratio / allowed:6.2f} {numerator:10.3f} "
                     f"{gate:9.4f} {diffusion:9.4f}  {x:.2f} {y:.2f}")
    lines.append(f"predicted antenna: {len(over)} groups on {len({item[0] for item in over})} nets "
                 f"over {args.fraction:g} of the limit")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.nets, "w") as handle:
        for name, layer, ratio, allowed, numerator, gate, diffusion, x, y in over:
            handle.write(f"{layer} {name} {ratio:.1f} {allowed:.1f} {numerator:.4f} {gate:.5f} {diffusion:.5f} "
                         f"{x:.3f} {y:.3f}\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
