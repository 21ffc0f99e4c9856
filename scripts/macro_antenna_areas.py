#!/usr/bin/env python3
# Gate and diffusion area behind each input pin of a macro, from its GDS
#
# The SRAM's LEF gives its pins no antenna areas, and the flow's run-time copy gives each input
# 0.06 um2 so that the router's own check sees them. The GDS antenna check counts the gates that
# the macro's own metal joins to the pin when the pin's layer is made; this script measures those
# from the macro's GDS, so that predict_antennas.py judges the nets into the macro as the GDS
# check will.
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_gds_antennas import GDS_LAYERS, STACK  # noqa: E402

import klayout.db as db  # noqa: E402


def read_pins(lef_path, macro):
    """Input pins of the macro: {pin: (layer, x, y)} at the centre of the first rectangle"""
    with open(lef_path) as handle:
        text = handle.read()
    found = re.search(r"^\s*MACRO\s+" + re.escape(macro) + r"\s*\n(.*?)^\s*END\s+" + re.escape(macro) + r"\s*$",
                      text, re.S | re.M)
    if not found:
        raise SystemExit(f"error: {lef_path} holds no MACRO {macro}")
    pins = {}
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", found.group(1), re.S | re.M):
        if not re.search(r"DIRECTION\s+INPUT", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if not shape:
            raise SystemExit(f"error: pin {pin} of {macro} has no rectangle")
        layer = shape.group(1)
        if layer not in STACK:
            raise SystemExit(f"error: pin {pin} of {macro} lies on {layer}")
        x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
        pins[pin] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    if not pins:
        raise SystemExit(f"error: {macro} in {lef_path} has no input pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Gate and diffusion area behind a macro's input pins")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the macro's LEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True, help="lines of macro pin gate diffusion (um2)")
    args = parser.parse_args()

    pins = read_pins(args.lef, args.macro)
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro)
    if cell is None:
        raise SystemExit(f"error: no cell {args.macro} in {args.gds}")
    lines = []
    for level in sorted({layer for layer, _, _ in pins.values()}, key=STACK.index):
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        regions = {}
        for name in ["diff", "poly", "licon"] + STACK[: STACK.index(level) + 1]:
            regions[name] = l2n.make_layer(layout.layer(*GDS_LAYERS[name]), name)
        gate = regions["poly"] & regions["diff"]
        source_drain = regions["diff"] - regions["poly"]
        l2n.register(gate, "gate")
        l2n.register(source_drain, "source_drain")
        l2n.connect(gate)
        l2n.connect(source_drain)
        for name in ["poly", "licon"] + STACK[: STACK.index(level) + 1]:
            l2n.connect(regions[name])
        l2n.connect(gate, regions["poly"])
        l2n.connect(regions["poly"], regions["licon"])
        l2n.connect(source_drain, regions["licon"])
        l2n.connect(regions["licon"], regions["li1"])
        chain = STACK[: STACK.index(level) + 1]
        for lower, upper in zip(chain, chain[1:]):
            l2n.connect(regions[lower], regions[upper])
        l2n.extract_netlist()
        for pin, (layer, x, y) in sorted(pins.items()):
            if layer != level:
                continue
            net = l2n.probe_net(regions[level], db.DPoint(x, y))
            if net is None:
                raise SystemExit(f"error: no {level} shape of {args.macro} under pin {pin} at {x:.3f} {y:.3f}")
            gate_area = l2n.shapes_of_net(net, gate, True).merged().area() * layout.dbu ** 2
            diffusion = l2n.shapes_of_net(net, source_drain, True).merged().area() * layout.dbu ** 2
            lines.append(f"{args.macro} {pin} {gate_area:.5f} {diffusion:.5f}")
            print(f"{pin} on {level}: gate {gate_area:.4f} um2, diffusion {diffusion:.4f} um2")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
