#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, as an edit list.

  eco_cones.py BASE.v PATCHED.v OUT.tsv LIBERTY_AND_LEF...

Both netlists are simulated on the same random values of every register
output and input port, 256 patterns at once. A register is changed when its
next state differs between them on any pattern, or when it is new. The edit
list holds the patched netlist's fan-in cones of the changed registers, down
to registers, macros, clock gates and ports, which the edit stage copies
into the layout.
"""

import gzip
import hashlib
import re
import sys

PATTERNS = 256
MASK = (1 << PATTERNS) - 1

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE_AND_FLAVOUR = re.compile(r"(x[0-9p]+)?_ASAP7_75t_(L|R|SL)$")


# LEF PIN DIRECTIONS
def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# LIBERTY FUNCTIONS
def read_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions[cell][pin] = compile(expression.strip(), f"{cell}.{pin}", "eval")
    return functions


def pattern_of(text):
    value = 0
    for index in range(PATTERNS // 256):
        value = (value << 256) | int(hashlib.sha256(f"{index} {text}".encode()).hexdigest(), 16)
    return value & MASK


# NETLIST
def bits(name, width):
    if width is None:
        return [name]
    low, high = sorted(width)
    return [f"{name}[{i}]" for i in range(low, high + 1)]


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return text
    if text.startswith("\\"):
        return text[1:].split()[0]
    match = re.fullmatch(r"(\S+?)\s*(\[\s*\d+\s*\])?", text)
    if not match:
        raise SystemExit(f"unparsed net '{text}'")
    return match.group(1) + (match.group(2).replace(" ", "") if match.group(2) else "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        raise SystemExit(f"{path}: no module")
    body = module.group(3)
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, flags=re.S)
        if match:
            width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
            for name in match.group(5).split(","):
                for bit in bits(name.strip(), width):
                    ports[bit] = match.group(1)
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", flags=re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
            if statement.startswith("assign"):
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = pattern.match(statement)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections, flags=re.S):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                items = [item for item in net.strip("{} \n").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
            else:
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, directions, functions):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"{path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
        self.directions = directions
        self.functions = functions
        self.values = {}

    def is_boundary(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        driver = self.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} has no driver")
        kind, name, pin = driver
        if kind == "port":
            result = pattern_of(f"port {name}")
        elif self.is_boundary(name):
            result = pattern_of(f"cell {name} {pin}")
        else:
            master = self.instances[name][0]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no Liberty function for {master} pin {pin}")
            inputs = {input_pin: self.value(input_net) for input_pin, input_net in self.inputs(name).items()}
            result = eval(function, {"MASK": MASK}, inputs) & MASK
        self.values[net] = result
        return result

    def registers(self):
        return {name: pins for name, (master, pins) in self.instances.items()
                if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram"))}


def main(argv):
    if len(argv) < 5:
        raise SystemExit(__doc__)
    sys.setrecursionlimit(100000)
    libraries = [path for path in argv[4:] if re.search(r"\.lib(\.gz)?$", path)]
    directions = read_directions([path for path in argv[4:] if path.endswith(".lef")])
    functions = read_functions(libraries)
    base = Netlist(argv[1], directions, functions)
    patched = Netlist(argv[2], directions, functions)

    # CHANGED REGISTERS
    base_registers = base.registers()
    changed, new = [], []
    for name, pins in sorted(patched.registers().items()):
        if name not in base_registers:
            new.append(name)
        elif patched.value(pins["D"]) != base.value(base_registers[name]["D"]):
            changed.append(name)
    removed = sorted(set(base_registers) - set(patched.registers()))
    if removed:
        raise SystemExit(f"registers removed by the patch: {removed[:10]}")

    # CONES
    copied, boundary = set(), {}
    stack = [patched.registers()[name]["D"] for name in changed + new]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, name, pin = patched.driver[net]
        if kind == "port":
            boundary[net] = f"port {name}"
        elif patched.is_boundary(name) and name not in new:
            boundary[net] = f"cell {name} {pin}"
        else:
            copied.add(name)
            if name not in new:
                stack.extend(patched.inputs(name).values())

    # EDIT LIST
    net_ids = {}

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = f"eco_net_{len(net_ids)}"
        return net_ids[net]

    lines = [f"# generated by flow/eco_cones.py from {argv[1]} and {argv[2]}; do not edit"]
    for name in changed:
        lines.append(f"changed\t{name}")
    for name in new:
        lines.append(f"new\t{name}")
    cell_ids = {}
    for name in sorted(copied):
        master, pins = patched.instances[name]
        cell_ids[name] = name if name in new else f"eco_cell_{len(cell_ids)}"
        lines.append(f"cell\t{cell_ids[name]}\t{master}\t{name}")
        for pin, net in sorted(pins.items()):
            if name in new and pin == "CLK":
                lines.append(f"clock\t{cell_ids[name]}\t{pin}\t{patched.driver[net][1]}")
                continue
            lines.append(f"pin\t{cell_ids[name]}\t{pin}\t{net_id(net)}")
    for net, source in sorted(boundary.items()):
        lines.append(f"boundary\t{net_id(net)}\t{source}")
    for name in changed:
        lines.append(f"load\t{name}\tD\t{net_id(patched.registers()[name]['D'])}")
    with open(argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    gates = len(copied) - len(new)
    print(f"cones: {len(changed)} changed and {len(new)} new registers, {gates} gates copied, "
          f"{len(boundary)} boundary nets")
    for name in changed:
        print(f"changed {name}")


if __name__ == "__main__":
    main(sys.argv)
