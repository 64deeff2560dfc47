#!/usr/bin/env python3
# Power-on clear: give the reference netlist's flops release 1.0's names

import argparse
import re
import sys

# Synthesis names a flop NAME$_CELL_ after the generic cell it started
# from. A clear turns a listed flop's cell from $_DFF_P_ into $_SDFF_PN0_ or
# similar, so the patched synthesis names it differently from the flop that
# the ECO keeps, and equivalence, which pairs registers by name, finds no
# partner for either. The ECO cannot rename placed flops without breaking
# the frozen placement, so the reference takes release 1.0's names.
FLOP = re.compile(r"\\([^\s$]+)(\$_[A-Z]+_[A-Z0-9]+_)(?=\s)")


def say(text):
    print(f"match_names: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.read()
    with open(args.netlist) as handle:
        patched = handle.read()

    # Map each flop's name without its cell to release 1.0's cell
    base_cells = {}
    for name, cell in FLOP.findall(base):
        base_cells.setdefault(name, set()).add(cell)
    if not base_cells:
        say(f"ERROR: no flop name found in {args.base}")
        return 1
    ambiguous = [name for name, cells in base_cells.items() if len(cells) > 1]
    if ambiguous:
        say(f"ERROR: {len(ambiguous)} names carry two cells in {args.base}, such as {ambiguous[0]}")
        return 1

    patched_names = set(name + cell for name, cell in FLOP.findall(patched))
    renames = {}
    for name, cell in FLOP.findall(patched):
        old_cell = next(iter(base_cells.get(name, {cell})))
        if old_cell != cell:
            if name + old_cell in patched_names:
                say(f"ERROR: {name}{old_cell} is taken in the patched netlist")
                return 1
            renames[name + cell] = name + old_cell

    # Rename whole escaped identifiers only
    def rename(match):
        full = match.group(1) + match.group(2)
        return "\\" + renames.get(full, full)

    result = FLOP.sub(rename, patched)
    with open(args.out, "w") as handle:
        handle.write(result)
    say(f"{len(renames)} flops of {len(patched_names)} take release 1.0's names, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
