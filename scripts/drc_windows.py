#!/usr/bin/env python3
"""Windows of the die that sampled DRC draws checked, and the coverage that the recorded draws add up to.

The sign-off command runs the ASAP7 deck on a draw of 10 um windows and names them
only by their order, drc/window<N>.gds. Each such file is matched to its place on
the die's grid here, from the shapes that it holds. Every completed draw is a row
of runs/drc_draws.csv, keyed by a digest of the layout that it checked.
"""
import argparse
import csv
import fcntl
import hashlib
import json
import math
import mmap
import os
import re
import sys
import tomllib
from pathlib import Path

WINDOW_UM = 10.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+)( -?\d+(\.\d+)?(e-?\d+)?){4}$")
FIELDS = ["config", "layout_digest", "run", "seed", "windows", "verdict", "minutes", "markers"]
DIGEST = re.compile(r"^[0-9a-f]{16}$")

# Shapes are cut whole within a margin of 0.6 um around the window; 1 um leaves room
# for rounding. Each cut also holds the one tap nearest to it, wherever it stands.
MARGIN_UM = 1.0
TAP_UM = 2.0

# GDS record types that carry the time of writing
BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    """sha256 of a GDS stream with the dates of its library and cells set to zero.

    The GDS writer stamps the time of writing into BGNLIB and every BGNSTR, so two
    streams of the same layout differ in those bytes alone.
    """
    digest = hashlib.sha256()
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        size, at, kept = len(data), 0, 0
        while True:
            if at + 4 > size:
                raise Unreadable(f"{path} ends before its ENDLIB record")
            length, kind = (data[at] << 8) | data[at + 1], data[at + 2]
            if length < 4:
                raise Unreadable(f"{path} has a record of {length} bytes at byte {at}")
            if kind in (BGNLIB, BGNSTR):
                digest.update(data[kept:at + 4])
                digest.update(bytes(length - 4))
                kept = at + length
            at += length
            if kind == ENDLIB:
                break
        digest.update(data[kept:at])
    return digest.hexdigest()


def read_config(path, seen=()):
    """Variables, files and macros of a sign-off configuration, its includes added."""
    path = Path(path)
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"configuration {path} can't be read: {error}")
    merged = {"vars": {}, "files": {}, "macro": []}
    includes = data.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        part = read_config(included, seen + (path,))
        for key in ("vars", "files"):
            merged[key].update(part[key])
        merged["macro"] += part["macro"]
    merged["vars"].update(data.get("vars", {}))
    merged["files"].update(data.get("files", {}))
    merged["macro"] += data.get("macro", [])
    return merged


def layout_files(config):
    """(role, path) of each layout file that the drc check reads and that decides its result.

    The block's GDS holds the tile's cells merged in, and its DEF is the database that
    the GDS is held to and that sets the window grid. A tile macro's own GDS is read
    beside it. The report also lists the tile's LEF and the design's file list, which
    change no marker, and the LEF carries the router's version besides.
    """
    merged = read_config(config)
    names = dict(os.environ)
    names.update(merged["vars"])

    def expand(value):
        return re.sub(r"\$\{?(\w+)\}?", lambda match: str(names.get(match.group(1), match.group(0))), value)

    files = [("def", merged["files"].get("def")), ("gds", merged["files"].get("gds"))]
    files += [(f"macro {macro.get('name')} gds", macro.get("gds")) for macro in merged["macro"] if macro.get("gds")]
    missing = [role for role, value in files if not value]
    if missing:
        raise Unreadable(f"{config} names no {' or '.join(missing)} file")
    return [(role, Path(expand(value))) for role, value in files]


def file_digest(role, path):
    if not path.is_file():
        raise Unreadable(f"{path} is not built")
    return gds_digest(path) if role.endswith("gds") else sha256(path)


def layout_digest(files):
    lines = "".join(f"{role} {file_digest(role, path)}\n" for role, path in files)
    return hashlib.sha256(lines.encode()).hexdigest()[:16]


