#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")
FLIP = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}


class TraceError(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1].lower()
            elif words[0] == "END" and words[1] == macro:
                macro = pin = None
    return directions


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.connections = {}

    def bits(self, name):
        """the bits of a bus, most significant first, as a concatenation lists them"""
        if name not in self.ranges:
            return [name]
        left, right = self.ranges[name]
        step = -1 if left >= right else 1
        return [f"{name}[{index}]" for index in range(left, right + step, step)]


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
        module = Module(unescape(match.group(1)))
        statements = match.group(2).split(";")[1:]
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                names = tokens[1:]
                bus = None
                if names[0] == "[":
                    bus = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (unescape(name) for name in names if name != ","):
                    if bus:
                        module.ranges[name] = bus
                    if tokens[0] != "wire":
                        module.ports[name] = tokens[0]
                continue
            if tokens[0] == "assign":
                raise TraceError(f"{path}: an assign statement is not read: {statement.strip()}")
            instance = unescape(tokens[1])
            module.cells[instance] = tokens[0]
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement):
                nets = [token for token in TOKEN.findall(expression) if token not in "{},"]
                if not all(net.startswith("\\") or re.fullmatch(r"[\w$]+(\[\d+\])?|\d+'\w+", net) for net in nets):
                    raise TraceError(f"{path}: connection of {instance}/{pin} not read: {expression.strip()}")
                pins[pin] = nets
            module.connections[instance] = pins
        modules[module.name] = module
    return modules


