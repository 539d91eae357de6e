#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 54.0
BANK_MASTER = "fakeram_256x64"
BANK_ORDER = [0, 1, 2, 3, 4, 5, 6, 7]
LEAST_CHANNEL = 6.0
PIN_KEEPOUT = 0.2
CHAINS = 4
SLVT_SHARE = 28.0
TOP_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PIN_SIDES = [
    ("srch_", "south"),
    ("rf_", "north"),
    ("bist_", "north"),
    ("scan_", "north"),
    ("test_mode", "north"),
    ("part_id", "north"),
    ("ring_in_", "west"),
    ("ring_out_", "east"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\+?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": [], "pins": {}, "rows": []}
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["unit"] = unit
    design["text"] = text
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / unit, y / unit, (x + columns * step_x) / unit))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"].append(
                (name.replace("\\", ""), master, int(place.group(2)) / unit, int(place.group(3)) / unit, place.group(4))
            )
        else:
            design["components"].append((name.replace("\\", ""), master, None, None, None))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET(.*?);", section, re.S):
        name, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        box = None
        if place and shape:
            x, y = int(place.group(1)), int(place.group(2))
            left, bottom, right, top = (int(v) for v in shape.groups())
            box = ((x + left) / unit, (y + bottom) / unit, (x + right) / unit, (y + top) / unit)
        design["pins"][name.replace("\\", "")] = (layers, box)
    return design


def read_bank_pins(path):
    """Signal-pin bounding box of the bank in its own coordinates."""
    boxes = []
    pin = None
    supply = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, supply = words[1], False
        elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            supply = True
        elif pin and words[0] == "RECT" and not supply:
            boxes.append([float(v) for v in words[1:5]])
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
    if not boxes:
        raise SystemExit(f"no signal pins read from {path}")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_tech_vias(path):
    """M4 pad of each fixed via of the technology."""
    pads = {}
    via = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via, layer = words[1], None
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT" and layer == "M4" and via not in pads:
            pads[via] = tuple(float(v) for v in words[1:5])
        elif via and words[0] == "END":
            via = None
    return pads


