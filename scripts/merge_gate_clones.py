#!/usr/bin/env python3
"""Merge the clock-gate clones that the clock tree made, for equivalence.

  merge_gate_clones.py IN.v OUT.v

The tree builder clones a clock gate into one copy per region (NAME_region_K),
each with the original's enable and test enable. The equivalence checker
cannot pair such clones with the one gate of the RTL, so in a copy of the
netlist every clone is removed and its gated clock net joins the original's.
A clone whose enables do not come from the original's, through buffers
only, stops the script.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(ICG\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
BUFFER = re.compile(r"^\s*(?:BUF|HB)\w+\s+(?:\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)


def pins(text):
    return dict(re.findall(r"\.(\w+)\(([^()]*?)\)", text))


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    netlist = open(argv[1]).read()
    buffered = {}
    for match in BUFFER.finditer(netlist):
        connections = pins(match.group(1))
        # An unused spare buffer has its output open.
        if "Y" not in connections:
            continue
        buffered[connections["Y"].strip()] = connections["A"].strip()

    def source(net):
        net = net.strip()
        for _ in range(64):
            if net not in buffered:
                return net
            net = buffered[net]
        raise SystemExit(f"buffer loop at {net}")

    gates = {}
    for match in INSTANCE.finditer(netlist):
        gates[match.group(2).lstrip("\\")] = (match, pins(match.group(3)))
    renames = {}
    removed = []
    for name, (match, connections) in gates.items():
        base = re.fullmatch(r"(.+)_region_\d+", name)
        if not base:
            continue
        if base.group(1) not in gates:
            raise SystemExit(f"clone {name} has no original {base.group(1)}")
        original = gates[base.group(1)][1]
        for pin in ("ENA", "SE"):
            if source(connections.get(pin, "")) != source(original.get(pin, "")):
                raise SystemExit(f"clone {name} pin {pin} is on {connections.get(pin)}, "
                                 f"the original's on {original.get(pin)}")
        renames[connections["GCLK"].strip()] = original["GCLK"].strip()
        removed.append(match)
    for match in sorted(removed, key=lambda item: item.start(), reverse=True):
        netlist = netlist[:match.start()] + netlist[match.end():]
    for old, new in renames.items():
        netlist = re.sub(rf"^\s*wire\s+{re.escape(old)}\s*;\s*\n", "", netlist, flags=re.M)
        netlist = re.sub(rf"(?<![\w\\]){re.escape(old)}(?!\w)", new, netlist)
    with open(argv[2], "w") as handle:
        handle.write(netlist)
    print(f"merge_gate_clones: {len(removed)} clones merged into their originals")


if __name__ == "__main__":
    main(sys.argv)
