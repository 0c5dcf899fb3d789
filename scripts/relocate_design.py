#!/usr/bin/env python3
"""Design JSON for a patched copy of the sources, with the copy's paths and added bench runs."""

import argparse
import json
import os
import sys


def relocate(path, copy, folders):
    if path.split("/", 1)[0] not in folders:
        return path
    moved = os.path.join(copy, path)
    if not os.path.isfile(moved):
        sys.exit(f"relocate_design: {moved} is missing from the copy")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design JSON of the original sources")
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy")
    parser.add_argument("--folders", nargs="+", default=["rtl", "tb"], help="folders that were copied")
    parser.add_argument("--run", action="append", default=[], help="bench plusargs to add")
    parser.add_argument("--after", help="existing plusargs entry that the added runs follow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    for key in ("files", "inc"):
        design[key] = [relocate(path, args.copy, args.folders) for path in design[key]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(path, args.copy, args.folders) for path in bench[key]]
    if design.get("model"):
        design["model"] = relocate(design["model"], args.copy, args.folders)

    runs = bench["plusargs"]
    for run in args.run:
        if run in runs:
            sys.exit(f"relocate_design: the bench already has the run {run}")
    if args.after is None:
        position = len(runs)
    elif args.after in runs:
        position = runs.index(args.after) + 1
    else:
        sys.exit(f"relocate_design: no run {args.after} to follow")
    bench["plusargs"] = runs[:position] + args.run + runs[position:]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
