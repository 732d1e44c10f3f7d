#!/usr/bin/env python3
"""Cones of a functional patch, cut at nets that the base netlist has.

  eco_cones.py BASE.v PATCHED.v CONE.v PORTS.tsv [--avoid BASE.def] LIBERTY_AND_LEF...

Both synthesized netlists are simulated on the same values of every register
output and input port. A register is changed when its next state differs
between them on any pattern, or when it is new. The patched netlist's fan-in
cone of each such register is cut where a net has the same function in the
base, and the cone between is written as a module of its own (CONE.v), whose
ports PORTS.tsv ties to pins of the base layout. The patterns only propose
cuts: each is taken once an SMT solver (z3) proves it for every value of the
registers and ports, and a changed register's or-ed terms likewise. With --avoid, no cut is
made on a net that BASE.def routes on M6 or above where another net of the
same function will do, since a metal-only patch leaves those layers alone.
"""

import gzip
import hashlib
import random
import re
import subprocess
import sys

# Each block of patterns draws its ones at its own rate, so that rare
# decodes (a register address, a strobe with a clear) are met too.
BLOCK = 2048
RATES = [(1, 2), (1, 4), (3, 4), (1, 8), (7, 8), (1, 16), (15, 16), (1, 32), (31, 32), (1, 2)]
PATTERNS = BLOCK * len(RATES)
MASK = (1 << PATTERNS) - 1

# A cut net must take each value on this many patterns at least, because a
# near-constant net can match another one by chance. A term of a delta is
# only bounded, not matched, so rarer nets (register selects) may serve.
LEAST_EACH_WAY = 64
LEAST_EACH_WAY_TERM = 8

# Candidates of one function that are put to the solver for one patched net.
CANDIDATES_TRIED = 8

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
GENERATED = re.compile(r"^(_\d+_|net\d+)$")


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
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "MASK", expression).strip()


def verilog_expression(function, nets):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: nets[match.group(1)], expression)
    return expression.replace("MASK", "1'b1")


# FORMAL CHECK
# A cut found on the patterns is taken only once the solver proves it, since
# rare decodes (a register's write select) can match another net on every
# pattern drawn. Register outputs and ports of the two netlists, named alike,
# are the free inputs, so a proof holds for every state, reachable or not.
# The solver's resource limit is fixed, so a run repeats exactly; a query
# that runs out of it is no proof.
RLIMIT = 20000000
SOLVER = ["z3", "-in", "-smt2"]


