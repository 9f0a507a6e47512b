#!/usr/bin/env python3
"""Hold the workload run's tile period at two cells per cycle to the specification's limit."""

import argparse
import re
import sys
from pathlib import Path

# the specification's limit at P = 2, in cycles
TILE_CYCLES_MAX = 8400

FIGURE = re.compile(r"^FIGURE tile_cycles\b(.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the workload run")
    parser.add_argument("--limit", type=int, default=TILE_CYCLES_MAX)
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"FAIL  can't check, {path} is missing")
        return 1

    figures = []
    for line in path.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if not match:
            continue
        value = match.group(1).strip()
        if not value.isdigit():
            print(f"FAIL  unparsed figure line in {path}: {line!r}")
            return 1
        figures.append(int(value))

    if len(figures) != 1:
        print(f"FAIL  {path} holds {len(figures)} 'FIGURE tile_cycles' lines, not one")
        return 1

    cycles = figures[0]
    passed = cycles <= args.limit
    print(f"{'ok  ' if passed else 'FAIL'}  tile period at P = 2: {cycles} cycles (at most {args.limit})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
