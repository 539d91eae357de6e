#!/usr/bin/env python3
import argparse
import os
import re
import sys

import chain_list
from verdicts import Verdicts

# cycles shifted beyond the longest chain in the list
MARGIN = 64

# clock ports that the bench drives, and the define that connects the optional ones
CLOCKS = {"clk": None, "ring_clk": None, "tck": "SCAN_TCK"}


def prepare(arguments):
    chains = chain_list.read(arguments.chains, arguments.partition_chains)
    cycles = max(chain["flops"] for chain in chains) + MARGIN
    domains = set().union(*(chain["domains"] for chain in chains))
    if domains - set(CLOCKS):
        raise chain_list.ChainListError(f"the bench drives no clock {', '.join(sorted(domains - set(CLOCKS)))}")
    with open(arguments.output, "w") as stream:
        stream.write(f"+define+SCAN_TOP={arguments.top}\n")
        stream.write(f"+define+SCAN_CHAINS={len(chains)}\n")
        stream.write(f"+define+SCAN_CYCLES={cycles}\n")
        for domain in sorted(domains):
            if CLOCKS[domain]:
                stream.write(f"+define+{CLOCKS[domain]}\n")
    return 0


def port_width(netlists, top, port):
    for path in netlists:
        text = open(path, errors="replace").read()
        module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if module:
            declared = re.search(rf"\boutput\s+\[(\d+):(\d+)\]\s+{re.escape(port)}\s*;", module.group(1))
            return int(declared.group(1)) - int(declared.group(2)) + 1 if declared else None
    return None


def shift_of(inputs, outputs):
    length = len(outputs)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(0, length - MARGIN // 2):
        seen = outputs[delay:]
        if seen == inputs[:length - delay]:
            return delay, False
        if seen == inverted[:length - delay]:
            return delay, True
    return None


def judge(arguments):
    verdicts = Verdicts()
    level = arguments.level
    try:
        chains = chain_list.read(arguments.chains, arguments.partition_chains)
    except chain_list.ChainListError as error:
        verdicts.add(f"scan_{level}", False, f"cannot run: {error}")
        return verdicts.write(arguments.results)

    missing = [path for path in arguments.netlist if not os.path.isfile(path)]
    if missing:
        verdicts.add(f"scan_{level}", False, f"cannot run: missing netlist {', '.join(missing)}")
        return verdicts.write(arguments.results)

    width = port_width(arguments.netlist, arguments.top, "scan_out")
    if width is None:
        verdicts.add(f"scan_{level}", False, f"cannot run: no module {arguments.top} with a scan_out bus in the netlist")
        return verdicts.write(arguments.results)
    if width != len(chains):
        verdicts.add(f"scan_{level}_ports", False, f"the netlist has {width} scan outputs, the list {len(chains)} chains")

    rows = []
    if os.path.isfile(arguments.trace):
        rows = [line.split() for line in open(arguments.trace) if line.strip()]
    if not rows or any(len(row) != 2 or len(row[0]) != len(chains) or len(row[1]) != len(chains) for row in rows):
        verdicts.add(f"scan_{level}", False, f"cannot run: no usable trace in {arguments.trace}, see the simulation log")
        return verdicts.write(arguments.results)

    for index, chain in enumerate(chains):
        bit = len(chains) - 1 - index
        inputs = "".join(row[0][bit] for row in rows)
        outputs = "".join(row[1][bit] for row in rows)
        listed = f"{chain['flops']} flops, {'inverting' if chain['inverting'] % 2 else 'non-inverting'}"
        found = shift_of(inputs, outputs)
        if found is None:
            known = len(outputs) - len(outputs.lstrip("xXzZ"))
            verdicts.add(f"scan_{level}_chain{index}", False,
                         f"scan_out[{index}] repeats no shift of scan_in[{index}] ({known} cycles unknown first); listed {listed}")
            continue
        delay, inverting = found
        measured = f"{delay} flops, {'inverting' if inverting else 'non-inverting'}"
        passed = delay == chain["flops"] and inverting == bool(chain["inverting"] % 2)
        verdicts.add(f"scan_{level}_chain{index}", passed, measured if passed else f"shifts {measured}; listed {listed}")
    return verdicts.write(arguments.results)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain against the chain list.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="write the bench's defines for a chain list")
    first.add_argument("--chains", required=True)
    first.add_argument("--partition-chains", help="the partitions' chain list, for a top's list")
    first.add_argument("--top", required=True)
    first.add_argument("--output", required=True)
    second = commands.add_parser("judge", help="compare a shift trace with the chain list")
    second.add_argument("--chains", required=True)
    second.add_argument("--partition-chains", help="the partitions' chain list, for a top's list")
    second.add_argument("--trace", required=True)
    second.add_argument("--top", required=True)
    second.add_argument("--netlist", nargs="+", required=True)
    second.add_argument("--level", required=True)
    second.add_argument("--results", help="file that receives the CHECK lines")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
