#!/usr/bin/env python3
"""Compare the flat arrival and required times of the port table's rebudget tables with a
flat timing run's port table, and check each flat figure against the group's budget. The
rebudget tables are those of one section, the released set's or a speed grade's."""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path


def table_rows(lines):
    """The rows of an RST list-table, each a list of cell texts."""
    rows = []
    for line in lines:
        match = re.match(r"^\s*(\*\s+)?-\s+(.*)$", line)
        if not match:
            continue
        if match.group(1):
            rows.append([])
        if rows:
            rows[-1].append(match.group(2).strip())
    return rows


NOT_MEASURED = "not measured"


def section_lines(lines, title, path):
    """The first and last line numbers of a section, up to the next heading of its level
    or a higher one."""
    def underline(number):
        return (number + 1 < len(lines) and len(lines[number + 1]) >= 3
                and lines[number].strip() != "" and set(lines[number + 1]) <= set("=-")
                and len(set(lines[number + 1])) == 1)
    starts = [number for number, line in enumerate(lines) if line == title and underline(number)]
    if not starts:
        raise SystemExit(f"port_table_check: {path} has no section {title}")
    start = starts[0]
    levels = "=" if lines[start + 1][0] == "=" else "=-"
    end = next((number for number in range(start + 2, len(lines))
                if underline(number) and lines[number + 1][0] in levels), len(lines))
    return start, end


def rebudget_tables(path, section="Rebudget"):
    """Port groups of a rebudget section, by partition: names, direction, budget after,
    and each instance's flat arrival and required time. A figure or budget that is not
    measured yet reads as NOT_MEASURED, and a port group that an instance ties off or
    leaves open as None."""
    lines = Path(path).read_text().split("\n")
    start, end = section_lines(lines, section, path)
    body = "\n".join(lines[start:end])
    groups = []
    for block in re.split(r"\n\.\. list-table::", body)[1:]:
        rows = table_rows(block.split("\n\n\n")[0].splitlines())
        header = rows[0]
        if len(header) < 5 or header[1] != "Dir" or header[3] != "After":
            continue
        instances = [cell.strip("`") for cell in header[4:]]
        for row in rows[1:]:
            names = re.findall(r"``([^`]+)``", row[0])
            after = NOT_MEASURED if row[3] == NOT_MEASURED else int(row[3])
            for instance, cell in zip(instances, row[4:]):
                figures = re.match(r"^(\d+)\s*/\s*(\d+)$", cell)
                if figures:
                    figures = tuple(map(int, figures.groups()))
                elif cell == NOT_MEASURED:
                    figures = NOT_MEASURED
                groups.append({"names": names, "direction": row[1], "after": after,
                               "instance": instance, "figures": figures})
    if not groups:
        raise SystemExit(f"port_table_check: no flat figures found in section {section} of {path}")
    return groups


def matches(names, patterns):
    """A table's port names and a run's group patterns name the same ports."""
    return (all(any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) for name in names)
            and all(any(fnmatch.fnmatchcase(name, pattern) for name in names) for pattern in patterns))


def run_rows(path, mode, corner):
    """The rows of a flat timing run's ports.tsv at one mode and corner."""
    with open(path, newline="") as stream:
        return [row for row in csv.DictReader(stream, delimiter="\t")
                if row["mode"] == mode and row["corner"] == corner]


def run_groups(run, instance, names):
    """The run's port groups of an instance that name the table row's ports."""
    return [row for row in run if row["instance"] == instance and matches(names, row["ports"].split(","))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the port table (RST)")
    parser.add_argument("ports", help="ports.tsv of a flat timing run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--section", default="Rebudget", help="the section of the rebudget tables")
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--uncertainty", type=float, required=True, help="setup uncertainty, ps")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="ps between a table figure and the run's, which the table rounds to 1 ps")
    args = parser.parse_args()

    run = run_rows(args.ports, args.mode, args.corner)
    if not run:
        print(f"port_table_check: {args.ports} has no rows of {args.mode} at {args.corner}")
        return 1

    failed = 0
    checked = 0
    for group in rebudget_tables(args.table, args.section):
        label = f"{group['instance']} {','.join(group['names'])}"
        found = run_groups(run, group["instance"], group["names"])
        if len(found) != 1:
            print(f"FAIL  {label}: {len(found)} groups of the run match")
            failed += 1
            continue
        if group["figures"] is not None and NOT_MEASURED in (group["figures"], group["after"]):
            print(f"FAIL  {label}: the table's flat figures or budget after the rebudget are not measured yet")
            failed += 1
            continue
        row = found[0]
        timed = row["arrival_after_latency"] != "-"
        if group["figures"] is None:
            if timed:
                print(f"FAIL  {label}: the table has no figure, the run {row['arrival_after_latency']} / "
                      f"{row['required_after_latency']}")
                failed += 1
            continue
        if not timed:
            print(f"FAIL  {label}: the table has {group['figures'][0]} / {group['figures'][1]}, the run none")
            failed += 1
            continue
        checked += 1
        arrival = float(row["arrival_after_latency"])
        required = float(row["required_after_latency"])
        problems = []
        for word, table_value, run_value in (("arrival", group["figures"][0], arrival),
                                             ("required", group["figures"][1], required)):
            if abs(table_value - run_value) > args.tolerance:
                problems.append(f"{word} {table_value} in the table, {run_value:.1f} in the run")
        # An input budget is an arrival time at the pin, an output budget the time left
        # after it.
        limit = group["after"] if group["direction"] == "in" else args.period - args.uncertainty - group["after"]
        if not arrival <= limit <= required:
            problems.append(f"the budget's time {limit:.0f} lies outside {arrival:.1f} / {required:.1f}")
        status = "FAIL" if problems else "ok"
        failed += bool(problems)
        print(f"{status:5} {label}: {arrival:.1f} / {required:.1f}, budget {group['after']}"
              + (f": {'; '.join(problems)}" if problems else ""))
    print(f"port_table_check: {checked} figures compared, " + (f"{failed} failed" if failed else "all passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