def die_grid(def_file):
    """(x lines, y lines) of the window grid, in um, from the run's DEF.

    The command lays its grid over the GDS's extent, which can pass the DEF's die by
    a shape's overhang (22 nm on mpic_top). That shifts no window by more, and a
    changed count of windows is caught against the report's note.
    """
    try:
        text = def_file.read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"no DEF of the run: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        raise Unreadable(f"{def_file} has no UNITS or DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    scale = int(units.group(1))
    left, right = min(x for x, _ in points) / scale, max(x for x, _ in points) / scale
    bottom, top = min(y for _, y in points) / scale, max(y for _, y in points) / scale
    columns, lines = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    xs = [left + (right - left) * i / columns for i in range(columns + 1)]
    ys = [bottom + (top - bottom) * j / lines for j in range(lines + 1)]
    return xs, ys


def place_window(gds, xs, ys):
    """(column, line) of the grid cell whose margin every shape of the cut touches."""
    import klayout.db as db
    import numpy as np

    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise Unreadable(f"{gds.name} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds.name} has {len(tops)} top cells")
    boxes = []
    for layer in layout.layer_indexes():
        boxes.extend((box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in tops[0].shapes(layer).each()))
    if not boxes:
        raise Unreadable(f"{gds.name} holds no shapes")
    boxes = np.array(boxes, dtype=float) * layout.dbu

    # Columns and lines whose widened window each shape touches
    xs, ys = np.array(xs), np.array(ys)
    first_column = np.searchsorted(xs[1:] + MARGIN_UM, boxes[:, 0], "left")
    last_column = np.searchsorted(xs[:-1] - MARGIN_UM, boxes[:, 2], "right") - 1
    first_line = np.searchsorted(ys[1:] + MARGIN_UM, boxes[:, 1], "left")
    last_line = np.searchsorted(ys[:-1] - MARGIN_UM, boxes[:, 3], "right") - 1
    inside = (first_column <= last_column) & (first_line <= last_line)

    # Shapes touching each cell, summed from the corners of each shape's range
    columns, lines = len(xs) - 1, len(ys) - 1
    touching = np.zeros((columns + 1, lines + 1))
    for weight, at_column, at_line in ((1, first_column, first_line), (-1, last_column + 1, first_line),
                                       (-1, first_column, last_line + 1), (1, last_column + 1, last_line + 1)):
        np.add.at(touching, (at_column[inside], at_line[inside]), weight)
    touching = touching.cumsum(0).cumsum(1)[:columns, :lines]

    most = touching.max()
    best = np.argwhere(touching == most)
    if len(best) != 1:
        raise Unreadable(f"{gds.name} fits {len(best)} windows equally")
    column, line = (int(value) for value in best[0])
    zone = (xs[column] - MARGIN_UM, ys[line] - MARGIN_UM, xs[column + 1] + MARGIN_UM, ys[line + 1] + MARGIN_UM)
    away = boxes[(boxes[:, 2] < zone[0]) | (boxes[:, 0] > zone[2]) | (boxes[:, 3] < zone[1]) | (boxes[:, 1] > zone[3])]
    if len(away) and max(away[:, 2].max() - away[:, 0].min(), away[:, 3].max() - away[:, 1].min()) > TAP_UM:
        raise Unreadable(f"{gds.name}: {len(away)} shapes lie away from its best window ({column}, {line})")
    return column, line


def read_report(run):
    try:
        report = json.loads((run / "report.json").read_text())
        drc = report["checks"]["drc"]
        figures = {name: drc["figures"][name]["value"] for name in ("drc_violations", "drc_stock_markers")}
        return report, drc, figures
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"report.json can't be read: {error!r}")


