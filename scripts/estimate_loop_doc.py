#!/usr/bin/env python3
"""Write the estimate-loop page of a speed grade from the estimate-loop report of flat timing at SS."""

import argparse
import re
import subprocess
import sys

LANES = 4
EDGES = range(1, 10)

# Where the registers of each edge stand (Tartan-MPIC specification, section Pipeline and
# estimate loop)
TILE_EDGES = {1, 2, 3, 9}
CROSSING_EDGES = {4, 8}
HUB_EDGES = {5, 6, 7}

# A path whose wire takes less than this share of its data delay is limited by its logic.
WIRE_SHARE_LOGIC = 0.10

HEADER = re.compile(r"^Estimate loop of each lane at (\w+), worst setup path of each stage, flat with extracted wires$")
PERIOD = re.compile(r"^clk_core period \(ps\)\s+(\d+\.\d+)$")
TABLE_TITLE = "Worst setup path of each edge"
TABLE_HEAD = re.compile(r"^lane\s+edge\s+name\s+slack_ps\s+wire_um\s+longest_um\s+longest_net\s+startpoint -> endpoint$")
ROW = re.compile(r"^(\d+)\s+(\d+)\s+(\S.*?)\s+(-?\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\S+)\s+(\S+) -> (\S+)$")
NO_PATH = re.compile(r"^(\d+)\s+(\d+)\s+(\S.*?)\s+no path$")
SECTION = re.compile(r"^Worst edge of lane (\d+): edge (\d+), (.+)$")
VALUE = re.compile(r"^  (slack|data arrival|data required|launch clock|capture clock|clock pessimism removed|setup|uncertainty) \(ps\)\s+(-?\d+\.\d+)$")
STAGE_HEAD = re.compile(r"^  stage\s+cell_ps\s+wire_ps\s+arrival_ps\s+wire_um\s+cell output_pin net$")
STAGE = re.compile(r"^  (\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+\.\d+)\s+(\S+) (\S+) (\S+)$")
SECTION_VALUES = ["slack", "data arrival", "data required", "launch clock", "capture clock",
                  "clock pessimism removed", "setup", "uncertainty"]
THRESHOLD_FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class ReportError(Exception):
    pass


