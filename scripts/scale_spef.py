#!/usr/bin/env python3
"""Copy of a SPEF with every capacitance and resistance scaled, a spoiled input for the timing checks."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py FACTOR INPUT OUTPUT")
    factor = float(sys.argv[1])
    section = None
    scaled = 0
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
        for line in source:
            fields = line.split()
            if line.startswith("*D_NET"):
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
                scaled += 1
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = line[1:4]
            elif line.startswith("*"):
                section = None
            elif section and len(fields) >= 3 and fields[0].isdigit():
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"]) + "\n"
            target.write(line)
    if scaled == 0:
        sys.exit(f"{sys.argv[2]} holds no net")


if __name__ == "__main__":
    main()