def judge_run(run, exit_status, whole=False):
    """(facts of one draw, why it can't count as a completed draw).

    A whole sign-off run (whole) may fail or stay open on other checks, so its exit
    status and verdict are not judged, only its DRC check."""
    wrong = []
    facts = {"windows": [], "checked": 0, "total": 0, "columns": 0, "lines": 0, "inputs": {},
             "markers": 0, "stock_markers": 0, "places": []}
    try:
        report, drc, figures = read_report(run)
    except Unreadable as error:
        return facts, [f"signoff exited with {exit_status}", str(error)]
    facts["inputs"] = report.get("inputs", {})
    markers = figures["drc_violations"]
    facts.update(markers=markers, stock_markers=figures["drc_stock_markers"])

    # Verdict: a draw with markers fails the run, and is still a completed draw
    failed = [str(item.get("name")) for item in drc.get("items", []) if item.get("status") != "pass"]
    rules = {name.removeprefix("rule/") for name in failed if name.startswith("rule/")}
    others = [name for name in failed if not name.startswith("rule/")]
    if not isinstance(markers, int) or markers < 0:
        wrong.append(f"drc_violations is {markers!r}")
    elif markers == 0:
        if exit_status != 0 and not whole:
            wrong.append(f"signoff exited with {exit_status}")
        if report.get("verdict") not in ("PASS", "PARTIAL") and not whole:
            wrong.append(f"verdict {report.get('verdict')}")
        if drc.get("status") != "pass" or failed:
            wrong.append(f"drc {drc.get('status')} with no marker counted, failed items {', '.join(failed) or 'none'}")
    else:
        if exit_status not in (0, 1) and not whole:
            wrong.append(f"signoff exited with {exit_status}")
        if drc.get("status") != "fail" or not rules:
            wrong.append(f"drc {drc.get('status')} with {markers} markers counted and no failed rule")
    if others:
        wrong.append("failed items " + ", ".join(others))

    # Markers and their places
    try:
        rows = (run / "drc/violations.txt").read_text().splitlines()
    except OSError as error:
        return facts, wrong + [f"no violations.txt: {error}"]
    unparsed = [row for row in rows if not MARKER.match(row)]
    if unparsed:
        wrong.append(f"{len(unparsed)} unparsed lines in violations.txt, first '{unparsed[0]}'")
    counted = figures["drc_violations"] + figures["drc_stock_markers"]
    if len(rows) != counted:
        wrong.append(f"violations.txt holds {len(rows)} markers, the report counts {counted}")
    facts["places"] = [row for row in rows if row.split()[0] in rules]
    if len(facts["places"]) != markers:
        wrong.append(f"violations.txt places {len(facts['places'])} markers of the failed rules, the report counts {markers}")

    # Windows of the draw
    try:
        xs, ys = die_grid(run / "layout/final.def")
    except Unreadable as error:
        return facts, wrong + [str(error)]
    columns, lines = len(xs) - 1, len(ys) - 1
    facts.update(columns=columns, lines=lines, total=columns * lines)
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    checked, total = (int(notes[0].group(1)), int(notes[0].group(2))) if notes else (columns * lines, columns * lines)
    facts["checked"] = checked
    if total != columns * lines:
        wrong.append(f"the report counts {total} windows, the DEF's die {columns} x {lines}")
    files = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if [path.stem for path in files] != [f"window{at}" for at in range(checked)]:
        wrong.append(f"{len(files)} window files for the {checked} windows that the report names")
    for gds in files:
        log, marker_file = gds.with_suffix(".log"), gds.with_suffix(".lyrdb")
        if not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
            wrong.append(f"the deck did not finish on {gds.stem}")
            continue
        if not marker_file.is_file() or marker_file.stat().st_size == 0:
            wrong.append(f"{gds.stem} has no marker database")
            continue
        try:
            facts["windows"].append(place_window(gds, xs, ys))
        except Unreadable as error:
            wrong.append(str(error))
    doubles = len(facts["windows"]) - len(set(facts["windows"]))
    if doubles:
        wrong.append(f"{doubles} windows placed twice")
    return facts, wrong


def reported_digests(inputs):
    """Path to sha256 of each input that report.json lists, by resolved path."""
    if not isinstance(inputs, dict):
        raise Unreadable(f"report.json lists its inputs as {type(inputs).__name__}, not path and sha256")
    return {Path(path).resolve(): digest for path, digest in inputs.items() if path and digest}


