#!/usr/bin/env python3
# Take the wiring off listed nets in a DEF

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_sections  # noqa: E402

ROUTING = re.compile(r"\s+\+ ROUTED\s")


def say(text):
    print(f"rip_nets: {text}", flush=True)


def fail(text):
    say(f"ERROR: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Write a DEF in which the listed nets have no wiring")
    parser.add_argument("--in", dest="source", required=True, help="DEF to read")
    parser.add_argument("--nets", required=True, help="file with one net a line; may be empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = def_sections.read(args.source)
    found = def_sections.sections(text)
    names = Path(args.nets).read_text().split()
    nets = dict(found["NETS"][2])
    for name in names:
        if name not in nets:
            fail(f"{name} is not in the NETS of {args.source}")
        parts = ROUTING.split(nets[name])
        # One routed statement, and nothing but wiring after its ROUTED
        if len(parts) != 2:
            fail(f"{name} has {len(parts) - 1} ROUTED parts in {args.source}, expected 1")
        if re.search(r"\s\+ (?!ROUTED\b)", parts[1]):
            fail(f"{name} has attributes after its wiring in {args.source}")
        nets[name] = parts[0].rstrip() + " ;"
        say(f"{name}: wiring taken off")
    start, end, _ = found["NETS"]
    Path(args.out).write_text(text[:start] + def_sections.rebuild("NETS", nets) + text[end:])
    say(f"wrote {args.out} with {len(names)} nets unrouted")


if __name__ == "__main__":
    main()
