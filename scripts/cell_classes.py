#!/usr/bin/env python3
"""Count a routed level's standard cells by the step that put them there."""

import argparse
import collections
import re
import sys

from eco_table import read_table, used_spares

# Instance names as the layout flow's steps give them, first match wins
CLASSES = [
    ("port buffers", r"^(input|output)\d+$|^scan_in_\d+_buffer$|^(clk_core|pclk)_port_buffer$"),
    ("scan_en tree", None),
    ("clock tree", r"^clkbuf_|^clk_core_|_clock_delay\d+$|^clock_balance"),
    ("hold buffers", r"^hold\d+$"),
    ("timing repair", r"^(rebuffer|remap|split|wire|max_length|gate_clone)\d+$"),
    ("electrical repair", r"^(load_slew|max_cap|fanout)\d+$"),
    ("ties", r"TIE"),
    ("scan output gates", r"^scan_out_\d+_gate$"),
    ("registers and clock gates", None),
    ("synthesized logic", r"^_\d+_$"),
    ("spares", None),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV)")


def read_def(path):
    text = open(path).read()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not components or not nets:
        sys.exit(f"cell_classes: {path} has no COMPONENTS or NETS section")
    cells = {}
    for match in re.finditer(r"\n\s+- (\S+) (\S+)", components.group(1)):
        cells[match.group(1)] = match.group(2)
    pins_of = {}
    for match in re.finditer(r"\n\s+- (\S+)((?:\s+\( [^)]* \))*)", nets.group(1)):
        pins_of[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return cells, pins_of


# Buffers and inverters that the scan_en port drives, level by level
def enable_tree(cells, pins_of, port):
    loads = collections.defaultdict(list)
    for net, pins in pins_of.items():
        for inst, pin in pins:
            loads[inst].append(net)
    tree = set()
    frontier = [net for net, pins in pins_of.items() if ("PIN", port) in pins]
    if not frontier:
        sys.exit(f"cell_classes: no net on port {port}")
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, pin in pins_of[net]:
            if inst == "PIN" or pin != "A" or not BUFFER.match(cells.get(inst, "")):
                continue
            tree.add(inst)
            for out in loads[inst]:
                if out not in seen and (inst, "Y") in pins_of[out]:
                    seen.add(out)
                    frontier.append(out)
    return tree


# The class of one standard cell, or None
def classify_cell(name, master, tree):
    plain = name.replace("\\", "")
    if plain.startswith("spare_"):
        return "spares"
    if name in tree:
        return "scan_en tree"
    for label, pattern in CLASSES:
        if label == "registers and clock gates":
            if REGISTER.match(master) and not plain.startswith("_"):
                return label
        elif pattern and re.search(pattern, plain if label != "ties" else master):
            return label
    return None


def classify(cells, pins_of, eco_spares=frozenset()):
    tree = enable_tree(cells, pins_of, "scan_en")
    counts = collections.Counter()
    unknown = []
    for name, master in cells.items():
        if PHYSICAL.match(master) or master.startswith("mpic_"):
            continue
        plain = name.replace("\\", "")

        # Spares have a class of their own, outside the flow's steps
        if plain in eco_spares:
            counts["spares in use"] += 1
            continue
        label = classify_cell(name, master, tree)
        if label is None:
            unknown.append(plain)
        else:
            counts[label] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="LABEL=routed DEF")
    parser.add_argument("--eco-table", action="append", default=[], metavar="LABEL=FILE",
                        help="table of a metal-only change on a labelled DEF, whose spares get a class of their own")
    args = parser.parse_args()
    tables = {}
    for item in args.eco_table:
        label, _, path = item.partition("=")
        try:
            tables[label] = used_spares(read_table(path))
        except (OSError, ValueError) as error:
            sys.exit(f"cell_classes: {error}")
    classes = list(CLASSES)
    if tables:
        classes.insert(len(classes) - 1, ("spares in use", None))
    columns = []
    for item in args.defs:
        label, _, path = item.partition("=")
        counts, unknown = classify(*read_def(path), tables.get(label, frozenset()))
        if unknown:
            sys.exit(f"cell_classes: {len(unknown)} cells of {path} fit no class, first {unknown[0]}")
        columns.append((label, counts))
    width = max(len(label) for label, _ in classes) + 2
    print("class".ljust(width) + "".join(f"{label:>10}" for label, _ in columns))
    for label, _ in classes:
        print(label.ljust(width) + "".join(f"{counts[label]:>10}" for _, counts in columns))
    print("all".ljust(width) + "".join(f"{sum(counts.values()):>10}" for _, counts in columns))


if __name__ == "__main__":
    main()
