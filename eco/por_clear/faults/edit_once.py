#!/usr/bin/env python3
# Replace one line of a built RTL file

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Replace the one line that matches a pattern.")
    parser.add_argument("file")
    parser.add_argument("pattern", help="a regular expression that exactly one line matches")
    parser.add_argument("replacement", help="the new text for the matched part, with \\1 for groups")
    args = parser.parse_args()

    lines = open(args.file).read().split("\n")
    found = [number for number, line in enumerate(lines) if re.search(args.pattern, line)]
    if len(found) != 1:
        raise SystemExit(f"edit_once: {len(found)} lines of {args.file} match {args.pattern}, not 1")
    number = found[0]
    lines[number] = re.sub(args.pattern, args.replacement, lines[number])
    open(args.file, "w").write("\n".join(lines))
    print(f"edit_once: {args.file}:{number + 1}: {lines[number].strip()}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
