#!/usr/bin/env python3
"""Compare each level's timing with its delivered constraints against its project constraints."""

import argparse
import csv
import sys
from pathlib import Path

FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns",
           "input_setup", "input_hold", "output_setup", "output_hold"]
SHOWN = [("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"), ("hold_wns", "hold WNS")]


def read_figures(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError:
        return None
    if len(rows) != 1 or any(key not in rows[0] for key in FIGURES + ["sdc_warnings", "files_outside"]):
        return None
    return rows[0]


def judge(project, delivered):
    if project is None or delivered is None:
        return "not timed"
    if delivered["files_outside"]:
        return "reads outside the hand-off: " + delivered["files_outside"].replace(",", ", ")
    if delivered["sdc_warnings"] != "0":
        return f"{delivered['sdc_warnings']} warnings while read"
    differing = [f"{key} {project[key]} against {delivered[key]}" for key in FIGURES if project[key] != delivered[key]]
    if differing:
        return "differs: " + "; ".join(differing)
    return "same"


def shown(figures, key):
    if figures is None or figures[key] == "none":
        return "-"
    return f"{float(figures[key]):.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", metavar="LEVEL/MODE/CORNER=PROJECT,DELIVERED",
                        help="the figure files of the two sessions")
    args = parser.parse_args()

    rows = [["level", "mode", "corner"] + [f"{title} (ps)" for _, title in SHOWN] + ["result"]]
    failed = 0
    for item in args.sessions:
        label, _, paths = item.partition("=")
        project_path, _, delivered_path = paths.partition(",")
        project = read_figures(project_path)
        delivered = read_figures(delivered_path)
        result = judge(project, delivered)
        cells = label.split("/")
        cells += [f"{shown(project, key)} / {shown(delivered, key)}" for key, _ in SHOWN]
        rows.append(cells + [result])
        failed += result != "same"

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    for row in rows:
        print("  ".join([cell.ljust(width) for cell, width in zip(row, widths)] + [row[-1]]))

    total = len(args.sessions)
    print(f"handoff_sdc_check: {failed} of {total} failed" if failed else f"handoff_sdc_check: {total} of {total} same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
