#!/usr/bin/env python3
# GDS layer check

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]


def log(message):
    print(f"gds_layers: {message}", flush=True)


def layer_numbers(lyt):
    # Read the LEF/DEF layer map of the technology file
    with open(lyt) as handle:
        text = handle.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/(\d+)'", text):
        numbers.setdefault(name, set()).add((int(layer), int(datatype)))
    if "M1" not in numbers or "M7" not in numbers:
        raise ValueError(f"{lyt} holds no layer map with M1 and M7")
    return numbers


def count_shapes(gds, top_name, numbers):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{gds} has no cell {top_name}")

    # Count shapes through the whole hierarchy, layer by layer
    counts = {}
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        total = 0
        iterator = top.begin_shapes_rec(info_index)
        while not iterator.at_end():
            total += 1
            iterator.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    names = {}
    for name, pairs in numbers.items():
        for pair in pairs:
            names.setdefault(pair[0], name)
    return counts, names


def check(gds, top_name, lyt):
    numbers = layer_numbers(lyt)
    counts, names = count_shapes(gds, top_name, numbers)
    removed_numbers = {pair[0] for name in REMOVED for pair in numbers.get(name, ())}
    failures = 0
    for (layer, datatype), total in sorted(counts.items()):
        name = names.get(layer, "?")
        flag = ""
        if layer in removed_numbers:
            flag = "  REMOVED LAYER"
            failures += total
        log(f"{name:6s} {layer:3d}/{datatype:<3d} {total:10d} shapes{flag}")
    for name in ("M2", "M7"):
        if not any(pair[0] in {p[0] for p in numbers[name]} for pair in counts):
            log(f"ERROR: no shape on {name}, so the GDS holds no routing")
            failures += 1
    return failures


def selftest(gds, top_name, lyt):
    # Put one box on M8 in a copy, which the check must refuse
    layout = db.Layout()
    layout.read(gds)
    m8 = sorted(layer_numbers(lyt)["M8"])[0]
    layout.cell(top_name).shapes(layout.layer(*m8)).insert(db.Box(0, 0, 100, 100))
    with tempfile.TemporaryDirectory() as work:
        bad = os.path.join(work, "bad.gds")
        layout.write(bad)
        log(f"selftest: one M8 box added in {bad}")
        return check(bad, top_name, lyt)


def main():
    parser = argparse.ArgumentParser(description="Count GDS shapes by layer and refuse any above M7")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="kse")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    try:
        if args.selftest:
            failures = selftest(args.gds, args.top, args.lyt)
            if failures:
                log(f"selftest: the check refused the copy ({failures} shapes), as it must")
                return 0
            log("ERROR: selftest: the check passed a GDS with a shape on M8")
            return 1
        failures = check(args.gds, args.top, args.lyt)
    except Exception as error:
        log(f"ERROR: {error}")
        return 1
    if failures:
        log(f"ERROR: {failures} shapes on {' '.join(REMOVED)} or no routing")
        return 1
    log(f"no shape on {' '.join(REMOVED)} in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
