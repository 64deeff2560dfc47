#!/usr/bin/env python3
# Layers that differ between two GDS files

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from gds_layers import layer_numbers  # noqa: E402

MASK = re.compile(r"^(M|V)\d+$")


def say(text):
    print(f"gds_diff: {text}", flush=True)


def read(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds_diff: {path} has no cell {top_name}")
    return layout, top


def differences(before, after, top_name, lyt, verbose=True):
    """{(layer, datatype): (name, region of the XOR in um)} for every layer that differs."""
    names = {pair: name for name, pairs in layer_numbers(lyt).items() for pair in pairs}
    old_layout, old_top = read(before, top_name)
    new_layout, new_top = read(after, top_name)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise SystemExit("gds_diff: the two files have different database units")
    pairs = set()
    for layout in (old_layout, new_layout):
        pairs |= {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
    found = {}
    for pair in sorted(pairs):
        regions = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.find_layer(*pair)
            regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        xor = regions[0] ^ regions[1]
        name = names.get(pair, "?")
        if verbose:
            say(f"{name:6s} {pair[0]:3d}/{pair[1]:<3d} {regions[0].count():9d} and {regions[1].count():9d} shapes, "
                f"{'differs' if not xor.is_empty() else 'equal'}")
        if not xor.is_empty():
            found[pair] = (name, xor, old_layout.dbu)
    return found


def report(found):
    """Print the masks that differ; return the number of layers off the metal stack."""
    masks = sorted({name for name, _, _ in found.values() if MASK.match(name)}, key=lambda name: (name[1:], name[0]))
    others = sorted({f"{name} {pair[0]}/{pair[1]}" for pair, (name, _, _) in found.items() if not MASK.match(name)})
    for pair, (name, xor, dbu) in sorted(found.items()):
        box = xor.bbox()
        say(f"{name} {pair[0]}/{pair[1]}: {xor.count()} changed shapes within "
            f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    say(f"metal and via masks that differ: {len(masks)} ({', '.join(masks) or 'none'})")
    if others:
        say(f"FAIL: layers off the metal stack differ: {', '.join(others)}")
    return len(others)


def selftest(gds, top_name, lyt):
    """The file against itself differs nowhere, one box added on M3 differs on M3 alone, and one
    added on the gate layer fails."""
    numbers = layer_numbers(lyt)
    folder = Path(tempfile.mkdtemp(prefix="gds_diff_"))
    wrong = 0
    try:
        say("selftest: the file against itself")
        found = differences(gds, gds, top_name, lyt)
        if found or report(found):
            say("selftest FAIL: a file differs from itself")
            wrong += 1
        for name in ("M3", "GATE"):
            layout, top = read(gds, top_name)
            pair = sorted(numbers[name])[0]
            top.shapes(layout.layer(*pair)).insert(db.Box(0, 0, 144, 144))
            copy = folder / f"{name}.gds"
            layout.write(str(copy))
            say(f"selftest: one box added on {name}")
            found = differences(gds, copy, top_name, lyt)
            others = report(found)
            names = {layer for layer, _, _ in found.values()}
            right = names == {name} and (others == 0) == bool(MASK.match(name))
            say(f"selftest: {name} {'seen' if right else 'NOT seen as it should be'}")
            wrong += not right
    finally:
        shutil.rmtree(folder)
    say("selftest PASS" if not wrong else "selftest FAIL")
    return wrong


def main():
    parser = argparse.ArgumentParser(description="List the layers, and so the masks, that differ between two GDS files")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", help="not needed with --selftest")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the KLayout technology with the layer map")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(1 if selftest(args.before, args.top, args.lyt) else 0)
    if not args.after:
        parser.error("--after is needed")
    sys.exit(1 if report(differences(args.before, args.after, args.top, args.lyt)) else 0)


if __name__ == "__main__":
    main()
