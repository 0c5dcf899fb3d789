#!/usr/bin/env python3
"""Compare the placed cells of a DEF with an earlier placement, fill and spares aside."""

import argparse
import fnmatch
import hashlib
import re
import sys

COMPONENT = re.compile(
    r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")


def placements(path, skip_names, skip_masters):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"PLACES FAIL: {error}")
    section = re.search(r"\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"PLACES FAIL: {path} has no COMPONENTS section")

    # One component a line, as the router writes them
    places = {}
    skipped = 0
    lines = [line.strip() for line in section.group(2).split("\n") if line.strip()]
    if len(lines) != int(section.group(1)):
        sys.exit(f"PLACES FAIL: {path} lists {section.group(1)} components on {len(lines)} lines")
    for line in lines:
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"PLACES FAIL: {path}: unparsed component line: {line}")
        name, master, status, x, y, orient = match.groups()
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in skip_names) \
                or any(fnmatch.fnmatchcase(master, pattern) for pattern in skip_masters):
            skipped += 1
            continue
        places[plain] = (master, status, int(x), int(y), orient)
    return places, skipped


def digest(places):
    text = "".join(f"{name} {' '.join(map(str, places[name]))}\n" for name in sorted(places))
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--reference", help="earlier DEF to compare with, cell by cell")
    parser.add_argument("--expect-digest", help="sha256 of the earlier placement list")
    parser.add_argument("--skip-name", action="append", default=[], help="instance pattern left out")
    parser.add_argument("--skip-master", action="append", default=[], help="master pattern left out")
    parser.add_argument("--label", default="placement")
    args = parser.parse_args()
    if not args.reference and not args.expect_digest:
        sys.exit("PLACES FAIL: give --reference or --expect-digest")

    places, skipped = placements(args.def_file, args.skip_name, args.skip_master)
    if not places:
        sys.exit(f"PLACES FAIL: {args.def_file} has no cell left to compare")
    found = digest(places)
    print(f"places: {len(places)} cells compared, {skipped} left out, digest {found}")
    failures = []

    if args.reference:
        earlier, _ = placements(args.reference, args.skip_name, args.skip_master)
        missing = sorted(set(earlier) - set(places))
        added = sorted(set(places) - set(earlier))
        moved = sorted(name for name in set(earlier) & set(places) if earlier[name] != places[name])
        for label, names in (("missing", missing), ("added", added), ("moved or changed", moved)):
            if names:
                failures.append(f"{len(names)} {label}, first {names[0]}")
                for name in names[:5]:
                    print(f"  {label}: {name} {earlier.get(name)} -> {places.get(name)}")

    if args.expect_digest and found != args.expect_digest:
        failures.append(f"digest {found[:16]}... differs from the expected {args.expect_digest[:16]}...")

    if failures:
        print(f"PLACES FAIL {args.label}: " + "; ".join(failures))
        sys.exit(1)
    print(f"PLACES PASS {args.label}: {len(places)} cells where the earlier placement has them")


if __name__ == "__main__":
    main()
