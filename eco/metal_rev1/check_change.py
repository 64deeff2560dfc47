#!/usr/bin/env python3
# Metal-only change check on two DEFs

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import def_sections  # noqa: E402

NET_SECTIONS = ("NETS", "SPECIALNETS")


def say(text):
    print(f"check_change: {text}", flush=True)


def wiring(statement):
    parts = re.split(r"(?=\s\+ (?:ROUTED|FIXED|COVER|SHIELD)\s)", statement, maxsplit=1)
    return parts[1] if len(parts) > 1 else ""


def outside(text, found):
    """The text between the sections, which holds the header, rows and tracks."""
    kept, last = [], 0
    for start, end, _ in sorted(found.values(), key=lambda item: item[0]):
        kept.append(text[last:start])
        last = end
    return "".join(kept) + text[last:]


def compare(start_path, final_path, changed, markers):
    """Print the differences and return the number of faults."""
    start_text, final_text = def_sections.read(start_path), def_sections.read(final_path)
    start, final = def_sections.sections(start_text), def_sections.sections(final_text)
    faults = 0

    def fault(text):
        nonlocal faults
        faults += 1
        say(f"FAIL: {text}")

    # Header, rows, tracks and every section that is not wiring
    if outside(start_text, start) != outside(final_text, final):
        fault("the header, rows, tracks or grid differ")
    for name in sorted(start.keys() | final.keys()):
        if name in NET_SECTIONS:
            continue
        if name not in start or name not in final:
            fault(f"section {name} is only in the {'final' if name in final else 'start'} DEF")
            continue
        was, now = start[name][2], final[name][2]
        added, removed = now.keys() - was.keys(), was.keys() - now.keys()
        differing = sorted(key for key in was.keys() & now.keys() if was[key] != now[key])
        if name == "VIAS":
            if removed or differing:
                fault(f"VIAS: {len(removed)} removed and {len(differing)} redefined")
            if added:
                say(f"VIAS: {len(added)} new vias ({', '.join(sorted(added))})")
            continue
        say(f"{name}: {len(added)} added, {len(removed)} removed, {len(differing)} changed of {len(was)}")
        if added or removed or differing:
            fault(f"{name} differ: {', '.join(sorted(added | removed)[:5] + differing[:5])}")

    # Nets: connections over both sections, and wiring statement by statement
    # A supply net's pins can stand in NETS one by one in one DEF and under
    # its SPECIALNETS wildcard (* VDD) in the other, so a pin that a wildcard
    # of the same net covers counts once, as the wildcard.
    def effective(sections, net):
        pins = set()
        for name in NET_SECTIONS:
            pins |= set(def_sections.connections(sections.get(name, (0, 0, {}))[2].get(net, "")))
        wild = {pin for instance, pin in pins if instance == "*"}
        return {(instance, pin) for instance, pin in pins if instance == "*" or pin not in wild}

    rewired, rerouted = set(), set()
    every_net = set().union(*(part.get(name, (0, 0, {}))[2].keys() for part in (start, final) for name in NET_SECTIONS))
    for net in every_net:
        if effective(start, net) != effective(final, net):
            rewired.add(net)
    for name in NET_SECTIONS:
        was = start.get(name, (0, 0, {}))[2]
        now = final.get(name, (0, 0, {}))[2]
        for net in was.keys() | now.keys():
            if wiring(was.get(net, "")) != wiring(now.get(net, "")):
                rerouted.add(net)
    say(f"nets with other pins: {len(rewired)} ({', '.join(sorted(rewired))})")
    say(f"nets rerouted: {len(rerouted)} ({', '.join(sorted(rerouted))})")
    for net in sorted((rewired | rerouted) - changed):
        fault(f"{net} changed, and is not one of the changed nets")
    for net in sorted(changed - rerouted):
        fault(f"{net} is a changed net whose wiring did not change")
    for net in sorted(changed):
        statement = final.get("NETS", (0, 0, {}))[2].get(net, "")
        if "+ ROUTED" not in statement:
            fault(f"{net} has no wiring in the final DEF")
    every = set().union(*(final.get(name, (0, 0, {}))[2].keys() for name in NET_SECTIONS))
    unchanged = len(every - rewired - rerouted)
    say(f"nets whose pins and wiring are equal to the start: {unchanged}")

    # Router markers of the changed nets' route
    for path in markers:
        if not Path(path).exists():
            fault(f"no marker report {path}")
            continue
        count = sum("violation type" in line for line in Path(path).read_text().splitlines())
        say(f"{path}: {count} DRC markers")
        if count:
            fault(f"{count} DRC markers in {path}")
    return faults


def damaged(final_path, folder, changed):
    """Copies of the final DEF with one unchanged net's wire moved, and one cell moved."""
    text = def_sections.read(final_path)
    nets = def_sections.sections(text)["NETS"]
    victim = next(name for name, statement in sorted(nets[2].items())
                  if name not in changed and "+ ROUTED" in statement and " NEW " in statement)
    statement = nets[2][victim]
    point = re.search(r"\+ ROUTED (\S+) \( (-?\d+) ", statement)
    moved = statement[:point.start(2)] + str(int(point.group(2)) + 36) + statement[point.end(2):]
    wire_copy = Path(folder, "moved_wire.def")
    wire_copy.write_text(text.replace(statement, moved, 1))
    component = re.search(r"^\s*- \S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) ", text[text.index("\nCOMPONENTS "):], re.M)
    offset = text.index("\nCOMPONENTS ") + component.start(1)
    cell_copy = Path(folder, "moved_cell.def")
    cell_copy.write_text(text[:offset] + str(int(component.group(1)) + 54) + text[offset + len(component.group(1)):])
    return [(f"wire of {victim} moved by 36 units", wire_copy), ("one cell moved by one site", cell_copy)]


def main():
    parser = argparse.ArgumentParser(description="Hold a metal-only change to its changed nets")
    parser.add_argument("--start", required=True, help="DEF written from the start database")
    parser.add_argument("--final", required=True, help="DEF written from the final database")
    parser.add_argument("--changed", required=True, help="file with one changed net a line")
    parser.add_argument("--markers", nargs="*", default=[], help="the router's marker reports")
    parser.add_argument("--selftest", action="store_true", help="damaged copies of the final DEF must fail")
    args = parser.parse_args()
    changed = set(Path(args.changed).read_text().split())
    if not changed:
        say(f"FAIL: {args.changed} names no net")
        sys.exit(1)
    say(f"{len(changed)} changed nets expected: {', '.join(sorted(changed))}")

    if not args.selftest:
        faults = compare(args.start, args.final, changed, args.markers)
        say("PASS" if not faults else f"FAIL with {faults} faults")
        sys.exit(1 if faults else 0)

    # Selftest: the real pair passes, each damaged copy fails
    if compare(args.start, args.final, changed, args.markers):
        say("selftest FAIL: the undamaged pair already fails")
        sys.exit(1)
    folder = tempfile.mkdtemp(prefix="check_change_")
    wrong = 0
    for words, path in damaged(args.final, folder, changed):
        say(f"selftest: {words}")
        if compare(args.start, path, changed, args.markers):
            say(f"selftest: {words} is caught")
        else:
            say(f"selftest FAIL: {words} passes")
            wrong += 1
    shutil.rmtree(folder)
    say("selftest PASS" if not wrong else "selftest FAIL")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