def smt_expression(function, operands):
    """Liberty function (!, *, + and ^, in brackets) in SMT-LIB form."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|\S", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(not {primary()})"
        elif token == "(":
            result = either()
            if take() != ")":
                raise SystemExit(f"unparsed Liberty function '{function}'")
        elif token in ("0", "1"):
            result = "true" if token == "1" else "false"
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            if token not in operands:
                raise SystemExit(f"Liberty function '{function}' names an unknown pin {token}")
            result = operands[token]
        else:
            raise SystemExit(f"unparsed Liberty function '{function}'")
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def product():
        terms = [primary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    result = either()
    if peek() is not None:
        raise SystemExit(f"unparsed Liberty function '{function}'")
    return result


def symbol(text):
    return "|" + text.replace("|", "_").replace("\\", "_") + "|"


class Prover:
    """Combinational equivalence of nets of two netlists by an SMT solver."""

    def __init__(self, netlists):
        self.netlists = netlists
        self.defined = set()
        self.counts = {"proved": 0, "refuted": 0, "undecided": 0}
        try:
            self.process = subprocess.Popen(SOLVER, stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            text=True, bufsize=1)
        except OSError as error:
            raise SystemExit(f"the solver does not start: {error}")
        self.send(f"(set-option :print-success false)\n(set-option :rlimit {RLIMIT})")

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def term(self, tag, net):
        """Defines a net of netlist TAG and what it reads; returns its term."""
        netlist = self.netlists[tag]
        stack = [net]
        lines = []
        while stack:
            current = stack[-1]
            if current in ("1'b0", "1'b1"):
                stack.pop()
                continue
            key = (tag, current)
            if key in self.defined:
                stack.pop()
                continue
            kind, name, pin = netlist.driver.get(current, (None, None, None))
            if kind is None:
                raise SystemExit(f"{netlist.path}: net {current} has no driver")
            if kind == "port":
                shared = f"port {name}"
            elif kind == "cell" and netlist.is_boundary(name):
                shared = f"cell {name} {pin}"
            else:
                shared = None
            if shared is not None:
                if ("shared", shared) not in self.defined:
                    lines.append(f"(declare-const {symbol(shared)} Bool)")
                    self.defined.add(("shared", shared))
                lines.append(f"(define-fun {symbol(tag + ' ' + current)} () Bool {symbol(shared)})")
            elif kind == "alias":
                if name not in ("1'b0", "1'b1") and (tag, name) not in self.defined:
                    stack.append(name)
                    continue
                lines.append(f"(define-fun {symbol(tag + ' ' + current)} () Bool {self.reference(tag, name)})")
            else:
                inputs = netlist.inputs(name)
                missing = [input_net for input_net in inputs.values()
                           if input_net not in ("1'b0", "1'b1") and (tag, input_net) not in self.defined]
                if missing:
                    stack.extend(missing)
                    continue
                master = netlist.instances[name][0]
                function = netlist.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"no Liberty function for {master} pin {pin}")
                operands = {input_pin: self.reference(tag, input_net) for input_pin, input_net in inputs.items()}
                lines.append(f"(define-fun {symbol(tag + ' ' + current)} () Bool "
                             f"{smt_expression(function, operands)})")
            self.defined.add(key)
            stack.pop()
        if lines:
            self.send("\n".join(lines))
        return self.reference(tag, net)

    @staticmethod
    def reference(tag, net):
        if net in ("1'b0", "1'b1"):
            return "true" if net == "1'b1" else "false"
        return symbol(tag + " " + net)

    def equal(self, first, second, assumptions=()):
        """True only when the solver proves two terms equal, under the
        assumptions given."""
        assumed = "".join(f"(assert {assumption})\n" for assumption in assumptions)
        self.send(f"(push)\n{assumed}(assert (not (= {first} {second})))\n(check-sat)\n(pop)")
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.counts["proved"] += 1
            return True
        if answer == "sat":
            self.counts["refuted"] += 1
            return False
        if answer == "unknown":
            self.counts["undecided"] += 1
            return False
        raise SystemExit(f"the solver answered '{answer}'")

    def same_net(self, patched_net, base_net, inverted=False):
        first = self.term("patched", patched_net)
        second = self.term("base", base_net)
        return self.equal(first, f"(not {second})" if inverted else second)


def pattern_of(text):
    value = 0
    seed = int(hashlib.sha256(text.encode()).hexdigest(), 16)
    draw = random.Random(seed)
    for ones, out_of in RATES:
        block = 0
        # A rate of k/2^n comes from n fair draws combined bit by bit.
        bits = out_of.bit_length() - 1
        for position in range(bits):
            word = draw.getrandbits(BLOCK)
            block = (block | word) if (ones >> position) & 1 else (block & word)
        value = (value << BLOCK) | block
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
    aliases = {}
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
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed assign: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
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
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.ports, self.instances, self.aliases = read_netlist(path)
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
        for net, source in self.aliases.items():
            self.driver.setdefault(net, ("alias", source, None))
        self.directions = directions
        self.functions = functions
        self.compiled = {}
        self.values = {}

    def is_boundary(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"no Liberty function for {master} pin {pin}")
            self.compiled[key] = compile(python_expression(text), f"{master}.{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        # Iterative, since cones of the datapath run thousands of gates deep.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"{self.path}: net {current} has no driver")
            kind, name, pin = driver
            if kind == "port":
                self.values[current] = pattern_of(f"port {name}")
            elif kind == "alias":
                if name not in self.values and name not in ("1'b0", "1'b1"):
                    stack.append(name)
                    continue
                self.values[current] = self.value(name)
            elif self.is_boundary(name):
                self.values[current] = pattern_of(f"cell {name} {pin}")
            else:
                inputs = self.inputs(name)
                missing = [input_net for input_net in inputs.values() if input_net not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                values = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
                master = self.instances[name][0]
                self.values[current] = eval(self.function(master, pin), {"MASK": MASK}, values) & MASK
            stack.pop()
        return self.values[net]

    def depth(self, net):
        """Gates between a net and the registers and ports behind it."""
        if not hasattr(self, "depths"):
            self.depths = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.depths:
                stack.pop()
                continue
            kind, name, pin = self.driver.get(current, ("const", None, None))
            if kind == "alias":
                if name not in self.depths:
                    stack.append(name)
                    continue
                self.depths[current] = self.depths[name]
            elif kind != "cell" or self.is_boundary(name):
                self.depths[current] = 0
            else:
                inputs = list(self.inputs(name).values())
                missing = [input_net for input_net in inputs if input_net not in self.depths]
                if missing:
                    stack.extend(missing)
                    continue
                self.depths[current] = 1 + max([self.depths[input_net] for input_net in inputs], default=0)
            stack.pop()
        return self.depths[net]

    def registers(self):
        return {name: pins for name, (master, pins) in self.instances.items()
                if SEQUENTIAL.match(master) and not master.startswith(("ICG", "fakeram"))}


def cone_value(netlist, net, overrides):
    """Value of a net with some boundary nets forced, cone gates recomputed."""
    values = dict(overrides)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        kind, name, pin = netlist.driver.get(current, ("const", None, None))
        if kind != "cell" or netlist.is_boundary(name):
            values[current] = netlist.value(current)
            stack.pop()
            continue
        inputs = netlist.inputs(name)
        missing = [input_net for input_net in inputs.values() if input_net not in values]
        if missing:
            stack.extend(missing)
            continue
        master = netlist.instances[name][0]
        values[current] = eval(netlist.function(master, pin), {"MASK": MASK},
                               {input_pin: values[input_net] for input_pin, input_net in inputs.items()}) & MASK
        stack.pop()
    return values[net]


def new_support(netlist, net, new):
    """The new registers that a net's cone reaches."""
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        kind, name, pin = netlist.driver.get(current, ("const", None, None))
        if kind != "cell":
            continue
        if netlist.is_boundary(name):
            if name in new:
                found.add(name)
            continue
        stack.extend(netlist.inputs(name).values())
    return sorted(found)


