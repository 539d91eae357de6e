#!/usr/bin/env python3
"""Gives each supply pin stripe of the partition's abstract as segments centred on its M5-M6 vias."""

import argparse
import re
import sys


def via_columns(def_path):
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{def_path}: no special nets")
    layers = {}
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", text, re.M):
        layers[match.group(1)] = (match.group(2), match.group(3))
    columns = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for match in re.finditer(r"\( (-?\d+) (-?\d+) \) (\S+)", net):
            x, y, via = match.groups()
            if layers.get(via) == ("M5", "M6") or re.match(r"(?i)via5_?6", via):
                columns.setdefault(name, {}).setdefault(int(y) / unit, set()).add(int(x) / unit)
    return columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()

    columns = via_columns(arguments.def_file)
    lines = open(arguments.lef).read().split("\n")
    output = []
    pin = None
    layer = None
    split = 0
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if pin in columns and layer == "M6" and words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            centre = (bottom + top) / 2
            row = next((xs for y, xs in columns[pin].items() if abs(y - centre) < 0.01), None)
            if not row:
                sys.exit(f"{pin} stripe at y {centre:.3f} has no M5-M6 via")
            xs = sorted(x for x in row if left <= x <= right)
            cuts = [left] + [(a + b) / 2 for a, b in zip(xs, xs[1:])] + [right]
            indent = line[: len(line) - len(line.lstrip())]
            for start, end in zip(cuts, cuts[1:]):
                output.append(f"{indent}RECT  {start:.3f} {bottom:.3f} {end:.3f} {top:.3f} ;")
            split += 1
            continue
        output.append(line)
    if split == 0:
        sys.exit(f"{arguments.lef}: no supply stripe on M6")
    open(arguments.lef, "w").write("\n".join(output))
    print(f"supply segments: {split} stripes of {', '.join(sorted(columns))} split at their M5-M6 vias")


if __name__ == "__main__":
    main()
