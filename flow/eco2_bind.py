#!/usr/bin/env python3
"""Bind the mapped cone of a functional patch to free spares of the layout.

  eco2_bind.py [--blocks BLOCKS.tsv] PLACES.tsv PORTS.tsv MAPPED.v EDITS.tsv LEF...

Each gate of the mapped cone takes a free spare of its cell, and each new
register a free spare flop on its clock, so that the wire length of the
patch's nets, with long nets weighted up, is least. A net's length is its
spanning tree over routing distances: the patch is routed below M6, where
the horizontal layers M2 and M4 are blocked over every macro of
BLOCKS.tsv, so a wire crosses a macro's span only upright on M5 and goes
round it otherwise. A greedy start is improved by moves and swaps until
none pays. Spares with a pin under another net's wire are left out. The
edit list EDITS.tsv is what the edit stage carries out.
"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import read_directions, read_netlist  # noqa: E402

SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
LONG_NET_UM = 6.0

# Delay model of the binding, from the base's timing on extracted wires at
# SS: a spare x1 gate takes about 45 ps; the clock reaches the flops about
# 150 ps after its edge, net of setup and uncertainty. A net costs 3 ps a
# micron, its driver's delay and the slower edge at its loads together: on
# the routed patch of the 800 ps grade, a 50 um branch of the base's
# AND2x2 on cause_write added 83 ps there and 68 ps in the spare NAND2x1
# behind it.
PERIOD_PS = float(os.environ.get("CLK_PERIOD_PS", "800"))
CAPTURE_PS = 150.0
MARGIN_PS = 80.0
STAGE_PS = 45.0
STAGE_PS_PER_UM = 3.0
CUT_PS_PER_UM = 3.0
FLOP_PS = 400.0
LATE_WEIGHT = 200.0


def read_table(path):
    rows = []
    header = None
    for line in open(path):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        rows.append(dict(zip(header, fields)))
    return rows


class RouteDistance:
    """Rectilinear distances on a 1 um grid in which a horizontal step over
    a macro's box is barred and an upright one is not. Distances from a
    source are found by a breadth-first search once and kept."""

    def __init__(self, blocks, width, height):
        self.columns = int(width) + 2
        self.rows = int(height) + 2
        self.barred = bytearray(self.columns * self.rows)
        self.blocks = list(blocks)
        for x0, y0, x1, y1 in blocks:
            # A step from column i to i + 1 on row j is barred when it runs
            # inside the box; the box's own edges stay open.
            for j in range(max(0, int(y0) + 1), min(self.rows, int(-(-y1 // 1)))):
                if not y0 < j < y1:
                    continue
                for i in range(max(0, int(x0) - 1), min(self.columns - 1, int(x1) + 1)):
                    if i + 1 > x0 and i < x1:
                        self.barred[j * self.columns + i] = 1
        self.maps = {}

    def node(self, point):
        x = point[0]
        for x0, y0, x1, y1 in self.blocks:
            # A macro's own pin sits on its edge: its wire leaves sideways.
            if x0 <= x <= x1 and y0 < point[1] < y1:
                x = x0 - 1 if x - x0 <= x1 - x else x1 + 1
        i = min(self.columns - 1, max(0, int(round(x))))
        j = min(self.rows - 1, max(0, int(round(point[1]))))
        return j * self.columns + i

    def from_node(self, source):
        if source in self.maps:
            return self.maps[source]
        columns = self.columns
        size = columns * self.rows
        distance = [-1] * size
        distance[source] = 0
        frontier = [source]
        step = 0
        barred = self.barred
        while frontier:
            step += 1
            following = []
            for node in frontier:
                i = node % columns
                for other, open_step in ((node - columns, node >= columns),
                                         (node + columns, node + columns < size),
                                         (node - 1, i > 0 and not barred[node - 1]),
                                         (node + 1, i < columns - 1 and not barred[node])):
                    if open_step and distance[other] < 0:
                        distance[other] = step
                        following.append(other)
            frontier = following
        self.maps[source] = distance
        return distance

    def between(self, a, b, a_anchor=None):
        """Distance from point a to point b. A point may stand for a nearby
        anchor, such as its group's centre, whose search then serves."""
        anchor = a_anchor or a
        grid = self.from_node(self.node(anchor))[self.node(b)]
        if grid < 0:
            return float("inf")
        offset = abs(a[0] - anchor[0]) + abs(a[1] - anchor[1])
        return grid + offset + abs(b[0] - round(b[0])) + abs(b[1] - round(b[1]))