def delta_patch(base, patched, register, new, functions, prover):
    """A changed register's next state as its old D net or-ed with terms.

    Where the new registers alone make the difference, the next state is
    the base's D net (o) or-ed with, for each set T of new registers, the
    AND of their outputs and one base net g_T (or the AND of two). Returns
    the terms, or None where that form does not fit."""
    old_net = base.registers()[register]["D"]
    old = base.value(old_net)
    target_net = patched.registers()[register]["D"]
    target = patched.value(target_net)
    support = new_support(patched, target_net, new)
    if not support or len(support) > 4 or old & ~target & MASK:
        return None
    outputs = {name: patched.registers()[name]["QN"] for name in support}

    def with_active(active):
        return cone_value(patched, target_net, {outputs[name]: (0 if name in active else MASK) for name in support})

    if with_active(()) != old:
        return None
    target_term = prover.term("patched", target_net)
    old_term = prover.term("base", old_net)
    output_terms = {name: prover.term("patched", outputs[name]) for name in support}

    def source_literal(source):
        source_kind, source_name, source_pin, inverted = source
        net = source_name if source_kind == "port" else base.instances[source_name][1][source_pin]
        literal = prover.term("base", net)
        return f"(not {literal})" if inverted else literal

    def proved(subset, sources_list):
        """The solver's proof that, with the new registers of SUBSET set and
        the others clear, the next state is the old one or-ed with the
        given terms' base nets."""
        assumptions = [f"(= {output_terms[name]} {'false' if name in subset else 'true'})" for name in support]
        products = [f"(and {' '.join(source_literal(source) for source in sources)})" for sources in sources_list]
        form = f"(or {old_term} {' '.join(products)})" if products else old_term
        return prover.equal(target_term, form, assumptions)

    if not proved((), []):
        return None
    terms = []
    subsets = [tuple(name for bit, name in enumerate(support) if mask >> bit & 1) for mask in range(1, 1 << len(support))]
    for subset in sorted(subsets, key=len):
        value = with_active(subset)
        covered = 0
        covering = []
        for names, sources, g_value in terms:
            if set(names) <= set(subset):
                covered |= g_value
                covering.append(sources)
        need = value & ~old & ~covered & MASK
        if not need and proved(subset, covering):
            continue
        upper = value | old
        # One base net, else a named net (a hook or register) and a second
        # base net. Of several that fit, those with the fewest ones are
        # tried first, since a term that only just covers the need is the
        # likeliest to be the designed one and not a chance fit of the
        # patterns; the first that the solver proves is taken.
        supersets = [(g_value, source, named) for g_value, source, named in functions if need & ~g_value & MASK == 0]
        fits = [(bin(g_value).count("1"), (source,), g_value) for g_value, source, named in supersets
                if g_value & ~upper & MASK == 0]
        if not fits:
            for first_value, first, named in supersets:
                if not named:
                    continue
                for second_value, second, _ in supersets:
                    both = first_value & second_value
                    if second != first and both & ~upper & MASK == 0:
                        fits.append((bin(both).count("1"), (first, second), both))
                if fits:
                    break
        found = None
        for _, sources, g_value in sorted(fits, key=lambda fit: fit[0])[:CANDIDATES_TRIED]:
            if proved(subset, covering + [sources]):
                found = (sources, g_value)
                break
        if not found:
            return None
        terms.append((subset, found[0], found[1]))
    return old_net, terms


