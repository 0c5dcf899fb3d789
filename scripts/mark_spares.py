#!/usr/bin/env python3
"""Spare list of a changed block: the base's list with the spares that the change table uses marked."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="the base's spare list")
    parser.add_argument("table", help="the change table (instance, master, pin, net, function)")
    parser.add_argument("-o", "--out", required=True)
    options = parser.parse_args()

    used = {}
    with open(options.table) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            if row["instance"].startswith("spare_"):
                entry = used.setdefault(row["instance"], "")
                if row.get("function"):
                    used[row["instance"]] = row["function"]
    with open(options.spares) as stream:
        spares = list(csv.DictReader(stream))
    names = {row["name"] for row in spares}
    missing = sorted(set(used) - names)
    if missing:
        sys.exit(f"mark_spares: the table uses {', '.join(missing)}, which the spare list does not have")
    with open(options.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(list(spares[0].keys()) + ["used", "function"])
        for row in spares:
            name = row["name"]
            writer.writerow(list(row.values()) + ["yes" if name in used else "no", used.get(name, "")])
    print(f"mark_spares: {len(used)} of {len(spares)} spares used, in {options.out}")


if __name__ == "__main__":
    main()
