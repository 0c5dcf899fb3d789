#!/usr/bin/env python3
"""Write the pin-order file of mpic_top from the placement rule and the tile's own pins."""
import argparse
import csv
import os
import re
import sys

LANES = 4
TILES_PER_LANE = 4
SYMBOLS_PER_TILE = 25
GRID = 0.432
# Clearance of a north pin from an M7 supply strap, as the power grid keeps its stacks, and the
# largest shift of a strap by the grid's snapping
M7_CLEARANCE = 0.35
M7_SNAP = 0.05

# West to east: the two valids, then each symbol's sample, corrected sample and decision, most
# significant bit first.
SOUTH_TILE_ORDER = ["ffe_valid", "mlse_valid"]
for symbol in range(SYMBOLS_PER_TILE):
    SOUTH_TILE_ORDER += [f"ffe_sample[{8 * symbol + bit}]" for bit in reversed(range(8))]
    SOUTH_TILE_ORDER += [f"mlse_sample[{8 * symbol + bit}]" for bit in reversed(range(8))]
    SOUTH_TILE_ORDER += [f"mlse_decision[{2 * symbol + bit}]" for bit in reversed(range(2))]


def read_tile_pins_csv(path):
    """Tile pin centres from the tile flow's CSV: columns pin (or name), layer, x (or x_um)."""
    pins = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            row = {key.strip().lower(): value.strip() for key, value in row.items()}
            name = row.get("pin") or row.get("name") or row.get("port")
            x = row.get("x_um") or row.get("x")
            pins[name] = (row["layer"], float(x))
    return pins


def read_tile_abstract(path, macro):
    """Width of the macro and the centre of the first rectangle of each of its pins."""
    width = None
    pins = {}
    inside = False
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    sys.exit(f"pin_order: unreadable SIZE line in {path}: {line.strip()}")
                width = float(words[1])
            elif words[0] == "PIN":
                pin, layer = words[1], None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer and pin not in pins:
                x0, x1 = float(words[1]), float(words[3])
                pins[pin] = (layer, round((x0 + x1) / 2, 4))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if width is None:
        sys.exit(f"pin_order: no SIZE of {macro} in {path}")
    return width, pins


