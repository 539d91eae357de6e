#!/usr/bin/env python3
import argparse
import json
import re
import sys

import chain_list
from verdicts import Verdicts

SLVT_SHARE_PCT = 28.0
CHAIN_SPREAD_PCT = 2.0
PARTITION_CHAIN_SPREAD = 1
CHANNEL_UM = 12.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.15
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
PARTITIONS = 8

# 3% at 1.25 times the peak load, shared out between the levels at the simulated load and taken at SS
IR_DROP_PCT = 3.0
LOAD_FACTOR = 1.25
IR_SHARES_PCT = {"rsi_partition": 0.6, "rsi_cluster": 1.8}
IR_CORNER = "SS"

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        return open(path, errors="replace").read()
    except OSError:
        raise CannotRun(f"missing {what} {path}")


def read_def(path):
    text = read_text(path, "DEF")
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (unit and die and section):
        raise CannotRun(f"{path} has no units, die area or components")
    scale = float(unit.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((name, master, location))
    return {"die": (right - left, top - bottom), "components": components}


def read_report(path):
    try:
        return json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is no JSON: {error}")


def slvt_share(verdicts, level, path):
    cells = [master for _, master, _ in read_def(path)["components"]
             if STANDARD_CELL.search(master) and not PHYSICAL.match(master)]
    if not cells:
        raise CannotRun(f"{path} holds no standard cell")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    verdicts.add(f"slvt_{level}", share <= SLVT_SHARE_PCT,
                 f"{share:.1f}% ({slvt} of {len(cells)} cells, at most {SLVT_SHARE_PCT:g}%)")


def chain_lengths(path, partition_path=None):
    try:
        return [chain["flops"] for chain in chain_list.read(path, partition_path)]
    except chain_list.ChainListError as error:
        raise CannotRun(str(error))


def partition_chains(verdicts, path):
    lengths = chain_lengths(path)
    spread = max(lengths) - min(lengths)
    verdicts.add("scan_balance_rsi_partition", spread <= PARTITION_CHAIN_SPREAD,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (at most {PARTITION_CHAIN_SPREAD} apart)")


def top_chains(verdicts, path, partition_path):
    lengths = chain_lengths(path, partition_path)
    mean = sum(lengths) / len(lengths)
    worst = max(abs(length - mean) for length in lengths)
    verdicts.add("scan_balance_rsi_cluster", 100.0 * worst / mean <= CHAIN_SPREAD_PCT,
                 f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                 f"{100.0 * worst / mean:.2f}% from the mean of {mean:.1f} (at most {CHAIN_SPREAD_PCT:g}%)")


def aspect(verdicts, partition_def):
    width, height = read_def(partition_def)["die"]
    ratio = width / height
    verdicts.add("partition_aspect", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
                 f"{ratio:.2f}:1, {width:.2f} x {height:.2f} um ({ASPECT:g} +- {ASPECT_TOLERANCE:g})")


def channels(verdicts, top_def, partition_def):
    width, height = read_def(partition_def)["die"]
    boxes = []
    for name, master, location in read_def(top_def)["components"]:
        if master != "rsi_partition":
            continue
        if location is None:
            raise CannotRun(f"{name} is not placed in {top_def}")
        x, y, orientation = location
        turned = orientation in ("E", "W", "FE", "FW")
        boxes.append((x, x + (height if turned else width), name))
    if len(boxes) != PARTITIONS:
        raise CannotRun(f"{top_def} places {len(boxes)} partitions, {PARTITIONS} expected")
    boxes.sort()
    gaps = [(east[0] - west[1], f"{west[2]}-{east[2]}") for west, east in zip(boxes, boxes[1:])]
    widest = max(gaps)
    narrowest = min(gaps)
    passed = widest[0] <= CHANNEL_UM and narrowest[0] >= 0
    verdicts.add("partition_channels", passed,
                 f"{narrowest[0]:.2f} to {widest[0]:.2f} um, widest {widest[1]} (at most {CHANNEL_UM:g} um)")


def utilization(verdicts, report_path):
    figures = read_report(report_path).get("figures", {})
    if "utilisation_pct" not in figures:
        raise CannotRun(f"{report_path} has no utilisation_pct")
    value = figures["utilisation_pct"]
    verdicts.add("partition_utilization", abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{value:.1f}% on the routed layout ({UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g})")


def drops(report_path):
    report = read_report(report_path)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) ?%", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and value:
            found[item["name"][len("drop/"):]] = float(value.group(1))
    if not found:
        raise CannotRun(f"{report_path} gives no drop for any supply net")
    return found


def power_corner(report_path):
    items = read_report(report_path).get("checks", {}).get("power", {}).get("items", [])
    for item in items:
        corner = re.search(r"\bcorner (\w+)", item.get("text", ""))
        if item.get("name") == "total" and corner:
            return corner.group(1)
    return None


def ir_drop(verdicts, partition_report, top_report):
    partition = drops(partition_report)
    top = drops(top_report)
    nets = sorted(set(partition) & set(top))
    if not nets:
        raise CannotRun(f"the levels share no supply net: {sorted(partition)} and {sorted(top)}")
    limit = IR_DROP_PCT / LOAD_FACTOR
    partition_share = IR_SHARES_PCT["rsi_partition"]
    top_share = IR_SHARES_PCT["rsi_cluster"]
    words = []
    passed = True
    for net in nets:
        total = partition[net] + top[net]
        passed &= total <= limit
        words.append(f"{net} {partition[net]:.2f} (share {partition_share:g}) + {top[net]:.2f} (share {top_share:g}) "
                     f"= {total:.2f}% ({LOAD_FACTOR:g}x: {LOAD_FACTOR * total:.2f}%)")
    words.append(f"at most {limit:g}% ({IR_DROP_PCT:g}% at {LOAD_FACTOR:g}x)")

    # a drop taken at another corner says nothing of the SS budget
    for level, path in (("rsi_partition", partition_report), ("rsi_cluster", top_report)):
        corner = power_corner(path)
        if corner is None:
            passed = False
            words.append(f"{level} report states no power corner")
        elif corner != IR_CORNER:
            passed = False
            words.append(f"{level} power taken at {corner}, not {IR_CORNER}")
    verdicts.add("ir_drop_shared", passed, "; ".join(words))


def main():
    parser = argparse.ArgumentParser(description="Targets of the requirements that the sign-off command does not measure.")
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--only", nargs="*", help="names of the checks to run, all by default")
    parser.add_argument("--results", help="file that receives the CHECK lines")
    arguments = parser.parse_args()

    checks = {
        "slvt_rsi_partition": lambda: slvt_share(verdicts, "rsi_partition", arguments.partition_def),
        "slvt_rsi_cluster": lambda: slvt_share(verdicts, "rsi_cluster", arguments.top_def),
        "scan_balance_rsi_partition": lambda: partition_chains(verdicts, arguments.partition_chains),
        "scan_balance_rsi_cluster": lambda: top_chains(verdicts, arguments.top_chains, arguments.partition_chains),
        "partition_aspect": lambda: aspect(verdicts, arguments.partition_def),
        "partition_channels": lambda: channels(verdicts, arguments.top_def, arguments.partition_def),
        "partition_utilization": lambda: utilization(verdicts, arguments.partition_report),
        "ir_drop_shared": lambda: ir_drop(verdicts, arguments.partition_report, arguments.top_report),
    }
    verdicts = Verdicts()
    for name, check in checks.items():
        if arguments.only and name not in arguments.only:
            continue
        try:
            check()
        except CannotRun as error:
            verdicts.add(name, False, f"cannot run: {error}")
    return verdicts.write(arguments.results)


if __name__ == "__main__":
    sys.exit(main())
