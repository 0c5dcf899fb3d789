#!/usr/bin/env python3
"""Windows of the die that sampled DRC draws checked, and the verdict over a series of draws.

The sign-off command runs the ASAP7 deck on a draw of 10 um windows and names them
only by their order, drc/window<N>.gds. Each such file is matched to its place on
the die's grid here, from the shapes that it holds.
"""
import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+)( -?\d+(\.\d+)?(e-?\d+)?){4}$")

# Shapes are cut whole within a margin of 0.6 um around the window; 1 um leaves room
# for rounding. Each cut also holds the one tap nearest to it, wherever it stands.
MARGIN_UM = 1.0
TAP_UM = 2.0


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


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


def judge_run(run, exit_status):
    """(facts of one draw, what is wrong with it)."""
    wrong, facts = [], {"windows": [], "checked": 0, "total": 0, "columns": 0, "lines": 0, "inputs": {}}
    if exit_status != 0:
        wrong.append(f"signoff exited with {exit_status}")
    try:
        report, drc, figures = read_report(run)
    except Unreadable as error:
        return facts, wrong + [str(error)]
    facts["inputs"] = report.get("inputs", {})

    # Verdict and markers
    if report.get("verdict") not in ("PASS", "PARTIAL"):
        wrong.append(f"verdict {report.get('verdict')}")
    if drc.get("status") != "pass":
        wrong.append(f"drc {drc.get('status')}")
    failed = [item.get("name") for item in drc.get("items", []) if item.get("status") != "pass"]
    if failed:
        wrong.append("failed items " + ", ".join(map(str, failed)))
    if figures["drc_violations"] != 0:
        wrong.append(f"drc_violations is {figures['drc_violations']}, markers beyond the stock rules")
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
        log, markers = gds.with_suffix(".log"), gds.with_suffix(".lyrdb")
        if not log.is_file() or "DECK FINISHED" not in log.read_text(errors="replace"):
            wrong.append(f"the deck did not finish on {gds.stem}")
            continue
        if not markers.is_file() or markers.stat().st_size == 0:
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


def load_draws(folder):
    draws = []
    for path in sorted(folder.glob("seed*.json"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1)):
        try:
            draws.append(json.loads(path.read_text()))
        except ValueError:
            seed = int(re.sub(r"\D", "", path.stem) or -1)
            draws.append({"seed": seed, "wrong": [f"{path.name} can't be read"], "windows": [], "total": 0})
    return draws


def coverage(draws):
    """(windows covered by clean draws, windows of the die, what keeps the series from counting)."""
    grids = {(draw.get("columns"), draw.get("lines")) for draw in draws if draw.get("total")}
    covered = {tuple(window) for draw in draws if not draw.get("wrong") for window in draw.get("windows", [])}
    if len(grids) != 1:
        return covered, 0, [f"the draws disagree on the die's grid: {sorted(grids)}"] if grids else ["no draw names the die's grid"]
    columns, lines = grids.pop()
    return covered, columns * lines, []


def current(draw, config):
    """Whether a kept draw judged the files and the configuration that are there now."""
    if draw.get("config_sha256") != sha256(config):
        return False
    for path, digest in draw.get("inputs", {}).items():
        if not Path(path).is_file() or sha256(path) != digest:
            return False
    return bool(draw.get("inputs"))


def record(args):
    run = Path(args.run)
    try:
        facts, wrong = judge_run(run, args.exit)
    except Exception as error:
        facts = {"windows": [], "checked": 0, "total": 0, "columns": 0, "lines": 0, "inputs": {}}
        wrong = [f"the run can't be judged: {error!r}"]
    draw = {"seed": args.seed, "run": str(run), "exit": args.exit, "config": args.config,
            "config_sha256": sha256(args.config), "seconds": args.seconds, **facts, "wrong": wrong}
    output = Path(args.output)
    output.write_text(json.dumps(draw, indent=1) + "\n")
    covered, total, _ = coverage(load_draws(output.parent))
    fresh = len(set(map(tuple, facts["windows"])))
    print(f"seed {args.seed}: {'FAIL' if wrong else 'pass'}, {fresh} windows checked, "
          f"{len(covered)} of {total} covered so far, {args.seconds / 60:.1f} min")
    for reason in wrong:
        print(f"  seed {args.seed}: {reason}")
    return 1 if wrong else 0


def prune(args):
    """Keep only clean draws of the present inputs; a stopped or failed draw runs again."""
    for path in sorted(Path(args.folder).glob("seed*.json")):
        try:
            draw = json.loads(path.read_text())
            reason = "it failed" if draw["wrong"] else None if current(draw, args.config) else "its inputs have changed"
        except (ValueError, KeyError, TypeError):
            reason = "its record can't be read"
        if reason:
            print(f"{path.stem.replace('seed', 'seed ')}: run again, {reason}")
            path.unlink()
    return 0


def complete(args):
    covered, total, wrong = coverage(load_draws(Path(args.folder)))
    return 0 if total and not wrong and len(covered) == total else 1


def summary(args):
    draws = load_draws(Path(args.folder))
    covered, total, wrong = coverage(draws)
    for draw in draws:
        wrong += [f"seed {draw['seed']}: {reason}" for reason in draw.get("wrong", [])]
    seeds = [draw["seed"] for draw in draws]
    span = f"seeds {min(seeds)} to {max(seeds)}" if len(seeds) > 1 else f"seed {seeds[0]}" if seeds else "no seed"
    share = 100.0 * len(covered) / total if total else 0.0
    missing = total - len(covered)
    if missing or not total:
        columns = max((draw.get("columns", 0) for draw in draws), default=0)
        lines = max((draw.get("lines", 0) for draw in draws), default=0)
        left = [(i, j) for i in range(columns) for j in range(lines) if (i, j) not in covered]
        if left:
            print(f"drc-draws {args.name}: not yet checked (column, line): " + " ".join(f"({i},{j})" for i, j in left[:20])
                  + (f" and {len(left) - 20} more" if len(left) > 20 else ""))
        wrong.append(f"coverage not complete, {share:.1f}% of the windows" + (f": {args.stopped}" if args.stopped else ""))
    for reason in wrong:
        print(f"drc-draws {args.name}: {reason}")
    verdict = "FAIL" if wrong else "PASS"
    print(f"drc-draws {args.name}: {verdict}, {len(covered)} of {total} windows covered ({share:.1f}%), "
          f"{len(draws)} draws ({span}), {sum(1 for draw in draws if draw.get('wrong'))} failed, {args.seconds / 60:.0f} min")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("record", help="judge one draw's run folder and write its record")
    one.add_argument("run")
    one.add_argument("--seed", type=int, required=True)
    one.add_argument("--exit", type=int, required=True, help="exit status of the sign-off command")
    one.add_argument("--config", required=True)
    one.add_argument("--seconds", type=int, default=0)
    one.add_argument("-o", "--output", required=True)

    kept = commands.add_parser("prune", help="drop records of failed draws and of changed inputs")
    kept.add_argument("folder")
    kept.add_argument("--config", required=True)

    done = commands.add_parser("complete", help="exit 0 once the records cover every window")
    done.add_argument("folder")

    last = commands.add_parser("summary", help="the verdict over every record of a folder")
    last.add_argument("folder")
    last.add_argument("--name", required=True)
    last.add_argument("--stopped", default="", help="why the draws stopped early")
    last.add_argument("--seconds", type=int, default=0)

    args = parser.parse_args()
    try:
        return {"record": record, "prune": prune, "complete": complete, "summary": summary}[args.command](args)
    except Exception as error:
        print(f"drc-draws: FAIL, {args.command} stopped: {error!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