def parse(path):
    """Edges and worst paths of the report; any line of another form is an error."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    match = HEADER.match(lines[0])
    if not match:
        raise ReportError(f"{path}:1: not the title of an estimate-loop report: {lines[0]!r}")
    report = {"corner": match.group(1), "period": None, "edges": {}, "paths": {}}
    section = None
    table = False
    for number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if match := PERIOD.match(line):
            report["period"] = float(match.group(1))
        elif line == TABLE_TITLE:
            table = True
        elif TABLE_HEAD.match(line):
            if not table:
                raise ReportError(f"{where}: table head before its title")
        elif match := NO_PATH.match(line):
            raise ReportError(f"{where}: lane {match.group(1)} edge {match.group(2)} has no path")
        elif table and section is None and (match := ROW.match(line)):
            lane, edge = int(match.group(1)), int(match.group(2))
            if (lane, edge) in report["edges"]:
                raise ReportError(f"{where}: lane {lane} edge {edge} given twice")
            report["edges"][(lane, edge)] = {
                "name": match.group(3), "slack": float(match.group(4)), "wire": float(match.group(5)),
                "longest": float(match.group(6)), "longest_net": match.group(7),
                "start": match.group(8), "end": match.group(9)}
        elif match := SECTION.match(line):
            lane = int(match.group(1))
            if lane in report["paths"]:
                raise ReportError(f"{where}: a second worst path for lane {lane}")
            section = {"edge": int(match.group(2)), "name": match.group(3), "values": {}, "stages": [],
                       "line": number}
            report["paths"][lane] = section
        elif section is not None and (match := VALUE.match(line)):
            section["values"][match.group(1)] = float(match.group(2))
        elif section is not None and STAGE_HEAD.match(line):
            pass
        elif section is not None and (match := STAGE.match(line)):
            section["stages"].append({
                "cell_ps": float(match.group(2)), "wire_ps": float(match.group(3)),
                "arrival": float(match.group(4)), "wire_um": float(match.group(5)),
                "cell": match.group(6), "pin": match.group(7), "net": match.group(8)})
        else:
            raise ReportError(f"{where}: line not understood: {line!r}")
    check(path, report)
    return report


def check(path, report):
    if report["corner"] != "SS":
        raise ReportError(f"{path}: the report is at {report['corner']}, the document is at SS")
    if report["period"] is None:
        raise ReportError(f"{path}: no clk_core period")
    for lane in range(LANES):
        missing = [edge for edge in EDGES if (lane, edge) not in report["edges"]]
        if missing:
            raise ReportError(f"{path}: lane {lane} lacks edge {', '.join(map(str, missing))}")
        if lane not in report["paths"]:
            raise ReportError(f"{path}: no worst path for lane {lane}")
    extra = sorted(set(report["edges"]) - {(lane, edge) for lane in range(LANES) for edge in EDGES})
    if extra:
        raise ReportError(f"{path}: unexpected lane and edge {extra[0]}")
    if set(report["paths"]) != set(range(LANES)):
        raise ReportError(f"{path}: worst paths for lanes {sorted(report['paths'])}")

    # Each worst path must be its lane's least slack and add up from launch to arrival.
    for lane, section in report["paths"].items():
        where = f"{path}:{section['line']}"
        missing = [name for name in SECTION_VALUES if name not in section["values"]]
        if missing:
            raise ReportError(f"{where}: lane {lane} lacks {', '.join(missing)}")
        if not section["stages"]:
            raise ReportError(f"{where}: lane {lane} has no stages")
        worst = min(EDGES, key=lambda edge: report["edges"][(lane, edge)]["slack"])
        slack = report["edges"][(lane, worst)]["slack"]
        if report["edges"][(lane, section["edge"])]["slack"] != slack or section["values"]["slack"] != slack:
            raise ReportError(f"{where}: lane {lane} edge {section['edge']} is not its least slack ({slack} ps)")
        values = section["values"]
        total = values["launch clock"] + sum(stage["cell_ps"] + stage["wire_ps"] for stage in section["stages"])
        if abs(total - values["data arrival"]) > 0.1 * len(section["stages"]) + 0.2:
            raise ReportError(f"{where}: lane {lane} stages add up to {total:.1f} ps, "
                              f"not the data arrival {values['data arrival']:.1f} ps")
        if abs(values["data required"] - values["data arrival"] - values["slack"]) > 0.2:
            raise ReportError(f"{where}: lane {lane} slack does not match required less arrival")


def register(pin):
    """Register name of a pin, without the synthesis suffix and the pin."""
    return re.sub(r"(\$_\w+_)?/\w+$", "", pin)


def flavours(stages):
    """Cells of a path by threshold flavour, a cell with two outputs on the path counted once."""
    counts = {}
    cells = {stage["pin"].rsplit("/", 1)[0]: stage["cell"] for stage in stages}
    for cell in cells.values():
        match = THRESHOLD_FLAVOUR.search(cell)
        name = FLAVOUR_NAMES[match.group(1)] if match else "other"
        counts[name] = counts.get(name, 0) + 1
    return counts


def number_list(numbers):
    words = [str(number) for number in numbers]
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def reading(report):
    """What limits the loop and what a faster clock would need, or why no reading holds."""
    paragraphs, tile_failed = tile_reading(report)
    if paragraphs:
        return paragraphs, []
    paragraphs, hub_failed = hub_reading(report)
    if paragraphs:
        return paragraphs, []
    return None, [f"inside the tile: {reason}" for reason in tile_failed] + \
        [f"in the hubs: {reason}" for reason in hub_failed]


def hub_reading(report):
    """The reading for a loop that the hubs limit."""
    edges = report["edges"]
    worst = {lane: report["paths"][lane] for lane in range(LANES)}
    failed = []
    if any(worst[lane]["edge"] not in HUB_EDGES for lane in worst):
        failed.append("a lane's worst edge is not in its hub")
    lane, path = min(worst.items(), key=lambda item: item[1]["values"]["slack"])
    slack = path["values"]["slack"]
    tile_slack, tile_edge = min((edges[(other_lane, other)]["slack"], other)
                                for other_lane in range(LANES) for other in TILE_EDGES)
    if tile_slack <= slack:
        failed.append(f"the tile's edge {tile_edge} has no more slack than the hubs")
    counts = flavours(path["stages"])
    if counts.get("LVT", 0) + counts.get("RVT", 0) == 0:
        failed.append("the worst path has no LVT or RVT cell left")
    if failed:
        return None, failed

    values = path["values"]
    data = values["data arrival"] - values["launch clock"]
    wire_ps = sum(stage["wire_ps"] for stage in path["stages"])
    wire_um = edges[(lane, path["edge"])]["wire"]
    cells = sum(counts.values())
    mix = number_list([f"{counts[kind]} {kind}" for kind in ("SLVT", "LVT", "RVT", "other") if counts.get(kind)])
    per_lane = number_list([f"edge {worst[other]['edge']} in lane {other} "
                            f"({worst[other]['values']['slack']:.1f} ps)" for other in range(LANES)])
    kind = "logic rather than wire" if wire_ps <= WIRE_SHARE_LOGIC * data else "logic and wire"
    return [
        f"The loop is limited in the hubs: its least slack is {per_lane}. The worst, edge "
        f"{path['edge']} ({path['name']}) of lane {lane}, keeps {slack:.1f} ps. Of its {data:.1f} ps "
        f"from the launching clock to the capture register, {wire_ps:.1f} ps are wire over "
        f"{wire_um:.1f} um, so the path is made of {kind}. Its {cells} cells are {mix}.",
        f"The tiles keep more: their least slack in the loop is {tile_slack:.1f} ps, at edge "
        f"{tile_edge}. The layout repairs the top only to the margin that the sign-off command's "
        f"reading asks for, so the hubs' edges now set the loop's figure.",
        f"Should the clock become faster, the hubs' edges would fail first, once the period drops "
        f"below about {report['period'] - slack:.0f} ps ({1000.0 / (report['period'] - slack):.3f} GHz), "
        f"and the tile's edge {tile_edge} at about {report['period'] - tile_slack:.0f} ps. No stage "
        f"can be added to the loop. " + (
            f"Most of the worst path's cells are SLVT already, so the next step would be to "
            f"synthesize the hubs' arithmetic on these edges for speed (the update of the estimates "
            f"and the thresholds drawn from them), and then to give the tile's paths SLVT cells "
            f"with a new tile run and its sign-off."
            if counts.get("SLVT", 0) * 2 >= cells else
            f"The next step would be a tighter aim for the hubs' repair with SLVT cells on these "
            f"paths, within the specification's share per level, and then the same in the tile "
            f"with a new tile run and its sign-off.") +
        " Paths outside the loop are not in this report and may fail first.",
    ], []


def tile_reading(report):
    """The reading for a loop that the tile limits."""
    edges = report["edges"]
    worst = {lane: report["paths"][lane] for lane in range(LANES)}
    first = worst[0]
    edge, slack = first["edge"], first["values"]["slack"]
    failed = []
    if any(worst[lane]["edge"] != edge or abs(worst[lane]["values"]["slack"] - slack) > 0.5 for lane in worst):
        failed.append("the lanes' worst edges differ")
    if edge not in TILE_EDGES:
        failed.append(f"the worst edge {edge} is not inside the tile")
    data = first["values"]["data arrival"] - first["values"]["launch clock"]
    wire_ps = sum(stage["wire_ps"] for stage in first["stages"])
    if wire_ps > WIRE_SHARE_LOGIC * data:
        failed.append(f"wire takes {wire_ps:.1f} of the worst path's {data:.1f} ps")
    top = min(((edges[(lane, other)]["slack"], lane, other) for lane in range(LANES)
               for other in HUB_EDGES | CROSSING_EDGES))
    if top[0] <= slack:
        failed.append(f"edge {top[2]} of lane {top[1]} at the top has no more slack than the tile")
    counts = flavours(first["stages"])
    if counts.get("LVT", 0) + counts.get("RVT", 0) == 0:
        failed.append("the worst path has no LVT or RVT cell left")
    if failed:
        return None, failed

    name = first["name"]
    cells = sum(counts.values())
    wire_um = edges[(0, edge)]["wire"]
    mix = number_list([f"{counts[kind]} {kind}" for kind in ("SLVT", "LVT", "RVT", "other") if counts.get(kind)])
    values = first["values"]
    skew = values["launch clock"] - values["capture clock"] - values["clock pessimism removed"]
    crossing = [edges[(lane, other)] for lane in range(LANES) for other in CROSSING_EDGES]
    crossing_slack = min(item["slack"] for item in crossing)
    crossing_wire = max(item["wire"] for item in crossing)
    tile_first = sorted(other for other in TILE_EDGES
                        if max(edges[(lane, other)]["slack"] for lane in range(LANES)) < top[0])
    period = report["period"] - slack
    paragraphs = [
        f"In every lane the loop is limited inside the tile, at edge {edge} ({name}), which keeps "
        f"{slack:.1f} ps. The sixteen tiles are copies of one hardened block, so the same path sets "
        f"the figure in each lane. The path is made of logic rather than wire. Of its {data:.1f} ps "
        f"from the launching clock to the capture register only {wire_ps:.1f} ps are wire, over "
        f"{wire_um:.1f} um. Its {cells} cells are {mix}. After pessimism removal the launching clock "
        f"arrives {abs(skew):.1f} ps {'after' if skew >= 0 else 'before'} the capturing one.",
        f"The top keeps more. Its least slack in the loop is {top[0]:.1f} ps, at edge {top[2]} "
        f"({edges[(top[1], top[2])]['name']}) of lane {top[1]}, and the edges between the tiles and "
        f"the hubs keep at least {crossing_slack:.1f} ps over up to {crossing_wire:.1f} um of wire.",
        f"Should the clock become faster, the tile's edge{'s' if len(tile_first) > 1 else ''} "
        f"{number_list(tile_first)} would fail before any edge of the top, the first once the period "
        f"drops below about {period:.0f} ps ({1000.0 / period:.3f} GHz). No stage can be added to the "
        f"loop, so the next step would be SLVT cells on these paths in the tile, within the "
        f"specification's share per level, and a new tile run with its sign-off. The top's edge "
        f"{top[2]} would follow at about {report['period'] - top[0]:.0f} ps. Paths outside the loop "
        f"are not in this report and may fail first.",
    ]
    return paragraphs, []


def list_table(widths, head, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [head] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def literal(text):
    return f"``{text}``" if text else ""


def common_prefix(pins):
    """The hierarchy that every pin of a path shares, if it ends at a tile."""
    prefixes = {pin.rsplit("/", 2)[0] for pin in pins if pin.count("/") >= 2}
    if len(prefixes) == 1 and all(pin.count("/") >= 2 for pin in pins):
        return prefixes.pop() + "/"
    return ""


def write(report, run, commit, out, block, grade=None, name=None):
    title = f"Estimate loop timing of the {name}" if grade else "Estimate loop timing"
    period = f"the {report['period']:.1f} ps clk_core period"
    if grade:
        period += f" of the {name} (make GRADE={grade})"
    design = [
        "Each lane closes its estimate loop over nine register edges. The loop runs from the",
        "local copies of the levels and thresholds in the tiles through the slicers and the sum",
        "tree to the hub, and from the hub's update back through the broadcast registers",
        "(Tartan-MPIC specification, section The estimate loop). The reference model fixes it at nine",
        "cycles, so its stages set the clock. The figures here come from flat timing of the",
        f"whole block {block} with all sixteen tiles, each level's final netlist and extracted",
        f"wires, at SS in functional mode against {period}. Wire is",
        "the routed length of the nets a path passes, from each level's DEF.",
    ]
    design = wrap(" ".join(design))
    lines = [
        ".. Generated by scripts/estimate_loop_doc.py (make estimate-loop-doc) from the",
        "   estimate-loop report of flat timing. Do not edit by hand.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        *design,
        "",
        f"This page was generated by scripts/estimate_loop_doc.py from run {run} at commit",
        f"{commit}.",
        "",
        "What limits the loop",
        "====================",
        "",
    ]
    paragraphs, failed = reading(report)
    if paragraphs:
        for paragraph in paragraphs:
            lines += wrap(paragraph) + [""]
    else:
        lines += wrap("Neither reading of earlier runs holds for this report ("
                      + "; ".join(failed) + "). The tables below stand, and the reading must be "
                      "written again from them.") + [""]

    lines += ["Worst path of each edge", "=======================", ""]
    lines += wrap("Each row is the worst setup path from the edge's launching registers to its "
                  "capturing registers in one lane. The longest net is the longest single net of "
                  "the path, at either level.") + [""]
    for lane in range(LANES):
        lines += [f"Lane {lane}", "-" * len(f"Lane {lane}"), ""]
        rows = []
        for edge in EDGES:
            item = report["edges"][(lane, edge)]
            rows.append([str(edge), item["name"], f"{item['slack']:.1f}", f"{item['wire']:.1f}",
                         f"{item['longest']:.1f} ({literal(item['longest_net'])})" if item["longest_net"] != "-"
                         else f"{item['longest']:.1f}",
                         literal(register(item["start"])), literal(register(item["end"]))])
        lines += list_table([5, 17, 8, 8, 18, 22, 22],
                            ["Edge", "Path", "Slack (ps)", "Wire (um)", "Longest net (um)", "From", "To"], rows)

    lines += ["Worst edge of each lane", "=======================", ""]
    lines += wrap("Each stage is a cell and the wire it drives on the path. The first stage is the "
                  "launching register from its clock pin, and the arrival is at the cell's output.") + [""]
    for lane in range(LANES):
        section = report["paths"][lane]
        values = section["values"]
        title = f"Lane {lane}, edge {section['edge']}"
        lines += [title, "-" * len(title), ""]
        prefix = common_prefix([stage["pin"] for stage in section["stages"]])
        where = f" Every cell lies in {literal(prefix.rstrip('/'))}, whose name is left out below." if prefix else ""
        lines += wrap(
            f"The path of edge {section['edge']} ({section['name']}) keeps {values['slack']:.1f} ps. "
            f"The launching clock arrives at {values['launch clock']:.1f} ps and the data at "
            f"{values['data arrival']:.1f} ps. The capturing clock arrives {values['capture clock']:.1f} ps "
            f"after its edge, and with {values['clock pessimism removed']:.1f} ps of pessimism removed, "
            f"{values['setup']:.1f} ps of setup and {values['uncertainty']:.1f} ps of uncertainty the data "
            f"is required at {values['data required']:.1f} ps.{where}") + [""]
        rows = []
        for number, stage in enumerate(section["stages"], start=1):
            pin = stage["pin"][len(prefix):] if prefix else stage["pin"]
            net = stage["net"]
            if prefix and net.startswith(prefix):
                net = net[len(prefix):]
            rows.append([str(number), literal(pin), literal(stage["cell"]), f"{stage['cell_ps']:.1f}",
                         f"{stage['wire_ps']:.1f}", f"{stage['arrival']:.1f}", f"{stage['wire_um']:.1f}",
                         literal(net) if net != "-" else ""])
        lines += list_table([5, 30, 18, 8, 8, 9, 8, 14],
                            ["Stage", "Output pin", "Cell", "Cell (ps)", "Wire (ps)", "Arrival (ps)",
                             "Wire (um)", "Longest net"], rows)

    with open(out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    return failed


def wrap(text, width=88):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line] if line else lines


def git_commit(out):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"estimate_loop_doc: no commit from git: {error}")
    # The pages of both grades are written one after the other in a release run.
    changed = [line for line in status if not line.endswith(out) and not re.search(r"doc/estimate_loop(_\w+)?\.rst$", line)]
    return f"{commit} (with uncommitted changes)" if changed else commit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="estimate_loop_ss.rpt of flat timing")
    parser.add_argument("--run", required=True, help="name of the run the report comes from")
    parser.add_argument("--out", default="doc/estimate_loop.rst")
    parser.add_argument("--block", required=True, help="the block whose flat timing the report is, as its folder names it")
    parser.add_argument("--grade", help="speed grade other than the default, as make's GRADE names it")
    parser.add_argument("--name", help="the build's name, as its settings file gives it (grade_name)")
    parser.add_argument("--period-ps", type=float, help="the grade's clk_core period, which the report must have")
    options = parser.parse_args()
    if options.grade and not options.name:
        sys.exit("estimate_loop_doc: a build other than the default needs its --name")
    if not re.fullmatch(r"mpic_top\w*", options.block):
        sys.exit(f"estimate_loop_doc: bad block name {options.block!r}")
    if not re.fullmatch(r"\S+", options.run):
        sys.exit(f"estimate_loop_doc: bad run name {options.run!r}")
    try:
        report = parse(options.report)
    except (OSError, ReportError) as error:
        sys.exit(f"estimate_loop_doc: {error}")
    if options.period_ps is not None and abs(report["period"] - options.period_ps) > 0.05:
        sys.exit(f"estimate_loop_doc: {options.report} is timed at a clk_core period of {report['period']:.1f} ps, "
                 f"not the grade's {options.period_ps:.1f} ps")
    failed = write(report, options.run, git_commit(options.out), options.out, options.block, options.grade,
                   options.name)
    for reason in failed:
        print(f"estimate_loop_doc: the reading of the loop no longer holds: {reason}", file=sys.stderr)
    worst = ", ".join(f"lane {lane} edge {path['edge']} {path['values']['slack']:.1f} ps"
                      for lane, path in sorted(report["paths"].items()))
    print(f"estimate_loop_doc: {options.out} from {options.block}, run {options.run}: {worst}")


if __name__ == "__main__":
    main()