def draw_layout(config, inputs):
    """(layout digest, what is wrong) of the files that a draw's report lists.

    Each layout file must be listed, and must still be the file that the draw read.
    """
    wrong = []
    files = layout_files(config)
    listed = reported_digests(inputs)
    for _, path in files:
        digest = listed.get(path.resolve())
        if not digest:
            wrong.append(f"report.json lists no sha256 of {path}")
        elif not path.is_file() or sha256(path) != digest:
            wrong.append(f"{path} is no longer the file that the draw read")
    return (None if wrong else layout_digest(files)), wrong


def record(args):
    """Judge one draw's run folder and write its record."""
    run = Path(args.run)
    try:
        facts, wrong = judge_run(run, args.exit, args.whole_run)
        digest, changed = draw_layout(args.config, facts["inputs"]) if not wrong else (None, [])
        wrong += changed
    except Exception as error:
        facts, digest = {"windows": [], "checked": 0, "total": 0, "markers": 0, "places": []}, None
        wrong = [f"the run can't be judged: {error!r}"]
    draw = {"seed": args.seed, "run": str(run), "exit": args.exit, "config": args.config, "layout_digest": digest,
            "seconds": args.seconds, **facts, "wrong": wrong}
    Path(args.output).write_text(json.dumps(draw, indent=1) + "\n")
    state = "can't count" if wrong else f"{facts['markers']} MARKERS" if facts["markers"] else "clean"
    print(f"seed {args.seed}: {state}, {len(set(map(tuple, facts['windows'])))} windows checked, "
          f"{args.seconds / 60:.1f} min")
    for reason in wrong:
        print(f"  seed {args.seed}: {reason}")
    for place in facts["places"][:20]:
        print(f"  seed {args.seed}: marker {place}")
    return 1 if wrong else 0


# ------------------------------------------------------------------
# The table of draws
# ------------------------------------------------------------------

def config_name(config):
    return Path(config).name.removesuffix(".toml")


def read_table(table):
    """(rows, what can't be read). A missing table is an empty one."""
    table = Path(table)
    if not table.exists():
        return [], []
    try:
        text = table.read_text()
    except OSError as error:
        return [], [f"{table} can't be read: {error}"]
    reader = csv.reader(text.splitlines())
    header = next(reader, None)
    if header != FIELDS:
        return [], [f"{table} begins with {header}, not the columns {','.join(FIELDS)}"]
    rows, problems = [], []
    for number, fields in enumerate(reader, start=2):
        try:
            rows.append(parse_row(fields))
        except (ValueError, IndexError) as error:
            problems.append(f"{table} line {number} can't be read: {error}")
    return rows, problems


def number(text, field, kind=int):
    try:
        return kind(text)
    except ValueError:
        raise ValueError(f"{field} '{text}'") from None


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def parse_row(fields):
    if len(fields) != len(FIELDS):
        raise ValueError(f"{len(fields)} fields, not {len(FIELDS)}")
    row = dict(zip(FIELDS, fields))
    if not re.fullmatch(r"[\w.-]+", row["config"]):
        raise ValueError(f"configuration '{row['config']}'")
    if not DIGEST.match(row["layout_digest"]):
        raise ValueError(f"layout digest '{row['layout_digest']}'")
    if not row["run"].strip():
        raise ValueError("no run name")
    row["seed"] = number(row["seed"], "seed")
    windows = [tuple(int(value) for value in pair.split(",")) for pair in row["windows"].split()]
    if not windows or any(len(window) != 2 or min(window) < 0 for window in windows):
        raise ValueError(f"windows '{row['windows'][:40]}'")
    if len(set(windows)) != len(windows):
        raise ValueError("a window listed twice")
    row["windows"] = set(windows)
    row["minutes"] = number(row["minutes"], "minutes", float)
    row["markers"] = number(row["markers"], "markers")
    if row["seed"] < 0 or row["minutes"] < 0 or row["markers"] < 0:
        raise ValueError("a negative seed, time or count")
    if row["verdict"] not in ("clean", "markers") or (row["verdict"] == "clean") != (row["markers"] == 0):
        raise ValueError(f"verdict '{row['verdict']}' with {row['markers']} markers")
    return row


