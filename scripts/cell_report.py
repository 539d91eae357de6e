#!/usr/bin/env python3
"""Counts the placed cells of the routed partition and top by kind, and the cluster's total."""

import argparse
import re
import sys

KINDS = [
    ("hold cells", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("clock tree", r"^(clkbuf|clkload|clkinv)"),
    ("repair buffers and gates", r"^(rebuffer|load_slew|max_length|split|wire|remap|place)\d*"),
    ("scan lockup latches", r"^scan_lockup"),
]
PHYSICAL = r"^(TAPCELL|FILLER|DECAP|FILLERxp)"


def count(def_path):
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{def_path}: no components")
    kinds = {name: 0 for name, _ in KINDS}
    kinds.update({"blocks and macros": 0, "design cells": 0, "taps and end caps": 0, "fill and decap": 0})
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        name, master = match.groups()
        if master.startswith("TAPCELL"):
            kinds["taps and end caps"] += 1
        elif re.match(PHYSICAL, master) or name.startswith("FILLER"):
            kinds["fill and decap"] += 1
        elif not master.endswith(("_R", "_L", "_SL")):
            kinds["blocks and macros"] += 1
        else:
            kind = next((label for label, pattern in KINDS if re.match(pattern, name)), "design cells")
            kinds[kind] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="routed partition DEF")
    parser.add_argument("--top", required=True, help="routed top DEF")
    parser.add_argument("--copies", type=int, default=8)
    arguments = parser.parse_args()

    levels = {"partition": count(arguments.partition), "top": count(arguments.top)}
    labels = list(levels["top"])
    print(f"{'kind':28} {'partition':>10} {'top':>10}")
    for label in labels:
        print(f"{label:28} {levels['partition'][label]:>10,} {levels['top'][label]:>10,}")
    placed = {}
    for level, kinds in levels.items():
        placed[level] = sum(value for label, value in kinds.items()
                            if label not in ("taps and end caps", "fill and decap", "blocks and macros"))
        print(f"{'placed cells, ' + level:28} {placed[level]:>10,}")
    total = arguments.copies * placed["partition"] + placed["top"]
    print(f"cluster: {arguments.copies} x {placed['partition']:,} + {placed['top']:,} = {total:,} placed cells"
          f" and {arguments.copies * levels['partition']['blocks and macros']} SRAM macros")


if __name__ == "__main__":
    main()
