#!/usr/bin/env python3
"""Compare the port slacks of a wrapper that times the top's view with those of the top's
own session, for every engine of the wrapper, within a tolerance."""

import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="port slacks of the top's own session")
    parser.add_argument("wrapper", help="port slacks of the wrapper's session")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--skip", action="append", default=[], metavar="PORT:SIDE",
                        help="a slack that the view cannot carry, left out of the comparison")
    args = parser.parse_args()

    top = {row["port"]: row for row in read(args.top)}
    wrapper = read(args.wrapper)
    engines = sorted({row["engine"] for row in wrapper})
    if not top or len(engines) != 2:
        print(f"views_compare: {len(top)} ports of the top, {len(engines)} engines in the wrapper")
        return 1

    failures = []
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = 0
    for engine in engines:
        rows = {row["port"]: row for row in wrapper if row["engine"] == engine}
        if set(rows) != set(top):
            missing = sorted(set(top) ^ set(rows))
            failures.append(f"{engine}: ports differ, such as {', '.join(missing[:3])}")
            continue
        for port, own in top.items():
            for side in ("setup", "hold"):
                if f"{port}:{side}" in args.skip:
                    continue
                mine, theirs = own[side], rows[port][side]
                if (mine == "-") != (theirs == "-"):
                    failures.append(f"{engine} {port} {side}: {mine} in the top, {theirs} in the wrapper")
                    continue
                if mine == "-":
                    continue
                compared += 1
                difference = float(theirs) - float(mine)
                if abs(difference) > abs(worst[side][0]):
                    worst[side] = (difference, f"{engine} {port}")
                if abs(difference) > args.tolerance:
                    failures.append(f"{engine} {port} {side}: {mine} in the top, {theirs} in the wrapper")
    for line in failures[:12]:
        print(f"  differs: {line}")
    if len(failures) > 12:
        print(f"  and {len(failures) - 12} more")
    for item in args.skip:
        port, side = item.split(":")
        print(f"views_compare {args.label}: not compared, {port} {side}: {top[port][side]} in the top, "
              + ", ".join(f"{row[side]} in {row['engine']}" for row in wrapper if row["port"] == port))
    for side, (difference, where) in worst.items():
        print(f"views_compare {args.label}: largest {side} difference {difference:+.2f} ps" + (f" ({where})" if where else ""))
    verdict = f"{len(failures)} differ by more than {args.tolerance:g} ps" if failures else f"all within {args.tolerance:g} ps"
    print(f"views_compare {args.label}: {compared} slacks of {len(top)} ports in {len(engines)} engines, {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