def read_supply_vias(text, unit, tech_pads):
    """Every via of the special nets that has an M4 pad, as that pad in um."""
    pads = dict(tech_pads)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        name, rest = match.groups()
        rect = re.search(r"\+ RECT M4 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        rule = re.search(r"\+ LAYERS (\S+) \S+ \S+", rest)
        if rect:
            pads[name] = tuple(int(v) / unit for v in rect.groups())
        elif rule and rule.group(1) == "M4":
            if "ORIGIN" in rest or "OFFSET" in rest or "PATTERN" in rest:
                raise SystemExit(f"via {name}: ORIGIN, OFFSET or PATTERN is not read")
            cut_x, cut_y = (int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", rest).groups())
            space_x, space_y = (int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", rest).groups())
            enclosure_x, enclosure_y = (int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+)", rest).groups())
            rows, columns = (int(v) for v in re.search(r"ROWCOL (\d+) (\d+)", rest).groups())
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + enclosure_x
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + enclosure_y
            pads[name] = (-half_x / unit, -half_y / unit, half_x / unit, half_y / unit)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit("the DEF has no special nets")
    vias = []
    statement = re.compile(r"(?:ROUTED|NEW) \S+ \d+(?: \+ SHAPE \S+)?(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) (\S+)")
    for match in statement.finditer(section.group(1)):
        x, y, via = match.groups()
        if via in ("(", ";") or via.startswith("+"):
            continue
        if via not in pads:
            if re.match(r"(?i)via4_?5|VIA45", via):
                raise SystemExit(f"M4-M5 via {via} has no pad read")
            continue
        left, bottom, right, top = pads[via]
        x, y = int(x) / unit, int(y) / unit
        vias.append((via, x + left, y + bottom, x + right, y + top))
    return vias


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append([])
        else:
            chains[-1].append(words)
    return chains


def placed_size(sizes, master, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, faults, figure=""):
        if faults:
            self.failures += 1
            print(f"check {name}: FAIL {figure}")
            for fault in faults[:20]:
                print(f"  {fault}")
            if len(faults) > 20:
                print(f"  and {len(faults) - 20} more")
        else:
            print(f"check {name}: pass {figure}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tolerance", type=float, default=4.0, help="utilization points either side of 54%%")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = read_sizes(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                       + [os.path.join(platform, "lef", BANK_MASTER + ".lef")])
    design = read_def(arguments.def_file)
    report = Report()

    # utilization over the core, taps and banks included
    core_left = min(row[0] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_top = max(row[1] for row in design["rows"]) + 0.27
    core_area = (core_right - core_left) * (core_top - core_bottom)
    cell_area = 0.0
    unplaced = []
    for name, master, x, y, orientation in design["components"]:
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    faults = [] if abs(utilization - UTILIZATION) <= arguments.tolerance else [
        f"utilization {utilization:.1f}% is outside {UTILIZATION:.0f} +- {arguments.tolerance:.0f}%"]
    faults += [f"{name} is not placed" for name in unplaced]
    report.verdict("utilization", faults, f"{utilization:.1f}% of {core_area:.0f} um2")

    # threshold mix: SLVT on at most 28% of the cells
    logic = [c for c in design["components"] if c[1].endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(c[1])]
    share = 100.0 * sum(1 for c in logic if c[1].endswith("_SL")) / max(len(logic), 1)
    report.verdict("slvt", [] if share <= SLVT_SHARE else [f"SLVT on {share:.1f}% of the cells"],
                   f"{share:.1f}% of {len(logic)} cells")

    # aspect ratio of the core
    ratio = (core_right - core_left) / (core_top - core_bottom)
    report.verdict("aspect", [] if 1.35 <= ratio <= 1.65 else [f"width over height {ratio:.2f}"], f"{ratio:.2f}:1")

    # banks: one row across the middle, mirrored pairs facing one channel, in the planned order
    banks = sorted((c for c in design["components"] if c[1] == BANK_MASTER), key=lambda c: c[2] or 0)
    faults = []
    if len(banks) != 8:
        faults.append(f"{len(banks)} banks placed, 8 expected")
    else:
        if len({bank[3] for bank in banks}) != 1:
            faults.append("banks are not in one row")
        height = sizes[BANK_MASTER][1]
        middle = banks[0][3] + height / 2
        if abs(middle - (core_bottom + core_top) / 2) > 2.0:
            faults.append(f"bank row centre {middle:.2f} is off the core's middle")
        order = [int(re.search(r"\[(\d+)\]", bank[0]).group(1)) for bank in banks]
        if order != BANK_ORDER:
            faults.append(f"bank order {order}, planned {BANK_ORDER}")
        channel = float(settings.get("BANK_CHANNEL", "0"))
        width = sizes[BANK_MASTER][0]
        for pair in range(4):
            west, east = banks[2 * pair], banks[2 * pair + 1]
            if west[4] != "FN" or east[4] != "N":
                faults.append(f"pair {pair} turned {west[4]} {east[4]}, pins must face each other (FN N)")
            gap = east[2] - (west[2] + width)
            if gap < LEAST_CHANNEL - 1e-6 or abs(gap - channel) > 0.01:
                faults.append(f"pair {pair} channel {gap:.3f} um, set {channel} um, least {LEAST_CHANNEL} um")
    report.verdict("banks", faults)

    # keep-outs: the channels and the bank halos hold no logic
    faults = []
    halo = 2.0
    channels = []
    if len(banks) == 8:
        bank_width, bank_height = sizes[BANK_MASTER]
        for pair in range(4):
            west, east = banks[2 * pair], banks[2 * pair + 1]
            channels.append((west[2] + bank_width, west[3], east[2], west[3] + bank_height))
    for name, master, x, y, orientation in design["components"]:
        if x is None or master == BANK_MASTER or PHYSICAL.match(master):
            continue
        width, height = placed_size(sizes, master, orientation)
        for left, bottom, right, top in channels:
            if x < right and left < x + width and y < top and bottom < y + height:
                faults.append(f"{name} in the channel at ({x:.2f}, {y:.2f})")
        for bank in banks:
            bank_width, bank_height = sizes[BANK_MASTER]
            if (x < bank[2] + bank_width + halo and bank[2] - halo < x + width
                    and y < bank[3] + bank_height + halo and bank[3] - halo < y + height):
                faults.append(f"{name} within the halo of {bank[0]}")
    report.verdict("keepouts", faults)

    # pin keep-out: no supply via with an M4 pad within 0.2 um of a bank's signal pins,
    # where the router's pin access wires would come too close to its M4 pad
    bank_lef = os.path.join(platform, "lef", BANK_MASTER + ".lef")
    pin_left, pin_bottom, pin_right, pin_top = read_bank_pins(bank_lef)
    bank_width, bank_height = sizes[BANK_MASTER]
    supply_vias = read_supply_vias(design["text"], design["unit"],
                                   read_tech_vias(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")))
    faults = []
    for name, master, x, y, orientation in banks:
        if orientation in ("FN", "MY"):
            column = (x + bank_width - pin_right, y + pin_bottom, x + bank_width - pin_left, y + pin_top)
        elif orientation == "N":
            column = (x + pin_left, y + pin_bottom, x + pin_right, y + pin_top)
        else:
            faults.append(f"{name} turned {orientation}, keep-out not derived")
            continue
        left, bottom, right, top = (column[0] - PIN_KEEPOUT, column[1] - PIN_KEEPOUT,
                                    column[2] + PIN_KEEPOUT, column[3] + PIN_KEEPOUT)
        for via, via_left, via_bottom, via_right, via_top in supply_vias:
            if via_left < right and left < via_right and via_bottom < top and bottom < via_top:
                faults.append(f"{via} at ({(via_left + via_right) / 2:.3f}, {(via_bottom + via_top) / 2:.3f})"
                              f" within {PIN_KEEPOUT} um of {name}'s signal pins")
    report.verdict("pin_keepout", faults, f"{len(supply_vias)} supply vias with an M4 pad")

    # pins: side by prefix, layers within the routing stack
    left, bottom, right, top = design["die"]
    faults = []
    top_index = LAYERS.index(TOP_LAYER)
    for name, (layers, location) in sorted(design["pins"].items()):
        if any(LAYERS.index(layer) > top_index for layer in layers if layer in LAYERS):
            faults.append(f"{name} on {layers}, above {TOP_LAYER}")
        if name in ("VDD", "VSS"):
            if set(layers) != {TOP_LAYER}:
                faults.append(f"supply pin {name} on {sorted(set(layers))}, expected {TOP_LAYER}")
            continue
        if location is None:
            faults.append(f"{name} has no place")
            continue
        pin_left, pin_bottom, pin_right, pin_top = location
        side = {pin_top == top: "north", pin_bottom == bottom: "south",
                pin_left == left: "west", pin_right == right: "east"}.get(True)
        for prefix, expected in PIN_SIDES:
            if name.startswith(prefix) and side != expected:
                faults.append(f"{name} on the {side} edge, expected {expected}")
    report.verdict("pins", faults, f"{len(design['pins'])} pins")

    # settings: routing layers and the partition's supply pins
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {TOP_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") != "M2":
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, expected M2")
    if settings.get("SCAN_CHAINS") != str(CHAINS):
        faults.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, expected {CHAINS}")
    report.verdict("layers", faults)

    # scan: four chains within one flop of each other, each opened by a lockup latch,
    # a latch at every change of clock, and every scan flop in exactly one chain
    chains = read_chains(arguments.chains)
    faults = []
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, {CHAINS} expected")
    lengths = [sum(1 for element in chain if element[0] == "flop") for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one flop")
    chained = []
    for index, chain in enumerate(chains):
        if not chain or chain[0][0] != "lockup":
            faults.append(f"chain {index} does not start with a lockup latch")
        domain = None
        for position, element in enumerate(chain):
            if element[0] != "flop":
                continue
            chained.append(element[1])
            if domain is not None and element[2] != domain and chain[position - 1][0] != "lockup":
                faults.append(f"chain {index} changes clock at {element[1]} without a lockup latch")
            domain = element[2]
    scan_flops = sorted(c[0] for c in design["components"] if c[1].startswith("SDFH"))
    if sorted(chained) != scan_flops:
        missing = sorted(set(scan_flops) - set(chained))
        faults.append(f"{len(scan_flops)} scan flops placed, {len(chained)} chained; not chained: {missing[:5]}")
    report.verdict("scan", faults, f"lengths {lengths}")

    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