class Design:
    """one module's connectivity, pin by pin and bit by bit"""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.net = {}
        self.driver = {}
        for name, kind in module.ports.items():
            if kind == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", bit)
        for instance, pins in module.connections.items():
            cell = module.cells[instance]
            if cell not in directions:
                raise TraceError(f"no view gives the pins of {cell} ({instance})")
            for pin, expression in pins.items():
                nets = []
                for token in map(unescape, expression):
                    nets.extend([None] if "'" in token else module.bits(token))
                names = [pin] if len(nets) == 1 and pin in directions[cell] else \
                    [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                for name, net in zip(names, nets):
                    self.net[(instance, name)] = net
                    if net is not None and directions[cell].get(re.sub(r"\[\d+\]$", "", name)) == "output":
                        self.driver[net] = (instance, name)

    def cell(self, instance):
        return self.module.cells[instance]

    def source(self, net, what):
        """driver of a net through buffers and inverters, and the number of inverters passed"""
        inversions = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                raise TraceError(f"{self.module.name}: {what} has no driver")
            if driver[0] != "port" and self.cell(driver[0]).startswith(("BUF", "HB", "INV", "CKINV")):
                inversions += "INV" in self.cell(driver[0])
                net = self.net.get((driver[0], "A"))
                continue
            return driver, inversions
        raise TraceError(f"{self.module.name}: {what} is driven through a loop")

    def pin_source(self, instance, pin):
        return self.source(self.net.get((instance, pin)), f"{instance}/{pin}")

    def clock(self, instance, pin):
        """clock port behind a clock pin, through buffers, inverters and clock gates"""
        inversions = 0
        for _ in range(64):
            driver, passed = self.pin_source(instance, pin)
            inversions += passed
            if driver[0] == "port":
                return driver[1], inversions
            instance, pin = driver[0], "CLK"
            if not self.cell(instance).startswith("ICG"):
                raise TraceError(f"{self.module.name}: the clock of a scan element passes {self.cell(instance)} {instance}")
        raise TraceError(f"{self.module.name}: no clock port behind {instance}")

    def enable(self, instance, pin):
        driver, inversions = self.pin_source(instance, pin)
        if driver[0] != "port" or inversions % 2:
            raise TraceError(f"{self.module.name}: {instance}/{pin} does not follow an input port")
        return driver[1]


def element(design, instance, output):
    cell = design.cell(instance)
    pins = design.directions[cell]
    if "SI" in pins and "SE" in pins:
        kind, data = "flop", "SI"
        enable = design.enable(instance, "SE")
        if enable != "scan_en":
            raise TraceError(f"{design.module.name}: {instance}/SE follows {enable}, not scan_en")
    elif cell.startswith(("DLL", "DHL")) and output == "Q":
        kind, data = "lockup", "D"
    else:
        raise TraceError(f"{design.module.name}: a scan path passes {cell} {instance}/{output}")
    clock, inversions = design.clock(instance, "CLK")
    edge = "rise" if kind == "flop" else ("low" if cell.startswith("DLL") else "high")
    return {"kind": kind, "instance": instance, "cell": cell, "clock": clock,
            "edge": FLIP[edge] if inversions % 2 else edge, "inverting": output == "QN", "data": data}


def trace(design, out_port, partitions):
    """the path from a scan output port back to its scan input port: elements, partition entries and inverters"""
    path = []
    driver, inversions = design.source(out_port, out_port)
    path.append(inversions)
    for _ in range(1000000):
        if driver[0] == "port":
            return list(reversed(path)), driver[1]
        instance, pin = driver
        cell = design.cell(instance)
        if cell in partitions:
            inner_path, inner_in = trace(partitions[cell], pin, partitions)
            if design.enable(instance, "scan_en") != "scan_en":
                raise TraceError(f"{design.module.name}: {instance}/scan_en does not follow scan_en")
            clocks = {}
            for item in inner_path:
                if isinstance(item, dict):
                    if item["clock"] not in clocks:
                        clocks[item["clock"]] = design.clock(instance, item["clock"])
                    clock, passed = clocks[item["clock"]]
                    item.update(instance=f"{instance}/{item['instance']}", clock=clock,
                                edge=FLIP[item["edge"]] if passed % 2 else item["edge"])
            path.extend(reversed(inner_path))
            path.append({"kind": "partition", "instance": instance, "in": inner_in, "out": pin})
            driver, inversions = design.pin_source(instance, inner_in)
        else:
            item = element(design, instance, pin)
            path.append(item)
            driver, inversions = design.pin_source(instance, item["data"])
        path.append(inversions)
    raise TraceError(f"{design.module.name}: {out_port} runs through a loop")


def chain_lines(index, chain_in, out_port, path):
    flops = sum(1 for item in path if isinstance(item, dict) and item["kind"] == "flop")
    lockups = sum(1 for item in path if isinstance(item, dict) and item["kind"] == "lockup")
    lines = [f"chain {index} in {chain_in} out {out_port} length {flops} lockups {lockups}"]
    position = 0
    inverted = False
    for item in path:
        if not isinstance(item, dict):
            inverted ^= item % 2 == 1
        elif item["kind"] == "partition":
            lines.append(f"  partition {item['instance']} in {item['in']} out {item['out']}")
        else:
            position += item["kind"] == "flop"
            label = position if item["kind"] == "flop" else "-"
            lines.append(f"  {label} {item['kind']} {item['instance']} {item['cell']} {item['clock']} {item['edge']} "
                         f"{'-' if inverted else '+'}")
            inverted ^= item["inverting"]
    lines.append(f"end {out_port} {'-' if inverted else '+'}")
    return lines, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        directions = read_lef_directions(arguments.lef)
        partitions = {}
        if arguments.partition_netlist:
            inner = read_netlist(arguments.partition_netlist)
            directions.update({name: dict(module.ports) for name, module in inner.items()})
            partitions = {name: Design(module, directions) for name, module in inner.items()}
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise TraceError(f"{arguments.netlist} has no module {arguments.top}")
        design = Design(modules[arguments.top], directions)
        if design.module.ports.get("scan_out") != "output":
            raise TraceError(f"{arguments.top} has no scan_out port")
        outputs = sorted(design.module.bits("scan_out"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
        sources = " and ".join(filter(None, [arguments.netlist, arguments.partition_netlist]))
        lines = [f"# scan chains of {arguments.top}, traced from {sources}"]
        lengths = []
        for index, out_port in enumerate(outputs):
            path, chain_in = trace(design, out_port, partitions)
            if chain_in != f"scan_in[{index}]":
                raise TraceError(f"{out_port} starts at {chain_in}")
            chain, length = chain_lines(index, chain_in, out_port, path)
            if length == 0:
                raise TraceError(f"{out_port} passes no flop")
            lines.extend(chain)
            lengths.append(length)
        listed = {line.split()[2] for line in lines if line.split()[1:2] == ["flop"]}
        expected = {instance for instance, cell in design.module.cells.items() if "SI" in directions[cell]}
        for instance, cell in design.module.cells.items():
            if cell in partitions:
                cells = partitions[cell].module.cells
                expected |= {f"{instance}/{name}" for name, kind in cells.items() if "SI" in directions[kind]}
        if expected - listed:
            raise TraceError(f"{len(expected - listed)} scan flops are on no chain, {sorted(expected - listed)[0]} among them")
    except (TraceError, OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"scan chains: {arguments.top} has {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
