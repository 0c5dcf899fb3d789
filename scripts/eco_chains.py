#!/usr/bin/env python3
"""Chain list of a block after a metal-only change: the base list with the spare flops that the ECO table splices in."""

import argparse
import sys

from eco_table import read_table, used_spares
from scan_trace import OUTPUT_PINS, Parser, cell_kind


def base_connections(path, top):
    """Pins of every cell of the base netlist's top module, and the driver of every net."""
    with open(path) as source:
        modules = Parser(source.read(), path).modules()
    if top not in modules:
        sys.exit(f"eco chains: no module {top} in {path}")
    pins = {}
    drivers = {}
    for cell, name, connections in modules[top].instances:
        pins[name] = (cell, {pin: nets[0] for pin, nets in connections.items() if len(nets) == 1})
        for pin, net in pins[name][1].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return pins, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="chain list of the base layout")
    parser.add_argument("--netlist", required=True, help="netlist of the base layout, for the nets that the change keeps")
    parser.add_argument("--table", required=True, help="ECO table")
    parser.add_argument("--top", default="mpic_top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        sys.exit(f"eco chains: {error}")

    chains = []
    with open(args.base) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 2 or int(fields[1]) != len(fields) - 2:
                sys.exit(f"eco chains: {args.base} chain {fields[0]} gives a length that its names do not match")
            chains.append((fields[0], fields[2:]))
    where = {name: index for index, (_, names) in enumerate(chains) for name in names}

    # Connections after the change, the table's rows over the base netlist
    base_pins, base_drivers = base_connections(args.netlist, args.top)
    table_pins = {(row.instance, row.pin): row for row in rows}
    table_drivers = {row.net: row for row in rows if row.pin in OUTPUT_PINS}

    def pin_net(instance, pin):
        if (instance, pin) in table_pins:
            return table_pins[instance, pin].net
        return base_pins.get(instance, ("", {}))[1].get(pin)

    def master(instance):
        rows_of = [row.master for row in rows if row.instance == instance]
        return rows_of[0] if rows_of else base_pins[instance][0]

    def driver(net):
        if net in table_drivers:
            return table_drivers[net].instance
        if net in base_drivers:
            instance, pin = base_drivers[net]
            # a driver whose output the change moved elsewhere no longer drives the net
            if pin_net(instance, pin) == net:
                return instance
        return None

    # The flop ahead of a spare flop, found back from its scan input through buffers and inverters
    def neighbour(flop):
        net = pin_net(flop, "SI")
        path = []
        while True:
            instance = driver(net)
            if instance is None:
                sys.exit(f"eco chains: the scan input of {flop} comes from {' <- '.join(path + [net])}, which has no driver")
            kind = cell_kind(master(instance))
            if kind == "scan_flop":
                return instance
            if kind not in ("buffer", "inverter") or len(path) > 20:
                sys.exit(f"eco chains: the scan input of {flop} comes from {instance} ({master(instance)}), no flop")
            path.append(f"{net} <- {instance}")
            net = pin_net(instance, "A")

    flops = sorted(name for name in used_spares(rows) if cell_kind(master(name)) == "scan_flop")
    pending = {flop: neighbour(flop) for flop in flops}
    changed = set()
    while pending:
        placed = [flop for flop, ahead in pending.items() if ahead not in pending]
        if not placed:
            sys.exit(f"eco chains: {', '.join(pending)} only follow one another")
        for flop in placed:
            ahead = pending.pop(flop)
            if ahead not in where:
                sys.exit(f"eco chains: {flop} follows {ahead}, which is on no chain of {args.base}")
            chain = where[ahead]
            names = chains[chain][1]
            names.insert(names.index(ahead) + 1, flop)
            where[flop] = chain
            changed.add(chain)
            print(f"chain {chains[chain][0]}: {flop} after {ahead}, {len(names)} flops")

    with open(args.output, "w") as out:
        for index, names in chains:
            out.write(f"{index} {len(names)} {' '.join(names)}\n")
    print(f"eco chains: {len(flops)} spare flops spliced into {len(changed)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