def spanning_length(points, distance):
    """Length of the least spanning tree over the points."""
    if len(points) < 2:
        return 0.0
    left = list(range(1, len(points)))
    best = {index: distance(points[0], points[index]) for index in left}
    total = 0.0
    while left:
        index = min(left, key=best.get)
        total += best[index]
        left.remove(index)
        for other in left:
            best[other] = min(best[other], distance(points[index], points[other]))
    return total


def main(argv):
    blocks = []
    if len(argv) > 2 and argv[1] == "--blocks":
        blocks = [(float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]), float(row["y1_um"]))
                  for row in read_table(argv[2])]
        argv = argv[:1] + argv[3:]
    if len(argv) < 6:
        raise SystemExit(__doc__)
    places = read_table(argv[1])
    ports = {row["port"]: row for row in read_table(argv[2])}
    directions = read_directions(argv[5:])
    _, instances, aliases = read_netlist(argv[3])

    # FIXED PINS
    fixed = {}
    arrivals = {}
    for row in places:
        if row["kind"] == "pin":
            fixed[row["name"]] = (float(row["x_um"]), float(row["y_um"]))
            arrivals[row["name"]] = float(row["arrival_ps"])
    free = collections.defaultdict(list)
    spare_places = {}
    spare_key = {}
    covered = 0
    for row in places:
        if row["kind"] != "spare":
            continue
        if row["net"] != "-":
            covered += 1
            continue
        key = row["cell"] if row["cell"] != SPARE_FLOP else (row["cell"], row["clock"])
        free[key].append(row["name"])
        spare_places[row["name"]] = (float(row["x_um"]), float(row["y_um"]))
        spare_key[row["name"]] = key

    # ITEMS
    # Gates of the mapped cone, and a flop for each new register.
    items = {}
    for name, (master, pins) in sorted(instances.items()):
        items[name] = master
    new_registers = {}
    for port, row in ports.items():
        if port.startswith("d") and row["kind"] == "new":
            item = f"flop {row['instance']}"
            items[item] = (SPARE_FLOP, row["clock"])
            new_registers[row["instance"]] = item
    for item, key in items.items():
        if len(free[key]) < sum(1 for other in items.values() if other == key):
            raise SystemExit(f"not enough free spares of {key}")

    # INVERTERS
    # A group holds two inverters but also two NAND2 and two NOR2, and the
    # cone needs many inverters (each new register gives only QN). An
    # inverter of the cone may therefore take a free NAND2 or NOR2 with both
    # inputs on its input net, so that it can stay next to its neighbours.
    inverter_hosts = [cell for cell in free if isinstance(cell, str) and cell.startswith(("NAND2x", "NOR2x"))]

    def compatible(item, spare):
        key = spare_key[spare]
        if key == items[item]:
            return True
        return isinstance(items[item], str) and items[item].startswith("INVx") and key in inverter_hosts

    def candidates(item):
        spares = list(free[items[item]])
        if isinstance(items[item], str) and items[item].startswith("INVx"):
            for cell in inverter_hosts:
                spares += free[cell]
        return spares

    def reserve_kept(item, spare):
        """A NAND2 or NOR2 goes to an inverter only while enough stay free
        for the cone's own gates of that cell."""
        key = spare_key[spare]
        if key == items[item]:
            return True
        needed = sum(1 for other in items if other not in bound and items[other] == key)
        left = sum(1 for other in free[key] if other not in taken)
        return left - 1 >= needed

    # NETS
    # Each net lists its pins as fixed places or items. A cut port of a new
    # register is that register's spare flop.
    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    nets = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            nets[resolve(net)].append(("item", name, pin, directions[master][pin]))
    for port, row in ports.items():
        net = resolve(port)
        if port.startswith("c"):
            if row["kind"] == "new":
                nets[net].append(("item", new_registers[row["instance"]], "QN", "OUTPUT"))
            else:
                nets[net].append(("fixed", port, None, "OUTPUT"))
        elif row["kind"] == "changed":
            nets[net].append(("fixed", port, None, "INPUT"))
        else:
            nets[net].append(("item", new_registers[row["instance"]], "D", "INPUT"))
    item_nets = collections.defaultdict(set)
    for net, pins in nets.items():
        for kind, name, pin, direction in pins:
            if kind == "item":
                item_nets[name].add(net)

    place_of = {}

    def position(kind, name):
        return fixed[name] if kind == "fixed" else place_of.get(name)

    # ROUTING DISTANCE
    # A spare's searches start at its group's centre.
    all_points = list(fixed.values()) + list(spare_places.values())
    route = RouteDistance(blocks, max(point[0] for point in all_points) + 20,
                          max(point[1] for point in all_points) + 20)
    group_members = collections.defaultdict(list)
    for row in places:
        if row["kind"] == "spare" and row["name"] in spare_places:
            group_members[row["group"]].append(spare_places[row["name"]])
    anchor_of = {}
    for row in places:
        if row["kind"] == "spare" and row["name"] in spare_places:
            members = group_members[row["group"]]
            anchor_of[spare_places[row["name"]]] = (sum(x for x, _ in members) / len(members),
                                                    sum(y for _, y in members) / len(members))
    pair_lengths = {}

    def distance(a, b):
        key = (a, b) if a <= b else (b, a)
        if key not in pair_lengths:
            first, second = key
            if anchor_of.get(first) is not None and anchor_of.get(first) == anchor_of.get(second):
                length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            else:
                length = route.between(first, second, anchor_of.get(first))
            pair_lengths[key] = length
        return pair_lengths[key]

    def net_length(net):
        points = [position(kind, name) for kind, name, _, _ in nets[net]]
        points = [point for point in points if point is not None]
        return spanning_length(points, distance)

    # A long net costs more than its length, since a spare's x1 drive then
    # gives a slow edge to every load.
    def net_cost(net):
        length = net_length(net)
        return length + length * length / LONG_NET_UM

    # TIMING ESTIMATE
    # Each stage takes a fixed delay and a delay per micron of the net it
    # drives. Cut nets start at the base's extracted arrival, spare flops
    # at a typical clock-to-output, and every D pin is due a period later.
    # A picosecond late weighs as much as 200 um of wire, so the binding
    # gives up wire length before it gives up a path.
    driver_of = {}
    for net, pins in nets.items():
        for kind, name, pin, direction in pins:
            if direction == "OUTPUT":
                driver_of[net] = (kind, name)
    gate_order = []
    done = {net for net, (kind, name) in driver_of.items() if kind == "fixed" or name.startswith("flop ")}
    remaining = [name for name in items if not name.startswith("flop ")]
    while remaining:
        ready = [name for name in remaining
                 if all(resolve(net) in done for pin, net in instances[name][1].items()
                        if directions[instances[name][0]][pin] != "OUTPUT")]
        if not ready:
            raise SystemExit("the mapped cone has a loop")
        for name in ready:
            gate_order.append(name)
            remaining.remove(name)
            for pin, net in instances[name][1].items():
                if directions[instances[name][0]][pin] == "OUTPUT":
                    done.add(resolve(net))
    output_net = {name: resolve(net) for name in gate_order for pin, net in instances[name][1].items()
                  if directions[instances[name][0]][pin] == "OUTPUT"}
    due = PERIOD_PS + CAPTURE_PS
    endpoints = [net for net, pins in nets.items()
                 for kind, name, pin, direction in pins if direction == "INPUT" and pin in (None, "D")]

    def late_cost():
        arrival = {}
        for net, (kind, name) in driver_of.items():
            if kind == "fixed":
                arrival[net] = arrivals[name] + CUT_PS_PER_UM * net_length(net)
            elif name.startswith("flop "):
                arrival[net] = FLOP_PS + STAGE_PS_PER_UM * net_length(net)
        for name in gate_order:
            inputs = [arrival[resolve(net)] for pin, net in instances[name][1].items()
                      if directions[instances[name][0]][pin] != "OUTPUT"]
            net = output_net[name]
            arrival[net] = max(inputs) + STAGE_PS + STAGE_PS_PER_UM * net_length(net)
        return sum(max(0.0, arrival[net] + MARGIN_PS - due) for net in endpoints), arrival

    def item_cost(*names):
        touched = set()
        for name in names:
            touched |= item_nets[name]
        return sum(net_cost(net) for net in touched) + LATE_WEIGHT * late_cost()[0]

    # GREEDY START
    # Items nearest the fixed pins go first, each to the free spare nearest
    # the mean of its placed neighbours.
    bound = {}
    taken = set()
    order = sorted(items, key=lambda name: -sum(1 for net in item_nets[name]
                                                 for kind, _, _, _ in nets[net] if kind == "fixed"))
    pending = list(order)
    while pending:
        best = None
        for name in pending:
            points = [position(kind, other) for net in item_nets[name]
                      for kind, other, _, _ in nets[net] if other != name]
            points = [point for point in points if point is not None]
            if points or best is None:
                best = (name, points)
                if points:
                    break
        name, points = best
        pending.remove(name)
        if points:
            target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        else:
            target = (sum(point[0] for point in fixed.values()) / len(fixed),
                      sum(point[1] for point in fixed.values()) / len(fixed))
        choices = [spare for spare in candidates(name) if spare not in taken and reserve_kept(name, spare)]
        spare = min(choices, key=lambda spare: route.between(spare_places[spare], target,
                                                             anchor_of[spare_places[spare]]))
        bound[name] = spare
        taken.add(spare)
        place_of[name] = spare_places[spare]

    # MOVES AND SWAPS
    start = sum(net_length(net) for net in nets)
    for round_number in range(50):
        improved = False
        for name in order:
            here = item_cost(name)
            best_move = None
            for spare in candidates(name):
                if spare == bound[name]:
                    continue
                owner = next((other for other, used in bound.items() if used == spare), None)
                old = bound[name]
                if owner is not None and not compatible(owner, old):
                    continue
                if owner is None:
                    place_of[name] = spare_places[spare]
                    delta = item_cost(name) - here
                    place_of[name] = spare_places[old]
                else:
                    before = item_cost(name, owner)
                    place_of[name], place_of[owner] = spare_places[spare], spare_places[old]
                    delta = item_cost(name, owner) - before
                    place_of[name], place_of[owner] = spare_places[old], spare_places[spare]
                if delta < -1e-6 and (best_move is None or delta < best_move[0]):
                    best_move = (delta, spare, owner)
            if best_move:
                _, spare, owner = best_move
                old = bound[name]
                bound[name] = spare
                place_of[name] = spare_places[spare]
                if owner is not None:
                    bound[owner] = old
                    place_of[owner] = spare_places[old]
                improved = True
        if not improved:
            break
    total = sum(net_length(net) for net in nets)

    # EDIT LIST
    net_ids = {}
    for net in sorted(nets):
        if net.startswith("c") and net in ports:
            net_ids[net] = net
        else:
            net_ids[net] = "eco2_" + net.strip("_").replace("[", "_").replace("]", "")
    lines = [f"# generated by flow/eco2_bind.py from {argv[1]}, {argv[2]} and {argv[3]}",
             "kind\tname\tpin\tvalue"]
    for port in sorted(ports, key=lambda port: (port[0], int(port[1:]))):
        row = ports[port]
        if port.startswith("c") and row["kind"] != "new":
            lines.append(f"cut\t{port}\t{row['pin']}\t{row['instance']}")
    for name in order:
        if name.startswith("flop "):
            register = name.split(" ", 1)[1]
            lines.append(f"flop\t{bound[name]}\t-\t{register}")
    for name in order:
        if name.startswith("flop "):
            continue
        master, pins = instances[name]
        host = spare_key[bound[name]]
        lines.append(f"gate\t{bound[name]}\t-\t{host}")
        if host != master:
            # An inverter on a NAND2 or NOR2: both inputs take its input.
            pins = {"A": pins["A"], "B": pins["A"], "Y": pins["Y"]}
        for pin, net in sorted(pins.items()):
            lines.append(f"pin\t{bound[name]}\t{pin}\t{net_ids[resolve(net)]}")
    for net, pins in sorted(nets.items()):
        for kind, name, pin, direction in pins:
            if kind == "item" and name.startswith("flop "):
                lines.append(f"pin\t{bound[name]}\t{pin}\t{net_ids[net]}")
            elif kind == "fixed" and direction == "INPUT":
                lines.append(f"load\t{ports[name]['instance']}\tD\t{net_ids[net]}")
    with open(argv[4], "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    print(f"bind: {len(items)} spares bound, {covered} covered spares left out, "
          f"patch wire length {start:.1f} um after the greedy start, {total:.1f} um bound")
    counts = collections.Counter(spare_key[bound[name]] if isinstance(spare_key[bound[name]], str)
                                 else spare_key[bound[name]][0] for name in items)
    print("spare cell\tused")
    for cell, count in sorted(counts.items()):
        print(f"{cell}\t{count}")
    late, arrival = late_cost()
    print(f"estimated latest D arrival {max(arrival[net] for net in endpoints):.1f} ps, due by {due:.1f} ps "
          f"({PERIOD_PS:.0f} ps period)")
    print("endpoint net	estimated arrival ps")
    for net in sorted(endpoints, key=lambda net: -arrival[net]):
        print(f"{net}\t{arrival[net]:.1f}")
    print("item\tspare\tx_um\ty_um\tnets um")
    for name in order:
        x, y = place_of[name]
        print(f"{name}\t{bound[name]}\t{x:.1f}\t{y:.1f}\t{item_cost(name):.1f}")


if __name__ == "__main__":
    main(sys.argv)