def high_nets(def_path):
    """Nets with wires or vias on M6 and above in a DEF."""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    names = set()
    for entry in re.split(r"\n\s*- ", section)[1:]:
        if re.search(r"\b(M6|M7|M8|M9|V5|V6|V7|V8)\b|\bVIA(5|6|7|8)", entry):
            names.add(entry.split()[0].replace("\\", ""))
    return names


def main(argv):
    avoid = set()
    if "--avoid" in argv:
        index = argv.index("--avoid")
        avoid = high_nets(argv[index + 1])
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 6:
        raise SystemExit(__doc__)
    libraries = [path for path in argv[5:] if re.search(r"\.lib(\.gz)?$", path)]
    directions = read_directions([path for path in argv[5:] if path.endswith(".lef")])
    functions = read_functions(libraries)
    base = Netlist(argv[1], directions, functions)
    patched = Netlist(argv[2], directions, functions)

    # CHANGED REGISTERS
    base_registers = base.registers()
    patched_registers = patched.registers()
    changed, new = [], []
    for name, pins in sorted(patched_registers.items()):
        if name not in base_registers:
            new.append(name)
        elif patched.value(pins["D"]) != base.value(base_registers[name]["D"]):
            changed.append(name)
    # The layout's spare flops are not in the RTL.
    removed = sorted(name for name in set(base_registers) - set(patched_registers) if not name.startswith("spare_"))
    if removed:
        raise SystemExit(f"registers removed by the patch: {removed[:10]}")

    # BASE FUNCTIONS
    # Every net of the base that a gate drives, by its function. Candidates
    # of one function are tried in order: nets not routed above M5 first
    # (with --avoid), then those fewest gates from the registers, and a
    # named net before a made-up one, so that a hook wins over a gate that
    # happens to match it and no long path that is logically idle comes
    # into the patch. A named net of the base is also a candidate for the
    # patched net of the same name whatever its patterns, as a hook's name
    # and a proof together identify it.
    by_value = {}
    by_name = {}
    order = sorted(base.driver, key=lambda net: (net in avoid, base.depth(net), bool(GENERATED.match(net)), net))
    for net in order:
        kind, name, pin = base.driver[net]
        if kind != "cell" or base.is_boundary(name):
            continue
        if not GENERATED.match(net):
            by_name[net] = (name, pin, net)
        value = base.value(net)
        ones = bin(value).count("1")
        # A named net (a hook) may be rare, such as a register's write
        # select, since its name and function together identify it.
        least = LEAST_EACH_WAY if GENERATED.match(net) else LEAST_EACH_WAY_TERM
        if least <= ones <= PATTERNS - least:
            by_value.setdefault(value, []).append((name, pin, net))

    prover = Prover({"base": base, "patched": patched})

    def find_cut(net, inverses_too=True):
        """The first candidate base net proved equal to a patched net (or,
        where INVERSES_TOO, to its complement): ((cell, pin, net), inverted)."""
        value = patched.value(net)
        candidates = []
        if net in by_name:
            candidates.append((by_name[net], False))
        candidates += [(candidate, False) for candidate in by_value.get(value, [])]
        if inverses_too:
            candidates += [(candidate, True) for candidate in by_value.get(~value & MASK, [])]
        tried = set()
        for candidate, inverted in candidates:
            if (candidate, inverted) in tried:
                continue
            tried.add((candidate, inverted))
            if len(tried) > CANDIDATES_TRIED:
                break
            if prover.same_net(net, candidate[2], inverted):
                return candidate, inverted
        return None

    # DELTAS
    # A changed register whose next state only gains ones from the new
    # registers keeps its old D net and is or-ed with small terms, in place
    # of its whole cone.
    base_functions = []
    for net in sorted(base.driver, key=lambda net: (base.depth(net), bool(GENERATED.match(net)), net)):
        kind, name, pin = base.driver[net]
        if kind == "alias" or net in avoid:
            continue
        value = base.value(net)
        ones = bin(value).count("1")
        if not LEAST_EACH_WAY_TERM <= ones <= PATTERNS - LEAST_EACH_WAY_TERM:
            continue
        source = ("port", name, "-") if kind == "port" else ("cell", name, pin)
        named = not GENERATED.match(net)
        base_functions.append((value, source + (False,), named))
        base_functions.append((~value & MASK, source + (True,), named))
    deltas = {}
    for name in changed:
        delta = delta_patch(base, patched, name, new, base_functions, prover)
        if delta:
            deltas[name] = delta

    # CONES
    # A cut is a port, a register or macro output, a new register's output,
    # or a net whose function the base has. Every cut names the driver pin
    # of the base, which the layout keeps whatever the net is called there.
    cuts = {}
    inverses = {}
    gates = []
    seen = set()
    stack = [patched_registers[name]["D"] for name in changed + new if name not in deltas]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, name, pin = patched.driver[net]
        if kind == "port":
            cuts[net] = ("port", name, "-", "-")
            continue
        if kind == "alias":
            raise SystemExit(f"assign of {net} in the patched cone")
        if patched.is_boundary(name):
            if name in new:
                cuts[net] = ("new", name, pin, "-")
            elif name not in base.instances:
                raise SystemExit(f"cone reaches {name}, which the base lacks")
            elif base.instances[name][1].get(pin) in avoid and find_cut(net, inverses_too=False):
                (base_name, base_pin, base_net), _ = find_cut(net, inverses_too=False)
                cuts[net] = ("cell", base_name, base_pin, base_net)
            else:
                cuts[net] = ("cell", name, pin, "-")
            continue
        found = find_cut(net)
        if found:
            (base_name, base_pin, base_net), inverted = found
            if not inverted:
                cuts[net] = ("cell", base_name, base_pin, base_net)
            else:
                # The complement of a base net is cut there too, behind an
                # inverter of the cone, so that a select that the patched
                # netlist inverts is still read from the base's hook.
                cuts[f"inverse {net}"] = ("cell", base_name, base_pin, base_net)
                inverses[net] = f"inverse {net}"
            continue
        gates.append(name)
        stack.extend(patched.inputs(name).values())

    # ENABLES
    # A new register behind a clock gate goes to a spare flop on the free
    # clock, so the gate's enable is folded into its D input.
    clock_roots = {}
    enables = {}
    for name in new:
        net = patched_registers[name]["CLK"]
        for depth in range(16):
            kind, driver, pin = patched.driver[net]
            if kind == "port":
                clock_roots[name] = driver
                break
            master = patched.instances[driver][0]
            if master.startswith("ICG"):
                if name in enables:
                    raise SystemExit(f"{name} sits behind two clock gates")
                enable = patched.instances[driver][1]["ENA"]
                enables[name] = enable
                stack = [enable]
                while stack:
                    net_in = stack.pop()
                    if net_in in seen:
                        continue
                    seen.add(net_in)
                    kind_in, driver_in, pin_in = patched.driver[net_in]
                    value = patched.value(net_in)
                    if kind_in == "port":
                        cuts[net_in] = ("port", driver_in, "-", "-")
                    elif patched.is_boundary(driver_in):
                        cuts[net_in] = ("cell", driver_in, pin_in, "-")
                    elif find_cut(net_in, inverses_too=False):
                        (base_name, base_pin, base_net), _ = find_cut(net_in, inverses_too=False)
                        cuts[net_in] = ("cell", base_name, base_pin, base_net)
                    else:
                        gates.append(driver_in)
                        stack.extend(patched.inputs(driver_in).values())
                net = patched.instances[driver][1]["CLK"]
            elif re.match(r"^(BUF|HB|INV)", master):
                net = patched.inputs(driver)["A"]
            else:
                raise SystemExit(f"clock of {name} passes {master} {driver}")
        if name not in clock_roots:
            raise SystemExit(f"no clock port found for {name}")

    # The deltas' inputs are base pins and new register outputs.
    delta_inputs = {}
    for name, (old_net, terms) in deltas.items():
        kind, driver, pin = base.driver[old_net]
        key = f"base {driver} {pin}"
        cuts[key] = ("cell", driver, pin, old_net)
        inputs = [key]
        for names, sources, _ in terms:
            term_inputs = []
            for new_name in names:
                qn = patched_registers[new_name]["QN"]
                cuts[qn] = ("new", new_name, "QN", "-")
                term_inputs.append((qn, True))
            for source_kind, source_name, source_pin, inverted in sources:
                key = f"base {source_name} {source_pin}"
                cuts[key] = (source_kind, source_name, source_pin, "-")
                term_inputs.append((key, inverted))
            inputs.append(term_inputs)
        delta_inputs[name] = inputs

    # CONE MODULE
    identifiers = {}

    def identifier(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    # Patched nets of one function share the base pin that they are cut at.
    cut_ports = {}
    by_pin = {}
    for net in sorted(cuts):
        key = cuts[net][:3]
        if key not in by_pin:
            by_pin[key] = f"c{len(by_pin)}"
        cut_ports[net] = by_pin[key]
        identifiers[net] = by_pin[key]
    outputs = [(name, "changed") for name in changed] + [(name, "new") for name in new]
    lines = [f"// generated by flow/eco_cones.py from {argv[1]} and {argv[2]}",
             "module eco_cone ("]
    lines.append(",\n".join([f"  input  {port}" for port in by_pin.values()]
                            + [f"  output d{index}" for index in range(len(outputs))]))
    lines.append(");")
    body = []
    for name in sorted(set(gates)):
        master, pins = patched.instances[name]
        nets = {pin: identifier(net) for pin, net in pins.items()}
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                function = functions[master][pin]
                body.append(f"  assign {identifier(net)} = {verilog_expression(function, nets)};  // {master}")
    for net, key in sorted(inverses.items()):
        body.append(f"  assign {identifier(net)} = ~{identifier(key)};")
    wires = sorted(set(identifiers.values()) - set(cut_ports.values()), key=lambda text: int(text[1:]))
    lines += [f"  wire {wire};" for wire in wires]
    lines += body
    for index, (name, kind) in enumerate(outputs):
        if name in deltas:
            old_key, *terms = delta_inputs[name]
            products = [" & ".join(("~" if inverted else "") + identifier(key) for key, inverted in term)
                        for term in terms]
            lines.append(f"  assign d{index} = {identifier(old_key)} | " + " | ".join(f"({product})" for product in products) + ";")
            continue
        data = identifier(patched_registers[name]["D"])
        if name in enables:
            # QN is the register's only output, so the held value is ~QN.
            output = identifier(patched_registers[name]["QN"])
            lines.append(f"  assign d{index} = {identifier(enables[name])} ? {data} : ~{output};")
        else:
            lines.append(f"  assign d{index} = {data};")
    lines.append("endmodule")
    with open(argv[3], "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # PORTS
    with open(argv[4], "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {argv[1]} and {argv[2]}\n")
        handle.write("port\tkind\tinstance\tpin\tbase net\tclock\n")
        written = set()
        for net, port in cut_ports.items():
            if port in written:
                continue
            written.add(port)
            kind, name, pin, base_net = cuts[net]
            handle.write(f"{port}\t{kind}\t{name}\t{pin}\t{base_net}\t-\n")
        for index, (name, kind) in enumerate(outputs):
            handle.write(f"d{index}\t{kind}\t{name}\tD\t-\t{clock_roots.get(name, '-')}\n")

    print(f"cones: {PATTERNS} patterns, {len(changed)} changed and {len(new)} new registers, "
          f"{len(set(gates))} gates, {len(by_pin)} cuts")
    print(f"solver: {prover.counts['proved']} cuts and forms proved, {prover.counts['refuted']} refuted, "
          f"{prover.counts['undecided']} undecided (taken as refuted)")
    for name in changed:
        if name in deltas:
            old_net, terms = deltas[name]
            print(f"changed {name}: old D net {old_net} or-ed with {len(terms)} terms")
            for names, sources, _ in terms:
                print("        " + " & ".join(names) + " & "
                      + " & ".join(("~" if inverted else "") + f"{source_name}/{source_pin}"
                                   for _, source_name, source_pin, inverted in sources))
        else:
            print(f"changed {name}: whole cone")
    for name in new:
        print(f"new     {name} clock {clock_roots[name]}" + (f" enable {enables[name]}" if name in enables else ""))
    for net in sorted(cuts, key=lambda net: int(cut_ports[net][1:])):
        kind, name, pin, base_net = cuts[net]
        print(f"cut     {cut_ports[net]} {kind} {name} {pin} for {net}" + (f" (base net {base_net})" if base_net != "-" else ""))


if __name__ == "__main__":
    main(sys.argv)
