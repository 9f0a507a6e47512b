#!/usr/bin/env python3
"""Write a flat timing run's arrival and required times into the rebudget tables of one
section of the port table, in place of the figures there or of those not measured yet. The
budgets and the text are left as they are."""

import argparse
import re
import sys
from pathlib import Path

from port_table_check import NOT_MEASURED, run_groups, run_rows, section_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the port table (RST), rewritten in place")
    parser.add_argument("ports", help="ports.tsv of a flat timing run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--section", default="Rebudget", help="the section of the rebudget tables")
    args = parser.parse_args()

    run = run_rows(args.ports, args.mode, args.corner)
    if not run:
        sys.exit(f"port_table_update: {args.ports} has no rows of {args.mode} at {args.corner}")

    lines = Path(args.table).read_text().split("\n")
    start, end = section_lines(lines, args.section, args.table)
    instances = []
    names = None
    cell = 0
    written = 0
    for number in range(start, end):
        line = lines[number]
        row_start = re.match(r"^   \* - (.*)$", line)
        cell_line = re.match(r"^     - (.*)$", line)
        if row_start:
            names = re.findall(r"``([^`]+)``", row_start.group(1))
            header = row_start.group(1).endswith("ports")
            cell = 0
            instances = [] if header else instances
            continue
        if not cell_line or names is None:
            continue
        cell += 1
        text = cell_line.group(1)
        if header:
            if cell >= 4:
                instances.append(text.strip("`"))
            continue
        if cell < 4 or not (re.match(r"^\d+ / \d+$", text) or text == NOT_MEASURED):
            continue
        instance = instances[cell - 4]
        found = run_groups(run, instance, names)
        if len(found) != 1 or found[0]["arrival_after_latency"] == "-":
            sys.exit(f"port_table_update: {instance} {','.join(names)} has {len(found)} timed groups in the run")
        arrival = round(float(found[0]["arrival_after_latency"]))
        required = round(float(found[0]["required_after_latency"]))
        lines[number] = f"     - {arrival} / {required}"
        written += 1
    Path(args.table).write_text("\n".join(lines))
    print(f"port_table_update: {written} figures written")


if __name__ == "__main__":
    main()
