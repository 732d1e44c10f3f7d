#!/usr/bin/env python3

import re
import sys

USAGE = "usage: gate_spare_flops.py EDITS.tsv SYNTH.v NETLIST.v MIDDLE.v"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\)")
BUFFER = re.compile(r"^(BUF|HB)")
GATE = re.compile(r"^ICG")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# NETLIST READING
def instances(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) == "module":
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).lstrip("\\").rstrip()] = (match.group(1), connections, match)
    return cells


def drivers_and_readers(cells):
    drivers = {}
    readers = {}
    for name, (_, connections, _) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                readers.setdefault(net, []).append((name, pin))
    return drivers, readers


# EDIT LIST
def read_edits(path):
    flops = {}
    gates = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            continue
        if fields[0] == "flop":
            flops[fields[1]] = fields[3]
        elif fields[0] == "gate":
            gates.add(fields[1])
    return flops, gates


# GATED REGISTERS
# The synthesized patched netlist tells which clock gate, if any, clocks each
# register that a spare flop holds.
def gated_registers(registers, synth_cells):
    gclk_of = {}
    for name, (cell, connections, _) in synth_cells.items():
        if GATE.match(cell):
            gclk_of[connections["GCLK"]] = name
    gated = {}
    for register in registers:
        if register not in synth_cells:
            raise SystemExit(f"{register}: not in the synthesized netlist")
        clock = synth_cells[register][1].get("CLK", "")
        if clock in gclk_of:
            gated[register] = gclk_of[clock]
    return gated


# ENABLE COPIES
# The patch may read the gate's enable before or after the buffers that
# layout added, so every net of that buffer tree counts as the enable.
def enable_nets(net, cells, drivers, readers):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None or not BUFFER.match(cells[driver][0]):
            break
        net = cells[driver][1]["A"]
    else:
        raise SystemExit(f"buffer loop at {net}")
    tree = {net}
    pending = [net]
    while pending:
        for reader, pin in readers.get(pending.pop(), []):
            cell, connections, _ = cells[reader]
            if BUFFER.match(cell) and pin == "A" and connections.get("Y"):
                if connections["Y"] not in tree:
                    tree.add(connections["Y"])
                    pending.append(connections["Y"])
    return tree


# PATCH CONES
def cone(net, patch_cells, cells, drivers):
    found = set()
    pending = [net]
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver not in patch_cells or driver in found:
            continue
        found.add(driver)
        for pin, input_net in cells[driver][1].items():
            if pin not in OUTPUTS:
                pending.append(input_net)
    return found


def main(argv):
    if len(argv) != 5:
        raise SystemExit(USAGE)
    flops, patch_cells = read_edits(argv[1])
    registers = {register.lstrip("\\") for register in flops.values()}
    gated = gated_registers(registers, instances(open(argv[2]).read()))

    netlist = open(argv[3]).read()
    cells = instances(netlist)
    drivers, readers = drivers_and_readers(cells)

    clock_edits = {}
    tie_edits = {}
    cone_owner = {}
    for register, gate in sorted(gated.items()):
        if register not in cells:
            raise SystemExit(f"{register}: no such flop in {argv[3]}")
        if gate not in cells or not GATE.match(cells[gate][0]):
            raise SystemExit(f"{gate}: no such clock gate in {argv[3]}")
        gate_pins = cells[gate][1]
        enables = enable_nets(gate_pins["ENA"], cells, drivers, readers)
        clock_edits[register] = gate_pins["GCLK"]
        for name in cone(cells[register][1]["D"], patch_cells, cells, drivers):
            cone_owner.setdefault(name, set()).add(gate)
            for pin, net in cells[name][1].items():
                if pin not in OUTPUTS and net in enables:
                    tie_edits.setdefault(name, set()).add(pin)

    # A tied cell that also fed logic outside the gated flops' cones would
    # change that logic too, so such a patch stops the script.
    for name in tie_edits:
        pending = [name]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, net in cells[current][1].items():
                if pin not in OUTPUTS:
                    continue
                for reader, reader_pin in readers.get(net, []):
                    if reader in gated and reader_pin == "D" and gated[reader] in cone_owner[name]:
                        continue
                    if reader in cone_owner and cone_owner[reader] == cone_owner[name]:
                        pending.append(reader)
                        continue
                    raise SystemExit(f"{name}: its enable input is tied, but it also drives {reader} pin {reader_pin}")

    edits = []
    for register, clock in clock_edits.items():
        edits.append((register, {"CLK": clock}))
    for name, tied in tie_edits.items():
        edits.append((name, {pin: "1'b1" for pin in tied}))
    for name, changes in sorted(edits, key=lambda item: cells[item[0]][2].start(), reverse=True):
        match = cells[name][2]
        text = match.group(0)
        for pin, net in changes.items():
            text, count = re.subn(rf"\.{pin}\([^()]*?\)", f".{pin}({net})", text)
            if count != 1:
                raise SystemExit(f"{name}: pin {pin} found {count} times")
        netlist = netlist[:match.start()] + text + netlist[match.end():]
    open(argv[4], "w").write(netlist)
    print(f"gate spare flops: {len(clock_edits)} behind their gates, "
          f"{sum(len(tied) for tied in tie_edits.values())} enable pins tied high")


if __name__ == "__main__":
    main(sys.argv)
