#!/usr/bin/env python3
# DRC windows that hold a changed shape, and whether sign-off's draws read them

import argparse
import math
import shutil
import sys
import tempfile
from importlib.machinery import SourceFileLoader
from pathlib import Path

import klayout.db as db

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from gds_diff import MASK, differences  # noqa: E402

windows_read = SourceFileLoader("drc_windows_read", str(HERE.parents[1] / "scripts" / "drc_windows_read")).load_module()
DIEAREA = (235, 0)


def say(text):
    print(f"changed_windows: {text}", flush=True)


def die_of(path, top_name):
    """Die box in database units: the DIEAREA shape, as the window files carry it."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    index = layout.find_layer(*DIEAREA)
    box = top.dbbox_per_layer(index) if index is not None else db.DBox()
    if box.empty():
        raise SystemExit(f"changed_windows: {path} has no DIEAREA shape on {DIEAREA[0]}/{DIEAREA[1]}")
    return box


def grid_of(die):
    """Columns and rows of sign-off's 10 um squares, cut evenly as scripts/drc_windows_read does."""
    columns = math.ceil(die.width() / windows_read.WINDOW_UM - 1e-9)
    lines = math.ceil(die.height() / windows_read.WINDOW_UM - 1e-9)
    return columns, lines, die.width() / columns, die.height() / lines


def changed_squares(found, die):
    columns, lines, pitch_x, pitch_y = grid_of(die)
    squares = set()
    for pair, (name, xor, dbu) in found.items():
        if not MASK.match(name):
            continue
        for polygon in xor.each():
            box = polygon.bbox()
            x1, x2 = box.left * dbu - die.left, box.right * dbu - die.left
            y1, y2 = box.bottom * dbu - die.bottom, box.top * dbu - die.bottom
            for i in range(max(0, int(x1 // pitch_x)), min(columns, int(math.ceil(x2 / pitch_x)))):
                for j in range(max(0, int(y1 // pitch_y)), min(lines, int(math.ceil(y2 / pitch_y)))):
                    squares.add((i, j))
    return squares, (columns, lines)


def read_squares(folders, grid):
    seen = set()
    for folder in folders:
        files = sorted(Path(folder, "drc").glob("window*.gds"))
        if not files:
            raise SystemExit(f"changed_windows: {folder} has no drc/window*.gds")
        for path in files:
            square, their_grid = windows_read.square_of(path)
            if tuple(their_grid) != tuple(grid):
                raise SystemExit(f"changed_windows: {path} is cut {their_grid}, the die {grid}")
            seen.add(tuple(int(n) for n in square))
        say(f"{folder}: {len(files)} windows")
    return seen


def count(found, die, folders):
    """Print the count and return the squares with a changed shape that no draw read."""
    squares, grid = changed_squares(found, die)
    if not squares:
        raise SystemExit("changed_windows: no metal or via shape differs, so there is nothing to read")
    say(f"{len(squares)} of {grid[0] * grid[1]} windows hold a changed shape: "
        + " ".join(f"{i},{j}" for i, j in sorted(squares)))
    seen = read_squares(folders, grid) if folders else set()
    unread = sorted(squares - seen)
    say(f"{len(squares) - len(unread)} of them read by the draws given, {len(unread)} not read"
        + (": " + " ".join(f"{i},{j}" for i, j in unread) if unread else ""))
    return unread


def window_file(gds, top_name, die, square, path):
    """A window file as sign-off writes one: the square with a 0.6 um margin, and the die's outline."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    columns, lines, pitch_x, pitch_y = grid_of(die)
    i, j = square
    margin = windows_read.MARGIN_UM
    box = db.DBox(die.left + i * pitch_x - margin, die.bottom + j * pitch_y - margin,
                  die.left + (i + 1) * pitch_x + margin, die.bottom + (j + 1) * pitch_y + margin)
    clipped = layout.cell(layout.clip(top.cell_index(), box))
    clipped.shapes(layout.layer(*DIEAREA)).insert(die)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(str(path), options)


def marker_window(die, square, path, top_name):
    """A window file that holds only the die's outline and one M2 box in the middle of a square."""
    layout = db.Layout()
    top = layout.create_cell(top_name)
    columns, lines, pitch_x, pitch_y = grid_of(die)
    x = die.left + (square[0] + 0.5) * pitch_x
    y = die.bottom + (square[1] + 0.5) * pitch_y
    top.shapes(layout.layer(*DIEAREA)).insert(die)
    top.shapes(layout.layer(20, 0)).insert(db.DBox(x - 0.5, y - 0.009, x + 0.5, y + 0.009))
    layout.write(str(path))


def enlarged(gds, top_name, path):
    """A copy whose die reaches two windows further east and north, so that some squares hold no change."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    die = die_of(gds, top_name)
    shapes = top.shapes(layout.layer(*DIEAREA))
    shapes.clear()
    reach = 2 * windows_read.WINDOW_UM
    shapes.insert(db.DBox(die.left, die.bottom, die.right + reach, die.top + reach))
    layout.write(str(path))


def selftest(before, after, top_name, lyt):
    """On copies with a larger die, one folder with a window on each changed square reads them all,
    and a folder with only a window elsewhere leaves them unread."""
    folder = Path(tempfile.mkdtemp(prefix="changed_windows_"))
    wrong = 0
    try:
        enlarged(before, top_name, folder / "before.gds")
        enlarged(after, top_name, folder / "after.gds")
        before, after = folder / "before.gds", folder / "after.gds"
        found = differences(before, after, top_name, lyt, verbose=False)
        die = die_of(after, top_name)
        squares, grid = changed_squares(found, die)
        others = sorted(set((i, j) for i in range(grid[0]) for j in range(grid[1])) - squares)
        (folder / "all" / "drc").mkdir(parents=True)
        for number, square in enumerate(sorted(squares)):
            window_file(after, top_name, die, square, folder / "all" / "drc" / f"window{number}.gds")
        say("selftest: a window on every changed square")
        if count(found, die, [folder / "all"]):
            say("selftest FAIL: a changed square is counted unread")
            wrong += 1
        if others:
            (folder / "elsewhere" / "drc").mkdir(parents=True)
            marker_window(die, others[0], folder / "elsewhere" / "drc" / "window0.gds", top_name)
            say(f"selftest: one window on the unchanged square {others[0][0]},{others[0][1]}")
            if len(count(found, die, [folder / "elsewhere"])) != len(squares):
                say("selftest FAIL: a changed square is counted read")
                wrong += 1
        else:
            say("selftest: every square holds a changed shape, so the unread case is not tried")
    finally:
        shutil.rmtree(folder)
    say("selftest PASS" if not wrong else "selftest FAIL")
    return wrong


def main():
    parser = argparse.ArgumentParser(description="Count the DRC windows that hold a changed metal or via shape and "
                                     "those of them that sign-off's draws have read")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("folders", nargs="*", help="sign-off folders (build/signoff/NAME) of the draws")
    args = parser.parse_args()
    # Status 1 means windows still unread, 2 that the count could not run
    try:
        if args.selftest:
            sys.exit(1 if selftest(args.before, args.after, args.top, args.lyt) else 0)
        found = differences(args.before, args.after, args.top, args.lyt, verbose=False)
        unread = count(found, die_of(args.after, args.top), args.folders)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, flush=True)
            sys.exit(2)
        raise
    sys.exit(1 if unread else 0)


if __name__ == "__main__":
    main()
