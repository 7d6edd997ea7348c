#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py  Which of the die's DRC windows sign-off's draws judged
# ----------------------------------------------------------------------------
#
# Sign-off's drc check runs the deck on a draw of the die's windows and says
# how many in a note of report.json. Each window is streamed as
# drc/windowN.gds, a flat copy of the die's shapes near that window. This
# script finds the window of each file from the box around its via shapes,
# and counts the distinct windows that a set of draws judged together.
#
#   drc_windows.py --def LAYOUT.def [--grid 10] RUN_FOLDER [RUN_FOLDER ...]
#
# The die comes from the DEF that sign-off judged, of the top or of a slice.
# Each RUN_FOLDER is the --out folder of a run that passed drc. The script
# stops with a failure when a note, a file or a window cannot be read, when
# a file's vias span more than one window and its margin, or when one draw
# names a window twice.

import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

# Via layers of the platform's GDS map (V1 to V8). The box around a file's via
# shapes is its window with the margin that the check streams around it, so
# the box's center names the window.
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
# A file whose via box is wider or taller than this many windows is not one
# window with its margin.
MOST_WINDOWS = 1.5


class WindowError(Exception):
    pass


def draw_of(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise WindowError(f"no file {report}")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if not drc:
        raise WindowError(f"{report} has no drc check")
    if drc.get("status") != "pass":
        raise WindowError(f"{report}: drc did not pass ({drc.get('status')})")
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if len(notes) != 1:
        raise WindowError(f"{report}: no note of the windows that the deck ran on")
    return int(notes[0][1]), int(notes[0][2])


def window_of(path, columns, rows, width, height):
    options = db.LoadLayoutOptions()
    layout = db.Layout()
    layout.read(str(path), options)
    top = layout.top_cell()
    if top is None:
        raise WindowError(f"{path} has no top cell")
    box = db.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.begin_shapes_rec(index).each():
            box += shape.shape().bbox().transformed(shape.trans()).to_dtype(layout.dbu)
    if box.empty():
        raise WindowError(f"{path} has no via shapes to place it")
    extent = max(box.width() / width, box.height() / height)
    if extent > MOST_WINDOWS:
        raise WindowError(f"{path}: its vias span {box.width():.3f} x {box.height():.3f} um, "
                          f"more than {MOST_WINDOWS} windows")
    center = box.center()
    column = min(columns - 1, max(0, int(center.x // width)))
    row = min(rows - 1, max(0, int(center.y // height)))
    return (column, row), extent


def die_of(def_file):
    units = None
    with open(def_file) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match[1])
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 != 0 or y0 != 0:
                    raise WindowError(f"{def_file}: the die does not start at the origin")
                return x1 / units, y1 / units
            if line.startswith("COMPONENTS"):
                break
    raise WindowError(f"{def_file}: no UNITS and DIEAREA lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", type=float, default=10.0, help="window size in um")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that sign-off judged")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    try:
        die_width, die_height = die_of(arguments.def_file)
    except (WindowError, OSError) as error:
        print(f"FAIL drc-windows: {error}")
        sys.exit(1)
    columns = math.ceil(die_width / arguments.grid - 1e-9)
    rows = math.ceil(die_height / arguments.grid - 1e-9)
    width, height = die_width / columns, die_height / rows
    judged = set()
    try:
        for run in arguments.runs:
            folder = Path(run)
            drawn, windows = draw_of(folder)
            if windows != columns * rows:
                raise WindowError(f"{run}: the note gives {windows} windows, the grid {columns} x {rows}")
            files = sorted((folder / "drc").glob("window*.gds"))
            if len(files) != drawn:
                raise WindowError(f"{run}: {len(files)} window files, the note gives {drawn}")
            seen = {}
            widest = 0.0
            for path in files:
                window, extent = window_of(path, columns, rows, width, height)
                if window in seen:
                    raise WindowError(f"{run}: {path.name} and {seen[window]} both lie in window {window}")
                seen[window] = path.name
                widest = max(widest, extent)
            new = len(set(seen) - judged)
            judged |= set(seen)
            print(f"{run}: {drawn} windows, {new} not in the draws before it, "
                  f"widest via box {widest:.2f} windows")
    except (WindowError, OSError, ValueError) as error:
        print(f"FAIL drc-windows: {error}")
        sys.exit(1)
    total = columns * rows
    print(f"RESULT drc-windows judged {len(judged)} of {total} ({100.0 * len(judged) / total:.1f}%), "
          f"not judged {total - len(judged)}; grid {columns} x {rows} of {width:.3f} x {height:.3f} um")


if __name__ == "__main__":
    main()
