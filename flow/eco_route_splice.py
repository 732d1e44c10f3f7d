#!/usr/bin/env python3
"""Splice the routed nets of the patch into the unrouted DEF.

  eco_route_splice.py UNROUTED.def ROUTED.def NETS.txt OUT.def [ANCHORS.tsv]

Each net of NETS.txt takes its entry from ROUTED.def. Each net of
ANCHORS.tsv keeps its old wires and gets the wires of its branch net
(NAME__branch) of ROUTED.def added.
"""

import re
import sys


def net_entries(lines):
    """Index of each net's first and last line in the NETS section."""
    entries = {}
    inside = False
    start = name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main(argv):
    if len(argv) not in (5, 6):
        raise SystemExit(__doc__)
    unrouted = open(argv[1]).read().split("\n")
    routed = open(argv[2]).read().split("\n")
    names = [name for name in open(argv[3]).read().split() if name]
    unrouted_entries = net_entries(unrouted)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in names:
        escaped = name
        if escaped not in unrouted_entries:
            raise SystemExit(f"net {name} is not in {argv[1]}")
        if escaped not in routed_entries:
            raise SystemExit(f"net {name} is not a regular net of {argv[2]}")
        first, last = routed_entries[escaped]
        block = routed[first:last + 1]
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", " ".join(block).split("+")[0]))
        if pins > 1 and not any("ROUTED" in line for line in block):
            raise SystemExit(f"net {name} has {pins} pins and no wires in {argv[2]}")
        replacements[unrouted_entries[escaped]] = block

    # BRANCHES
    branches = []
    if len(argv) == 6:
        branches = [line.split("\t")[0] for line in open(argv[5]).read().split("\n") if line.strip()]
    for name in branches:
        branch = f"{name}__branch"
        if name not in unrouted_entries or branch not in routed_entries:
            raise SystemExit(f"branch of {name} is missing")
        first, last = routed_entries[branch]
        text = "\n".join(routed[first:last + 1])
        match = re.search(r"\+ ROUTED (.*);\s*$", text, flags=re.S)
        if not match or "+ " in match.group(1):
            raise SystemExit(f"{branch} has no plain wiring in {argv[2]}")
        first, last = unrouted_entries[name]
        block = unrouted[first:last + 1]
        if not any("+ ROUTED" in line for line in block):
            raise SystemExit(f"net {name} has no wires to keep in {argv[1]}")
        block[-1] = block[-1].rstrip().rstrip(";").rstrip()
        block.append("      NEW " + match.group(1).strip() + " ;")
        replacements[(first, last)] = block
    output = []
    skip_until = -1
    starts = {first: (last, block) for (first, last), block in replacements.items()}
    for index, line in enumerate(unrouted):
        if index <= skip_until:
            continue
        if index in starts:
            last, block = starts[index]
            output.extend(block)
            skip_until = last
            continue
        output.append(line)
    with open(argv[4], "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replacements) - len(branches)} nets routed and {len(branches)} branches added into {argv[4]}")


if __name__ == "__main__":
    main(sys.argv)
