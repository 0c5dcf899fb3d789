#!/usr/bin/env python3
"""Check that an abstract carries the supply straps of its routed layout as supply pins."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_sources import NETS, def_straps  # noqa: E402

USES = {"VDD": "POWER", "VSS": "GROUND"}


def lef_macro(path, macro):
    """Size and supply pins of one macro: {net: (use, {layer: [(x0, y0, x1, y1)]})}."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        sys.exit(f"supply_pins: FAIL, {path} has no macro {macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body[1], re.M)
    if not size:
        sys.exit(f"supply_pins: FAIL, macro {macro} of {path} has no SIZE")
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN\s+{net}\s*$(.*?)^\s*END\s+{net}\s*$", body[1], re.S | re.M)
        if not pin:
            continue
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin[1], re.M)
        shapes = {}
        layer = None
        for line in pin[1].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                try:
                    shapes.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
                except ValueError:
                    sys.exit(f"supply_pins: FAIL, unread shape of {net} in {path}: {line.strip()}")
        pins[net] = (use[1] if use else None, shapes)
    return (float(size[1]), float(size[2])), pins


def lef_shapes(path, macro):
    """Every rectangle of one macro, pins and obstructions: [(layer, x0, y0, x1, y1)]."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    shapes = []
    layer = None
    for line in body[1].splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            try:
                shapes.append((layer, *(float(word) for word in words[1:5])))
            except ValueError:
                sys.exit(f"supply_pins: FAIL, unread shape in {path}: {line.strip()}")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF the abstract was written from")
    parser.add_argument("--layer", required=True, help="layer of the supply straps")
    parser.add_argument("--rail-overhang", type=float, default=0.0,
                        help="how far M1 and M2 rails on the outline may reach past it (um)")
    options = parser.parse_args()
    for path in (options.lef, options.layout):
        if not Path(path).is_file():
            sys.exit(f"supply_pins: FAIL, {path} is missing")

    (width, height), pins = lef_macro(options.lef, options.macro)
    straps = def_straps(options.layout, options.layer)
    faults = []
    summary = []
    beyond = {}
    for net in NETS:
        if net not in pins:
            faults.append(f"no pin {net}")
            continue
        use, shapes = pins[net]
        if use != USES[net]:
            faults.append(f"{net} has USE {use}, not {USES[net]}")
        rects = shapes.get(options.layer, [])
        if not straps[net]:
            faults.append(f"{options.layout} has no {options.layer} strap of {net}")
        # every strap of the layout must lie inside one pin shape of its net
        bare = [(x, low, high) for x, low, high in straps[net]
                if not any(x0 <= x <= x1 and y0 <= low + 1e-3 and y1 >= high - 1e-3 for x0, y0, x1, y1 in rects)]
        if bare:
            x, low, high = bare[0]
            faults.append(f"{len(bare)} {options.layer} straps of {net} are no pin shape, first at x {x:.3f} um "
                          f"from {low:.3f} to {high:.3f} um")
        centres = sorted({round(x, 3) for x, _, _ in straps[net]})
        summary.append(f"{net} (USE {use}) {len(centres)} {options.layer} straps from x {centres[0]:.3f} "
                       f"to {centres[-1]:.3f} um" if centres else f"{net} no straps")

    # Nothing of the abstract may lie past the outline, but the cells' M1 and M2 rails on the
    # outline rows, which reach half their width past it.
    rails = {}
    for layer, x0, y0, x1, y1 in lef_shapes(options.lef, options.macro):
        reach = max(-x0, -y0, x1 - width, y1 - height)
        if reach <= 1e-6:
            continue
        group = rails if layer in ("M1", "M2") and reach <= options.rail_overhang + 1e-6 else beyond
        count, most = group.get(layer, (0, 0.0))
        group[layer] = (count + 1, max(most, reach))
    print(f"supply_pins: {options.macro} in {options.lef}: " + ", ".join(summary))
    if rails:
        reaches = ", ".join(f"{count} on {layer} by up to {most:.3f} um" for layer, (count, most) in sorted(rails.items()))
        print(f"supply_pins: NOTE rails on the outline rows reach past the {width:g} x {height:g} um outline: {reaches}")
    if beyond:
        reaches = ", ".join(f"{count} on {layer} by up to {most:.3f} um" for layer, (count, most) in sorted(beyond.items()))
        faults.append(f"shapes past the {width:g} x {height:g} um outline: {reaches}")
    if faults:
        print("supply_pins: FAIL, " + "; ".join(faults))
        sys.exit(1)
    print(f"supply_pins: PASS, every {options.layer} strap of {Path(options.layout).name} is a supply pin shape")


if __name__ == "__main__":
    main()