def append(args):
    """Add a judged draw to the table; a draw with markers is added and fails."""
    try:
        draw = json.loads(Path(args.record).read_text())
    except (OSError, ValueError) as error:
        print(f"drc-draws: FAIL, {args.record} can't be read: {error}")
        return 2
    if draw.get("wrong") or not draw.get("layout_digest") or not draw.get("windows"):
        print(f"seed {draw.get('seed')}: not entered, the draw did not complete")
        return 2
    name = config_name(draw["config"])
    windows = " ".join(f"{column},{line}" for column, line in sorted(map(tuple, draw["windows"])))
    markers = int(draw["markers"])
    fields = [name, draw["layout_digest"], args.run_name, str(draw["seed"]), windows,
              "markers" if markers else "clean", f"{draw['seconds'] / 60:.1f}", str(markers)]
    parse_row(fields)

    # Draws that end together append under one lock
    table = Path(args.table)
    with open(table, "a+", newline="") as stream:
        fcntl.flock(stream, fcntl.LOCK_EX)
        stream.seek(0)
        rows, problems = read_table(table) if stream.read(1) else ([], [])
        if problems:
            print(f"seed {draw['seed']}: not entered, " + "; ".join(problems))
            return 2
        if any(row["config"] == name and row["layout_digest"] == draw["layout_digest"] and row["seed"] == draw["seed"]
               for row in rows):
            print(f"seed {draw['seed']}: already in {table} for layout {draw['layout_digest']}")
            return 0
        stream.seek(0, os.SEEK_END)
        writer = csv.writer(stream, lineterminator="\n")
        if stream.tell() == 0:
            writer.writerow(FIELDS)
        writer.writerow(fields)
    print(f"seed {draw['seed']}: entered in {table}, layout {draw['layout_digest']}, "
          f"{len(draw['windows'])} windows, {fields[5]}")
    if markers:
        print(f"seed {draw['seed']}: FAIL, {plural(markers, 'marker')} beyond the stock rules, the layout must be fixed")
        for place in draw.get("places", [])[:20]:
            print(f"  marker {place}")
        return 1
    return 0


def judge_coverage(config, table, required):
    """(verdict, lines to print) of one configuration against what is built now."""
    name = config_name(config)
    try:
        files = layout_files(config)
        digest = layout_digest(files)
        xs, ys = die_grid(dict(files)["def"])
    except Unreadable as error:
        return "FAIL", [f"drc-coverage {name}: FAIL, the built layout can't be read: {error}"]
    columns, lines = len(xs) - 1, len(ys) - 1
    total = columns * lines
    rows, problems = read_table(table)
    if problems:
        return "FAIL", [f"drc-coverage {name}: {problem}" for problem in problems] + \
            [f"drc-coverage {name}: FAIL, {table} can't be read"]

    ours = [row for row in rows if row["config"] == name]
    current = [row for row in ours if row["layout_digest"] == digest]
    earlier = sorted({row["layout_digest"] for row in ours} - {digest})
    said = []
    if ours and not current:
        return "FAIL", [f"drc-coverage {name}: FAIL, layout {digest} is built, and the table's "
                        f"{plural(len(ours), 'draw')} of {name} checked layout {', '.join(earlier)}"]
    if earlier:
        stale = len(ours) - len(current)
        said.append(f"drc-coverage {name}: {plural(stale, 'draw')} of layout {', '.join(earlier)} not counted, "
                    f"the build holds layout {digest}")

    outside = [(row["seed"], window) for row in current for window in row["windows"]
               if window[0] >= columns or window[1] >= lines]
    if outside:
        seed, window = outside[0]
        return "FAIL", said + [f"drc-coverage {name}: FAIL, seed {seed} lists window {window} "
                               f"outside the die's {columns} x {lines} windows"]

    covered = set().union(*(row["windows"] for row in current))
    draws = len({row["seed"] for row in current})
    share = 100.0 * len(covered) / total
    figure = f"{len(covered)} of {total} windows ({share:.1f}%) in {plural(draws, 'draw')}"
    flagged = [row for row in current if row["markers"]]
    if flagged:
        found = ", ".join(f"{row['markers']} in seed {row['seed']} ({row['run']})" for row in flagged)
        return "FAIL", said + [f"drc-coverage {name}: FAIL, {figure}, markers: {found}"]
    if len(covered) == total:
        return "PASS", said + [f"drc-coverage {name}: PASS, {figure}, no marker"]

    left = [(column, line) for column in range(columns) for line in range(lines) if (column, line) not in covered]
    said.append(f"drc-coverage {name}: not yet checked (column, line): " + " ".join(f"({i},{j})" for i, j in left[:20])
                + (f" and {len(left) - 20} more" if len(left) > 20 else ""))
    verdict = "FAIL" if required else "OPEN"
    return verdict, said + [f"drc-coverage {name}: {verdict}, {figure}, no marker, "
                            f"coverage incomplete ({len(left)} windows never checked)"]


