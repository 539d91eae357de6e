#!/usr/bin/env python3
"""Keeps a sign-off configuration's power sources equal to the bump plan that the placed-view export wrote."""
import argparse
import sys

MARKER = "# bumps of 16 um on a 50 um grid centred on the die"
NOTE = """# bumps of 16 um on a 50 um grid centred on the die, VDD and VSS alternating,
# each fed along every M9 strap of its net under it, a point each 1.6 um
# across the pad; the lines below are written by scripts/config_sources.py
# from the bump plan of the top's placed-view export (bumps.toml)
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("bumps")
    parser.add_argument("--write", action="store_true", help="replace the sources instead of comparing them")
    arguments = parser.parse_args()

    config = open(arguments.config).read()
    bumps = "".join(line for line in open(arguments.bumps) if not line.startswith("#"))
    if "sources.VDD" not in bumps or "sources.VSS" not in bumps:
        sys.exit(f"{arguments.bumps}: no VDD and VSS sources")
    head = config.split(MARKER)[0].rstrip("\n") + "\n\n"
    wanted = head + NOTE + bumps
    if arguments.write:
        open(arguments.config, "w").write(wanted)
        print(f"{arguments.config}: sources written from {arguments.bumps}")
    elif config != wanted:
        sys.exit(f"{arguments.config}: power sources differ from {arguments.bumps}")
    else:
        print(f"{arguments.config}: power sources equal {arguments.bumps}")


if __name__ == "__main__":
    main()
