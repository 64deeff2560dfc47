#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_sections  # noqa: E402


def say(text):
    print(f"splice_def: {text}", flush=True)


def fail(text):
    say(f"ERROR: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy the wiring of the changed nets from the scratch route into the patched DEF")
    parser.add_argument("--patched", required=True, help="patched DEF, with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route session")
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched_text = def_sections.read(args.patched)
    patched = def_sections.sections(patched_text)
    routed = def_sections.sections(def_sections.read(args.routed))
    names = Path(args.changed).read_text().split()
    if not names:
        fail(f"{args.changed} names no net")
    nets = dict(patched["NETS"][2])
    routed_nets = routed["NETS"][2]

    # Take each changed net's statement from the scratch route
    used_vias = set()
    for name in names:
        if name not in nets or name not in routed_nets:
            fail(f"{name} is missing from the {'patched' if name not in nets else 'routed'} DEF")
        if "+ ROUTED" in nets[name]:
            fail(f"{name} is already routed in {args.patched}")
        if "+ ROUTED" not in routed_nets[name]:
            fail(f"{name} is not routed in {args.routed}")
        if def_sections.connections(nets[name]) != def_sections.connections(routed_nets[name]):
            fail(f"{name} has other pins in {args.routed}")
        nets[name] = routed_nets[name]
        used_vias |= def_sections.via_names(routed_nets[name])
        say(f"{name}: {routed_nets[name].count(' NEW ') + 1} wire and via paths")

    # Add the vias that the router made for them
    vias = dict(patched["VIAS"][2]) if "VIAS" in patched else {}
    routed_vias = routed["VIAS"][2] if "VIAS" in routed else {}
    for name in sorted(used_vias & routed_vias.keys()):
        if name in vias and vias[name] != routed_vias[name]:
            fail(f"via {name} is defined differently in the two DEFs")
        if name not in vias:
            vias[name] = routed_vias[name]
            say(f"added via {name}")

    # Write the sections back in their places
    edits = [(patched["NETS"][0], patched["NETS"][1], def_sections.rebuild("NETS", nets))]
    if "VIAS" in patched:
        edits.append((patched["VIAS"][0], patched["VIAS"][1], def_sections.rebuild("VIAS", vias)))
    elif len(vias):
        fail(f"{args.patched} has no VIAS section for the new vias")
    text = patched_text
    for start, end, section in sorted(edits, reverse=True):
        text = text[:start] + section + text[end:]
    Path(args.out).write_text(text)
    say(f"wrote {args.out} with {len(names)} nets spliced")


if __name__ == "__main__":
    main()
