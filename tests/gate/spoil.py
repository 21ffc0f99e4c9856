#!/usr/bin/python3
"""Spoiled copies of the chain list or the netlist that the gate-level checks must reject."""

import argparse
import re
import sys
from pathlib import Path

SPOILED_CHAIN = "3"


def chain_rows(chains):
    rows = Path(chains).read_text().splitlines()
    return rows, [index for index, row in enumerate(rows) if row.split()[:1] == [SPOILED_CHAIN]]


def short_chain(arguments):
    """Chain list with the last flop of one chain left out, so its length is one short."""
    rows, chain = chain_rows(arguments.chains)
    del rows[chain[-1]]
    Path(arguments.output).write_text("\n".join(rows) + "\n")
    print(f"chain {SPOILED_CHAIN} listed with {len(chain) - 1} flops instead of {len(chain)}")


def scan_enable(arguments):
    """Netlist with the scan enable of the middle flop of one chain tied low."""
    rows, chain = chain_rows(arguments.chains)
    flop = rows[chain[len(chain) // 2]].split()[1].replace("\\", "")
    text = Path(arguments.netlist).read_text()
    start = re.search(rf"\s\\?{re.escape(flop)} +\(", text)
    if not start:
        sys.exit(f"flop {flop} not found in {arguments.netlist}")
    end = text.index(";", start.end())
    instance, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"flop {flop} has {count} SCE pins")
    Path(arguments.output).write_text(text[:start.start()] + instance + text[end:])
    print(f"SCE of {flop} tied low")


def reset(arguments):
    """Netlist in which the core reset port reaches nothing."""
    text, count = re.subn(r"\(rst_core_n\)", "(1'b1)", Path(arguments.netlist).read_text())
    if count == 0:
        sys.exit(f"rst_core_n drives no pin in {arguments.netlist}")
    Path(arguments.output).write_text(text)
    print(f"rst_core_n cut from {count} pins")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spoil", choices=["short-chain", "scan-enable", "reset"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"short-chain": short_chain, "scan-enable": scan_enable, "reset": reset}[arguments.spoil](arguments)
