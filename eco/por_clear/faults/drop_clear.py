#!/usr/bin/env python3
# Drop one power-on clear

import argparse
import os
import re
import sys


def say(text):
    print(f"drop_clear: {text}", flush=True)


def module_of(rtl, parent, instance):
    """Find the module that a parent module instantiates under a name."""
    text = open(os.path.join(rtl, f"{parent}.sv")).read()
    match = re.search(rf"^\s*(\w+)\s+{re.escape(instance)}\s*\(", text, re.M)
    if match is None:
        raise SystemExit(f"drop_clear: no instance {instance} in {parent}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Make one listed register keep its value through rst_por_n.")
    parser.add_argument("register", help="the register's RTL name as in cleared_registers.tsv")
    parser.add_argument("--rtl", default="build/kse_por_clear/rtl", help="the patched copy of the RTL")
    args = parser.parse_args()

    # Follow the instance path from the top to the register's module
    parts = args.register.split(".")
    module = "kse"
    while parts and parts[0].startswith("u_"):
        module = module_of(args.rtl, module, parts.pop(0))
    scope = parts[0].split("[")[0] if len(parts) > 1 else None
    name = parts[-1]
    path = os.path.join(args.rtl, f"{module}.sv")
    lines = open(path).read().split("\n")

    # Search from the generate block that holds the register
    start = 0
    if scope is not None:
        starts = [number for number, line in enumerate(lines) if re.search(rf"begin\s*:\s*{scope}\b", line)]
        if len(starts) != 1:
            raise SystemExit(f"drop_clear: {len(starts)} generate blocks {scope} in {path}")
        start = starts[0]

    # Turn the clear into a hold
    clear = re.compile(rf"^(\s*)({re.escape(name)}(\[[^\]]*\])?)(\s*)<=\s*'0;")
    for number in range(start, len(lines)):
        match = clear.match(lines[number])
        if match:
            lines[number] = f"{match.group(1)}{match.group(2)}{match.group(4)}<= {match.group(2)};"
            open(path, "w").write("\n".join(lines))
            say(f"{path}:{number + 1}: {lines[number].strip()}")
            return 0
    raise SystemExit(f"drop_clear: no clear of {name} in {path} after line {start + 1}")


if __name__ == "__main__":
    sys.exit(main())
