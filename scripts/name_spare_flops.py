#!/usr/bin/env python3
"""Give the spare flops that an ECO uses the names of their registers.

  name_spare_flops.py EDITS.tsv NETLIST.v OUT.v

EDITS.tsv is the ECO's edit list, whose 'flop' rows bind a spare flop to a
register of the patched RTL. The copy is for the equivalence job alone,
which pairs registers by name: the layout keeps the spare's name.
"""

import re
import sys


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    names = {}
    for line in open(argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0] == "flop":
            names[fields[1]] = fields[3]
    if not names:
        raise SystemExit(f"{argv[1]}: no spare flop is bound")
    netlist = open(argv[2]).read()
    for spare, register in names.items():
        pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s*\()")
        netlist, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", netlist)
        if count != 1:
            raise SystemExit(f"{spare}: found {count} times in {argv[2]}")
    open(argv[3], "w").write(netlist)
    print(f"name spare flops: {len(names)} renamed")


if __name__ == "__main__":
    main(sys.argv)