def coverage(args):
    """The coverage of one configuration's layout; exit 0 complete, 1 failed, 3 incomplete."""
    verdict, said = judge_coverage(args.config, args.table, args.required)
    if not args.quiet:
        print("\n".join(said))
    return {"PASS": 0, "FAIL": 1, "OPEN": 3}[verdict]


def seeds(args):
    """Seeds already entered for the built layout; fails on a marker or an unreadable table."""
    name = config_name(args.config)
    digest = layout_digest(layout_files(args.config))
    rows, problems = read_table(args.table)
    if problems:
        print("\n".join(f"drc-draws {name}: {problem}" for problem in problems), file=sys.stderr)
        return 1
    current = [row for row in rows if row["config"] == name and row["layout_digest"] == digest]
    flagged = [row["seed"] for row in current if row["markers"]]
    if flagged:
        print(f"drc-draws {name}: FAIL, seeds {' '.join(map(str, flagged))} of layout {digest} found markers",
              file=sys.stderr)
        return 1
    print(" ".join(str(seed) for seed in sorted({row["seed"] for row in current})))
    return 0


def digest(args):
    files = layout_files(args.config)
    for role, path in files:
        print(f"{role:20} {file_digest(role, path)}  {path}")
    print(f"{'layout digest':20} {layout_digest(files)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("record", help="judge one draw's run folder and write its record")
    one.add_argument("run")
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--exit", type=int, required=True, help="exit status of the sign-off command")
    one.add_argument("--config", required=True)
    one.add_argument("--seconds", type=int, default=0)
    one.add_argument("--whole-run", action="store_true",
                     help="a whole sign-off run: judge its DRC check, not its verdict")
    one.add_argument("-o", "--output", required=True)

    row = commands.add_parser("append", help="enter a completed draw's record in the table")
    row.add_argument("record")
    row.add_argument("--table", required=True)
    row.add_argument("--run-name", required=True)

    cover = commands.add_parser("coverage", help="windows that the table's draws of the built layout cover")
    cover.add_argument("config")
    cover.add_argument("--table", required=True)
    cover.add_argument("--required", action="store_true", help="incomplete coverage fails")
    cover.add_argument("--quiet", action="store_true")

    done = commands.add_parser("seeds", help="seeds in the table for the built layout")
    done.add_argument("config")
    done.add_argument("--table", required=True)

    built = commands.add_parser("digest", help="digest of each built layout file and of the layout")
    built.add_argument("config")

    args = parser.parse_args()
    try:
        return {"record": record, "append": append, "coverage": coverage, "seeds": seeds,
                "digest": digest}[args.command](args)
    except Exception as error:
        print(f"drc_windows {args.command}: FAIL, stopped: {error!r}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
