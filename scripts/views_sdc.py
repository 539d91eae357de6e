#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$", re.M)
NEIGHBOUR = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w.]+)\]$")


def read_order(path, outside):
    """the file and the neighbours that it sources, in the order in which they are read"""
    order = [path]
    for target in SOURCE.findall(path.read_text()):
        neighbour = NEIGHBOUR.match(target)
        if neighbour:
            order.extend(read_order(path.parent / neighbour.group(1), outside))
        elif target.startswith("/"):
            outside.setdefault(path.name, []).append(target)
        else:
            raise ValueError(f"{path}: source line not read: {target}")
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)
    output = pathlib.Path(arguments.output)
    try:
        with open(arguments.config, "rb") as stream:
            modes = tomllib.load(stream).get("mode", [])
        if not modes:
            raise ValueError(f"{arguments.config} names no mode")
        output.mkdir(parents=True, exist_ok=True)
        lines = []
        outside = {}
        for mode in modes:
            order = []
            for name in mode["sdc"]:
                order.extend(read_order(root / name, outside))
            for path in order:
                shutil.copy(path, output / path.name)
            lines.append(f"{mode['name']} {' '.join(path.name for path in order)}")
        for name, targets in sorted(outside.items()):
            lines.append(f"# {name} also sources {' '.join(sorted(set(targets)))}, which is not copied")
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"constraints: {error}", file=sys.stderr)
        return 1
    (output / "modes.txt").write_text("\n".join(lines) + "\n")
    print(f"constraints: {len(modes)} modes in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
