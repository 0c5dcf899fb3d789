#!/usr/bin/env python3
"""Power of a routed level by the step that put each cell there.

Reads the sign-off command's power/instances.tsv (power of each instance) and
the routed DEF, classes each standard cell as scripts/cell_classes.py does, and
prints cells and milliwatts (internal, switching, leakage, total) by class.
Hardened blocks (mpic_*) are left out: their power is their own run's.
"""

import argparse
import collections
import csv
import sys

from cell_classes import CLASSES, PHYSICAL, classify_cell, enable_tree, read_def


def read_power(path):
    power = {}
    try:
        with open(path) as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            for row in rows:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]),
                                          float(row["switching_w"]), float(row["leakage_w"]),
                                          float(row["total_w"]))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_breakdown: {path}: {error}")
    if not power:
        sys.exit(f"power_breakdown: {path} has no instances")
    return power


def breakdown(def_path, tsv_path):
    cells, pins_of = read_def(def_path)
    tree = enable_tree(cells, pins_of, "scan_en")
    power = read_power(tsv_path)
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unknown = []
    for name, master in cells.items():
        if PHYSICAL.match(master) or master.startswith("mpic_"):
            continue
        plain = name.replace("\\", "")
        label = classify_cell(name, master, tree)
        if label is None:
            unknown.append(plain)
            continue
        entry = power.get(plain)
        if entry is None:
            sys.exit(f"power_breakdown: {plain} of {def_path} has no row in {tsv_path}")
        if entry[0] != master:
            sys.exit(f"power_breakdown: {plain} is {master} in the DEF and {entry[0]} in {tsv_path}")
        row = sums[label]
        row[0] += 1
        for i in range(4):
            row[i + 1] += entry[i + 1] * 1e3
    if unknown:
        sys.exit(f"power_breakdown: {len(unknown)} cells of {def_path} fit no class, first {unknown[0]}")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF of the level")
    parser.add_argument("instances", help="power/instances.tsv of the level's sign-off run")
    args = parser.parse_args()
    sums = breakdown(args.def_path, args.instances)
    labels = [label for label, _ in CLASSES]
    width = max(len(label) for label in labels) + 2
    print("class".ljust(width) + f"{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total mW':>10}")
    all_row = [0, 0.0, 0.0, 0.0, 0.0]
    for label in labels:
        row = sums.get(label, [0, 0.0, 0.0, 0.0, 0.0])
        all_row = [a + b for a, b in zip(all_row, row)]
        print(label.ljust(width) + f"{row[0]:>8}" + "".join(f"{value:>10.3f}" for value in row[1:]))
    print("all".ljust(width) + f"{all_row[0]:>8}" + "".join(f"{value:>10.3f}" for value in all_row[1:]))


if __name__ == "__main__":
    main()