def top_port(tile_pin, lane, tile):
    """The top port that a south tile pin serves; None for the valid pins of tiles 1 to 3."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", tile_pin)
    if not match:
        return f"{tile_pin}_l{lane}" if tile == 0 else None
    name, bit = match.group(1), int(match.group(2))
    width = 2 if name == "mlse_decision" else 8
    offset = tile * SYMBOLS_PER_TILE * width
    return f"{name}_l{lane}[{offset + bit}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-lef", required=True, help="tile abstract (LEF), which gives the tile's width")
    parser.add_argument("--tile-pins", help="tile pin table (CSV); without it the pins come from the abstract")
    parser.add_argument("--tile-width-steps", type=int, help="the tile's width in grid steps by the build's settings")
    # channel and end margin as the top's floorplan sets them
    parser.add_argument("--channel", type=float, default=6.048)
    parser.add_argument("--end-margin", type=float, default=4.752)
    parser.add_argument("--north-pitch", type=float, default=0.192)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tile_width, abstract_pins = read_tile_abstract(args.tile_lef, "mpic_tile")
    for value in (tile_width, args.channel, args.end_margin):
        if abs(value / GRID - round(value / GRID)) > 1e-6:
            sys.exit(f"pin_order: {value} um is off the {GRID} um grid")
    if args.tile_width_steps is not None and round(tile_width / GRID) != args.tile_width_steps:
        sys.exit(f"pin_order: the tile of {args.tile_lef} is {tile_width} um wide, "
                 f"not the {args.tile_width_steps} steps of the build's settings")

    tile_pins = read_tile_pins_csv(args.tile_pins) if args.tile_pins else abstract_pins
    missing = [pin for pin in SOUTH_TILE_ORDER if pin not in tile_pins]
    if missing:
        sys.exit(f"pin_order: the tile lacks {len(missing)} south pins, first {missing[0]}")

    # pin table and abstract of one tile
    if args.tile_pins:
        apart = [pin for pin in SOUTH_TILE_ORDER if pin not in abstract_pins
                 or abstract_pins[pin][0] != tile_pins[pin][0] or abs(abstract_pins[pin][1] - tile_pins[pin][1]) > 1e-6]
        if apart:
            sys.exit(f"pin_order: {len(apart)} south pins of {args.tile_pins} differ from {args.tile_lef}, first {apart[0]}")
    outside = [pin for pin in SOUTH_TILE_ORDER if not 0 < tile_pins[pin][1] < tile_width]
    if outside:
        sys.exit(f"pin_order: {len(outside)} south pins lie outside the tile's {tile_width} um, first {outside[0]}")

    # the tile's own pins must already follow the neighbours' order from west to east
    xs = [tile_pins[pin][1] for pin in SOUTH_TILE_ORDER]
    if any(later < earlier for earlier, later in zip(xs, xs[1:])):
        sys.exit("pin_order: the tile's south pins are not in the neighbours' order")

    rows = []
    pitch = tile_width + args.channel
    for lane in range(LANES):
        for tile in range(TILES_PER_LANE):
            index = lane * TILES_PER_LANE + tile
            origin = round(args.end_margin + index * pitch, 4)
            instance = f"g_lane[{lane}].g_tile[{tile}].u_tile"
            for tile_pin in SOUTH_TILE_ORDER:
                port = top_port(tile_pin, lane, tile)
                if port is None:
                    continue
                layer, x = tile_pins[tile_pin]
                rows.append([port, "S", layer, f"{origin + x:.4f}", instance, tile_pin])

    # valid pins of a lane stand at tile 0's valid pins, which come first in its order
    xs = [float(row[3]) for row in rows]
    if any(later < earlier for earlier, later in zip(xs, xs[1:])):
        sys.exit("pin_order: south pins out of order")
    if len(rows) != LANES * (2 + TILES_PER_LANE * (len(SOUTH_TILE_ORDER) - 2)):
        sys.exit(f"pin_order: {len(rows)} south pins")

    # North edge, on M5: APB, clocks, resets, scan enable and the top's own chains on both sides of
    # the centre channel, clk_core first east of it; each tile chain's scan_in above the tile's first
    # chain input and its scan_out above the tile's last chain output. A pin keeps two tracks from
    # every other pin, stays off the channels and end margins, and keeps 0.35 um from the edges of
    # every M7 supply pair (with the grid's snap allowed for): the power grid removes the stacks of
    # the strip's second rail beside a north pin, and a rail without them is fed only from the next
    # pairs, 20 um apart (the block's drop check read 1.360% there in run T11). A pin that would
    # break a rule moves on to the next free track away from the centre channel (tile chains: east).
    die_width = 2 * args.end_margin + 16 * tile_width + 15 * args.channel
    track = 0.048
    pin_width = 0.024
    taken = []
    gaps = [(0.0, args.end_margin)]
    for gap in range(1, 16):
        gaps.append((args.end_margin + gap * pitch - args.channel, args.end_margin + gap * pitch))
    gaps.append((die_width - args.end_margin, die_width))

    # M7 pairs as the power grid draws them: two in each channel and end margin, and three over each
    # tile at a quarter, a half and three quarters of the pitch from the channel's centre.
    m7_width, m7_spacing = 0.544, 0.32
    pair_width = 2 * m7_width + m7_spacing
    first_channel_centre = args.end_margin - args.channel / 2
    pair_centres = [first_channel_centre + shift * (pair_width + m7_spacing) / 2 for shift in (-1, 1)]
    pair_centres += [first_channel_centre + quarter * pitch / 4 for quarter in (1, 2, 3)]
    keep_out = pair_width / 2 + M7_CLEARANCE + M7_SNAP + pin_width / 2
    pairs = sorted(centre + index * pitch for index in range(LANES * TILES_PER_LANE + 1)
                   for centre in pair_centres if 0 < centre + index * pitch < die_width)

    def blocked(x):
        return any(abs(x - other) < 2 * track - 1e-6 for other in taken) or \
            any(start - 0.2 < x < end + 0.2 for start, end in gaps) or \
            any(abs(x - centre) < keep_out for centre in pairs)

    def free_track(x, direction=1):
        x = round((x - 0.012) / track) * track + 0.012
        while blocked(x):
            x += direction * track
        taken.append(x)
        return x

    centre_ports = [f"scan_in[{chain}]" for chain in range(16, 20)] + ["scan_en"]
    centre_ports += [f"paddr[{bit}]" for bit in range(12)]
    centre_ports += [f"pwdata[{bit}]" for bit in range(32)]
    centre_ports += ["psel", "penable", "pwrite", "presetn", "pclk"]
    centre_ports += ["clk_core", "core_rst_n"]
    centre_ports += ["pready", "pslverr"] + [f"prdata[{bit}]" for bit in range(32)]
    centre_ports += [f"scan_out[{chain}]" for chain in range(16, 20)]
    clock_index = centre_ports.index("clk_core")
    west_edge, east_edge = gaps[8]
    # West of the centre channel the pins are laid from the channel outwards, each at least one
    # pitch beyond the last; east of it likewise.
    x = west_edge - 0.3 + args.north_pitch
    west = []
    for port in reversed(centre_ports[:clock_index]):
        x = free_track(x - args.north_pitch, -1)
        west.append([port, "N", "M5", f"{x:.4f}", "", ""])
    rows += reversed(west)
    x = east_edge + 0.3 - args.north_pitch
    for port in centre_ports[clock_index:]:
        x = free_track(x + args.north_pitch, 1)
        rows.append([port, "N", "M5", f"{x:.4f}", "", ""])

    for chain in range(LANES * TILES_PER_LANE):
        origin = args.end_margin + chain * pitch
        for port, tile_pin in ((f"scan_in[{chain}]", "scan_in[0]"), (f"scan_out[{chain}]", "scan_out[3]")):
            x = free_track(origin + tile_pins[tile_pin][1])
            rows.append([port, "N", "M5", f"{x:.4f}", "", ""])

    # every north pin clear of the pairs, as above, allowing for the rounding of x as written
    for row in rows:
        if row[1] == "N" and any(abs(float(row[3]) - centre) < keep_out - 1e-4 for centre in pairs):
            sys.exit(f"pin_order: {row[0]} at {row[3]} um within {M7_CLEARANCE} um of an M7 pair")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "edge", "layer", "x_um", "tile", "tile_pin"])
        writer.writerows(rows)
    south = sum(1 for row in rows if row[1] == "S")
    print(f"pin_order: {south} south and {len(rows) - south} north pins in {args.output}")


if __name__ == "__main__":
    main()
