#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and check them against the flow's chain list."""

import argparse
import collections
import re
import sys

from eco_table import read_table, used_spares

# Cell classes of the ASAP7 library, by the name ahead of the threshold suffix
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def cell_kind(cell):
    base = CELL_SUFFIX.sub("", cell)
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("SDF"):
        return "scan_flop"
    if base.startswith(("DFF", "DHL", "DLL")):
        return "plain_sequential"
    if base.startswith("ICG"):
        return "clock_gate"
    return "logic"


# Netlist reading

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        elif symbol is not None:
            yield ("sym", symbol)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"const:{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(format(int(digit, 16), "04b")) if digit not in "xz?" else [digit] * 4)]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(format(int(digit, 8), "03b")) if digit not in "xz?" else [digit] * 3)]
    else:
        value = int(digits)
        bits = list(format(value, f"0{width}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return [f"const:{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.directions.get(name) == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("eof", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise SyntaxError(f"{self.source}: expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "eof":
                raise SyntaxError(f"{self.source}: missing '{value}'")
            self.position += 1
        self.position += 1

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "num":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{value}[{msb}]"]
            return module.bits(value)
        raise SyntaxError(f"{self.source}: unexpected '{value}' in an expression")

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    item = self.take()
                    if item != ",":
                        module.port_order.append(item)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                declared = self.range()
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "tri", "reg"):
                self.skip_to(";")
            else:
                cell = word
                if self.peek()[1] == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        symbol = self.take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


# Connectivity of one module

class Instance:
    def __init__(self, cell, name, kind, pins):
        self.cell = cell
        self.name = name
        self.kind = kind
        self.pins = pins


class Netlist:
    """Drivers and loads of every net bit of one module, with assigns merged."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)

        self.instances = []
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for bit in module.port_bits("input"):
            self.drivers[self.find(bit)].append(("port", bit))
        for bit in module.port_bits("output"):
            self.loads[self.find(bit)].append(("port", bit))

        for cell, name, connections in module.instances:
            child = library.get(cell)
            kind = "module" if child else cell_kind(cell)
            pins = {}
            for pin, nets in connections.items():
                pin_bits = child.bits(pin) if child else [pin]
                if len(nets) != len(pin_bits):
                    if nets:
                        raise SyntaxError(f"{module.name}: {name}.{pin} joins {len(nets)} nets to {len(pin_bits)} bits")
                    continue
                for pin_bit, net in zip(pin_bits, nets):
                    pins[pin_bit] = self.find(net)
            instance = Instance(cell, name, kind, pins)
            self.instances.append(instance)
            for pin_bit, net in pins.items():
                if child:
                    output = child.directions.get(pin_bit.split("[")[0]) == "output"
                else:
                    output = pin_bit in OUTPUT_PINS
                (self.drivers if output else self.loads)[net].append((instance, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # a constant names the joined net, so that traces can stop at it
            if b.startswith("const:"):
                a, b = b, a
            self.parent[b] = a

    def net(self, bit):
        return self.find(bit)


# Analysis of one module, with the summaries of the modules it instantiates

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.clocks = collections.Counter()
        self.segments = []
        self.error = None


class Summary:
    """What a parent level needs of a module: its chains by input port and the
    ports that its clock and scan enable pins trace back to."""

    def __init__(self, name):
        self.name = name
        self.chains = {}
        self.scan_flops = 0
        self.plain_sequential = []
        self.enable_ports = collections.Counter()
        self.errors = []


def analyse(module, library, summaries, scan_in, scan_out, scan_enable, eco_spares=frozenset()):
    netlist = Netlist(module, library)
    summary = Summary(module.name)
    back_memo = {}

    def trace_back(net, stop_at_gates=False):
        """Follow a net back through buffers, inverters and clock gates to a port."""
        inversions = 0
        seen = set()
        while True:
            if net.startswith("const:"):
                return ("constant", net, inversions)
            if net in seen:
                return ("loop", net, inversions)
            seen.add(net)
            drivers = netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net, inversions)
            instance, pin = drivers[0]
            if instance == "port":
                return ("port", pin, inversions)
            if instance.kind in ("buffer", "inverter"):
                inversions += instance.kind == "inverter"
                net = instance.pins.get("A", "")
                continue
            if instance.kind == "clock_gate" and not stop_at_gates:
                net = instance.pins.get("CLK", "")
                continue
            return ("cell", f"{instance.name} ({instance.cell})", inversions)

    def clock_of(net):
        if net not in back_memo:
            back_memo[net] = trace_back(net)
        return back_memo[net]

    # scan enable of every clock gate and scan flop, and the non-scan registers
    for instance in netlist.instances:
        # Spare cells have every input tied until a change uses them
        name = instance.name.lstrip("\\")
        if name.startswith("spare_") and name not in eco_spares:
            continue
        if instance.kind == "plain_sequential":
            summary.plain_sequential.append(f"{instance.name} ({instance.cell})")
        if instance.kind not in ("clock_gate", "scan_flop"):
            continue
        summary.scan_flops += instance.kind == "scan_flop"
        root = trace_back(instance.pins.get("SE", ""), stop_at_gates=True)
        if root[0] == "port":
            summary.enable_ports[(root[1], root[2] % 2)] += 1
        else:
            summary.errors.append(f"SE of {instance.name} ({instance.cell}) comes from {root[0]} {root[1]}")
    for instance in netlist.instances:
        if instance.kind != "module":
            continue
        child = summaries[instance.cell]
        summary.scan_flops += child.scan_flops
        summary.plain_sequential += [f"{instance.name}/{name}" for name in child.plain_sequential]
        summary.errors += [f"{instance.name}/{error}" for error in child.errors]
        for (port, inverted), count in child.enable_ports.items():
            root = trace_back(instance.pins.get(port, ""), stop_at_gates=True)
            if root[0] == "port":
                summary.enable_ports[(root[1], (root[2] + inverted) % 2)] += count
            else:
                summary.errors.append(f"{count} scan enable pins of {instance.name} ({port}) come from {root[0]} {root[1]}")

    def successors(net):
        """Scan inputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                if load == "port":
                    if pin.split("[")[0] == scan_out:
                        found.append(("port", pin, inversions))
                elif load.kind in ("buffer", "inverter") and pin == "A":
                    pending.append((load.pins.get("Y", ""), inversions + (load.kind == "inverter")))
                elif load.kind == "scan_flop" and pin == "SI":
                    found.append(("flop", load, inversions))
                elif (load.kind == "logic" and CELL_SUFFIX.sub("", load.cell).startswith("AND2")
                      and pin in ("A", "B")):
                    # the gate that holds a scan output low while scan is off: the
                    # chain passes it only when its other input is the scan enable
                    other = load.pins.get("B" if pin == "A" else "A", "")
                    if trace_back(other, stop_at_gates=True) == ("port", scan_enable, 0):
                        pending.append((load.pins.get("Y", ""), inversions))
                elif load.kind == "module" and pin in summaries[load.cell].chains:
                    found.append(("module", (load, pin), inversions))
        return found

    used = set()
    used_segments = set()
    for start in module.port_bits("input"):
        if start.split("[")[0] != scan_in:
            continue
        chain = Chain(start)
        summary.chains[start] = chain
        net = netlist.net(start)
        while True:
            found = successors(net)
            if not found:
                chain.error = f"breaks after {len(chain.flops)} flops: net {net} reaches no scan input and no output"
                break
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else (item[1].name if item[0] == "flop" else item[1][0].name) for item in found)
                chain.error = f"forks after {len(chain.flops)} flops, to {names}"
                break
            kind, target, inversions = found[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = target
                break
            if kind == "flop":
                if target.name in used:
                    chain.error = f"meets {target.name} a second time"
                    break
                used.add(target.name)
                chain.flops.append(target.name)
                chain.inversions += 1
                root = clock_of(target.pins.get("CLK", ""))
                chain.clocks[root[1] if root[0] == "port" else f"{root[0]} {root[1]}"] += 1
                net = target.pins.get("QN", "")
                continue
            instance, pin = target
            child = summaries[instance.cell].chains[pin]
            if (instance.name, pin) in used_segments:
                chain.error = f"enters {instance.name} at {pin} a second time"
                break
            used_segments.add((instance.name, pin))
            chain.segments.append((instance.name, pin, child.end, len(child.flops)))
            if child.error or child.end is None:
                chain.error = f"inside {instance.name}, chain from {pin} {child.error}"
                break
            chain.flops += [f"{instance.name}/{name}" for name in child.flops]
            chain.inversions += child.inversions
            for port, count in child.clocks.items():
                root = clock_of(instance.pins.get(port, "")) if port in instance.pins else ("unconnected", port, 0)
                chain.clocks[root[1] if root[0] == "port" else f"{root[0]} {root[1]} (from {instance.name}/{port})"] += count
            net = instance.pins.get(child.end, "")
    return summary


# Chain lists of the flow

def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            index, count, names = int(fields[0]), int(fields[1]), fields[2:]
            if count != len(names):
                sys.exit(f"scan trace: {path} chain {index} gives {count} flops and names {len(names)}")
            chains[index] = names
    return chains


def read_series(path):
    series = {}
    with open(path) as listing:
        for line in listing:
            line = line.split("#")[0].split()
            if line:
                series[int(line[0])] = line[1]
    return series


def read_package(path):
    """Lengths and inversions by chain from an earlier run's package."""
    text = open(path).read()
    columns = {}
    for name in ("LENGTH", "INVERTS"):
        match = re.search(rf"localparam int {name} \[CHAINS\] = '\{{([^}}]*)\}}", text)
        if not match:
            sys.exit(f"scan trace: {path} has no {name}")
        columns[name] = [int(value) for value in match.group(1).split(",")]
    return dict(enumerate(zip(columns["LENGTH"], columns["INVERTS"])))


def chain_index(port_bit):
    match = re.search(r"\[(\d+)\]$", port_bit)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=FILE",
                        help="the flow's chain list of a module")
    parser.add_argument("--series", help="chains of the top that run through one instance's chains in order")
    parser.add_argument("--clocks", required=True, help="clock ports in the order the bench numbers them")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--last-not", help="pattern that no chain's last flop may match")
    parser.add_argument("--eco-table", help="table of a metal-only change; the top's spares that it names count as logic")
    parser.add_argument("--base-package", help="package of the base layout's chains, which each of the table's spare "
                        "flops lengthens by one flop and one inversion")
    parser.add_argument("--report", required=True)
    parser.add_argument("--package", required=True, help="SystemVerilog package of the expected chains")
    args = parser.parse_args()

    library = {}
    for path in args.netlists:
        with open(path) as source:
            library.update(Parser(source.read(), path).modules())
    if args.top not in library:
        sys.exit(f"scan trace: no module {args.top} in {' '.join(args.netlists)}")

    eco_spares = set()
    if args.eco_table:
        try:
            eco_spares = used_spares(read_table(args.eco_table))
        except (OSError, ValueError) as error:
            sys.exit(f"scan trace: {error}")

    # bottom-up over the hierarchy
    summaries = {}

    def visit(name, stack=()):
        if name in summaries:
            return
        if name in stack:
            sys.exit(f"scan trace: {name} instantiates itself")
        for cell, _, _ in library[name].instances:
            if cell in library:
                visit(cell, stack + (name,))
        summaries[name] = analyse(library[name], library, summaries, args.scan_in, args.scan_out, args.scan_enable,
                                  eco_spares if name == args.top else frozenset())

    visit(args.top)
    top = summaries[args.top]

    listed = {}
    for item in args.chains:
        module, path = item.split("=", 1)
        listed[module] = read_chain_list(path)
    expected = dict(listed.get(args.top, {}))
    if args.series:
        for index, instance in read_series(args.series).items():
            cell = next((cell for cell, name, _ in library[args.top].instances if name == instance), None)
            if cell is None or cell not in listed:
                sys.exit(f"scan trace: series chain {index} names {instance}, which has no chain list")
            expected[index] = [f"{instance}/{name}" for k in sorted(listed[cell]) for name in listed[cell][k]]

    clocks = [clock.strip() for clock in args.clocks.split(",")]
    failures = []
    lines = [f"scan chains of {args.top} in {' '.join(args.netlists)}"]
    if args.eco_table:
        lines.append(f"spares counted as logic, from {args.eco_table}: {', '.join(sorted(eco_spares)) or 'none'}")
        top_names = {name.lstrip("\\") for _, name, _ in library[args.top].instances}
        for name in sorted(eco_spares - top_names):
            lines.append(f"FAIL: the table names {name}, which {args.top} lacks")
            failures.append(f"{name} missing")
    lines.append("")
    lines.append(f"{'chain':>5} {'clock':<10} {'traced':>7} {'listed':>7} {'inverts':>7}  result")
    rows = []
    chained = 0
    stray_spares = []
    spliced = {}
    for start, chain in sorted(top.chains.items(), key=lambda item: chain_index(item[0])):
        index = chain_index(start)
        problems = []
        if chain.error:
            problems.append(chain.error)
        elif chain.end != f"{args.scan_out}[{index}]" and chain.end != args.scan_out:
            problems.append(f"ends at {chain.end}, not {args.scan_out}[{index}]")
        clock_names = [name for name, _ in chain.clocks.most_common()]
        if len(clock_names) > 1:
            mixed = ", ".join(f"{count} on {name}" for name, count in chain.clocks.most_common())
            problems.append(f"mixes clocks: {mixed}")
        clock = clock_names[0] if clock_names else "-"
        if clock_names and clock not in clocks:
            problems.append(f"clock {clock} is not one of {args.clocks}")
        names = expected.get(index)
        if names is None:
            problems.append("not in the flow's chain list")
        elif not chain.error:
            if len(names) != len(chain.flops):
                problems.append(f"{len(chain.flops)} flops traced, {len(names)} listed")
            mismatch = next((k for k, (a, b) in enumerate(zip(chain.flops, names)) if a != b), None)
            if mismatch is not None:
                problems.append(f"order differs from the list at flop {mismatch}: {chain.flops[mismatch]} against {names[mismatch]}")
        if args.last_not and chain.flops and re.search(args.last_not, chain.flops[-1]):
            problems.append(f"ends on {chain.flops[-1]}")
        strays = [name for name in chain.flops
                  if name.split("/")[-1].startswith("spare_") and name not in eco_spares]
        if strays:
            problems.append(f"passes {len(strays)} spares that no ECO table names, first {strays[0]}")
            stray_spares += strays
        spliced[index] = [name for name in chain.flops if name in eco_spares]
        chained += len(chain.flops)
        length = len(chain.flops) if not chain.error else (len(names) if names else 0)
        inverts = chain.inversions % 2 if not chain.error else length % 2
        traced = str(len(chain.flops)) if not chain.error else "broken"
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        lines.append(f"{index:>5} {clock:<10} {traced:>7} {len(names) if names else '-':>7} {inverts:>7}  {result}")
        if problems:
            failures.append(f"chain {index}")
        rows.append((index, length, inverts, clocks.index(clock) if clock in clocks else 0))
        instances = []
        for instance, _, _, _ in chain.segments:
            if instance not in instances:
                instances.append(instance)
        for instance in instances:
            parts = [(pin, count) for name, pin, _, count in chain.segments if name == instance]
            counts = " + ".join(str(count) for _, count in parts)
            lines.append(f"{'':>5}   through {instance}, {' '.join(pin for pin, _ in parts)}: {counts} flops")

    for index in sorted(set(expected) - {row[0] for row in rows}):
        lines.append(f"{index:>5} listed by the flow, but the netlist has no {args.scan_in}[{index}]")
        failures.append(f"chain {index} missing")

    lines.append("")
    unchained = top.scan_flops - (chained - len(stray_spares))
    lines.append(f"scan flops: {top.scan_flops}, in chains: {chained}")
    if unchained:
        lines.append(f"FAIL: {unchained} scan flops are in no chain")
        failures.append("unchained flops")
    if top.plain_sequential:
        lines.append(f"FAIL: {len(top.plain_sequential)} registers without scan, first {top.plain_sequential[0]}")
        failures.append("registers without scan")
    for (port, inverted), count in sorted(top.enable_ports.items()):
        good = port == args.scan_enable and not inverted
        lines.append(f"scan enable pins of flops and clock gates on {'inverted ' if inverted else ''}{port}: {count}"
                     + ("" if good else "  FAIL"))
        if not good:
            failures.append(f"scan enable on {port}")
    for error in top.errors[:20]:
        lines.append(f"FAIL: {error}")
    if top.errors:
        failures.append("scan enable not from a port")
        lines.append(f"{len(top.errors)} scan enable pins not from a port")

    if args.base_package:
        lines.append("")
        base = read_package(args.base_package)
        differing = len(failures)
        for index, length, inverts, _ in sorted(rows):
            if index not in base:
                lines.append(f"FAIL: chain {index} is not in the base layout's {args.base_package}")
                failures.append(f"chain {index} against the base")
                continue
            added = len(spliced.get(index, []))
            base_length, base_inverts = base[index]
            if length != base_length + added or inverts != (base_inverts + added) % 2:
                lines.append(f"FAIL: chain {index} has {length} flops and inverts {inverts}, the base {base_length} "
                             f"and {base_inverts}, with {added} spare flops spliced in")
                failures.append(f"chain {index} against the base")
            elif added:
                lines.append(f"chain {index}: {base_length} flops in the base, {length} with {', '.join(spliced[index])}, "
                             f"inverts {base_inverts}, now {inverts}")
        for index in sorted(set(base) - {row[0] for row in rows}):
            lines.append(f"FAIL: chain {index} of the base is gone")
            failures.append(f"chain {index} against the base")
        if not any(spliced.values()) and len(failures) == differing:
            lines.append("no spare flop spliced in, every chain as in the base")

    verdict = "SCAN TRACE PASS" if not failures else "SCAN TRACE FAIL"
    lines.append("")
    lines.append(f"{verdict}: {len(rows)} chains, {chained} flops" + (f"; failing: {', '.join(failures)}" if failures else ""))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")

    rows.sort()
    with open(args.package, "w") as package:
        package.write("// Generated by the chain tracer from the netlist\n")
        package.write("package scan_expect_pkg;\n")
        package.write(f"  localparam int CHAINS = {len(rows)};\n")
        package.write(f"  localparam int CLOCKS = {len(clocks)};\n")
        for name, column in (("LENGTH", 1), ("INVERTS", 2), ("CLOCK", 3)):
            values = ", ".join(str(row[column]) for row in rows)
            package.write(f"  localparam int {name} [CHAINS] = '{{{values}}};\n")
        names = ", ".join(f'"{clock}"' for clock in clocks)
        package.write(f"  localparam string CLOCK_NAME [CLOCKS] = '{{{names}}};\n")
        package.write("endpackage\n")

    if [row[0] for row in rows] != list(range(len(rows))):
        print("scan trace: the chains are not numbered 0 to N-1", file=sys.stderr)
        return 1
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
