#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CASE_DIR = Path(__file__).resolve().parent
FLOW_DIR = CASE_DIR.parents[2] / "flow"

FREED_FIRST = "u_queue._5253_"
FREED_SECOND = "u_queue._5259_"

# name, database edit (make_case.tcl), list lines added, names taken off the list,
# and the faults that the check must give as (rule, subject); none for a pass
CASES = [
    ("good", "good", [], [], []),
    ("freed_good", "freed_good",
     ["used\tspare_g05_tielo", f"freed\t{FREED_FIRST}", f"freed\t{FREED_SECOND}"], [], []),
    ("list_unused_flop", "good", ["used\tspare_g07_dff_1"], [],
     [("used_idle", "spare_g07_dff_1")]),
    ("list_unused_tie", "good", ["used\tspare_g07_tielo"], [],
     [("used_idle", "spare_g07_tielo")]),
    ("list_not_spare", "good", ["used\tu_queue._4865_"], [],
     [("used_unknown", "u_queue._4865_")]),
    ("list_freed_spare", "good", ["freed\tspare_g07_inv_1"], [],
     [("freed_unknown", "spare_g07_inv_1")]),
    ("list_incomplete", "good", [], ["spare_g05_nand2_1"],
     [("output_connected", "spare_g05_nand2_1"), ("input_untied", "spare_g05_nand2_1")]),
    ("used_moved", "used_moved", [], [], [("used_place", "spare_g05_nand2_1")]),
    ("used_remastered", "used_remastered", [], [], [("used_master", "spare_g05_dff_1")]),
    ("used_output_open", "used_output_open", [], [], [("used_idle", "spare_g05_nand2_1")]),
    ("freed_output", "good", [f"freed\t{FREED_FIRST}"], [], [("freed_output", FREED_FIRST)]),
    ("freed_tie_unused_group", "freed_tie_unused_group", [f"freed\t{FREED_FIRST}"], [],
     [("freed_input", FREED_FIRST), ("output_connected", "spare_g07_tielo")]),
]

# a line that the list reader must refuse, and the words of its refusal
MALFORMED = ("list_malformed", "used spare_g07_dff_1", 'is not "used<tab>INSTANCE"')


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def write_list(base, added, removed, path):
    lines = [line for line in base.splitlines()
             if not any(re.fullmatch(r"used\t" + re.escape(name), line) for name in removed)]
    path.write_text("\n".join(lines + added) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the place-and-route command")
    parser.add_argument("--design", required=True, help="the start level, for its settings")
    parser.add_argument("--start-db", required=True)
    parser.add_argument("--start-list", required=True)
    parser.add_argument("--list", required=True, help="the ECO's spare list")
    parser.add_argument("--reach", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    pnr = shlex.split(arguments.pnr)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    base = Path(arguments.list).read_text()

    # databases
    databases = {}
    for edit in sorted({case[1] for case in CASES}):
        databases[edit] = out / edit / "route.odb"
        databases[edit].parent.mkdir(exist_ok=True)
        status, text = run(pnr + [str(CASE_DIR / "make_case.tcl")],
                           {"SPARE_DB": arguments.start_db, "SPARE_CASE": edit,
                            "SPARE_CASE_DB": str(databases[edit])},
                           out / edit / "make_case.log")
        if status != 0 or not databases[edit].exists():
            sys.exit(f"spare check eco bad: the database of {edit} was not made, see {out / edit}/make_case.log")

    # each case's check, as make runs it on an ECO'd level
    def check(name, database, spare_list):
        folder = out / name
        folder.mkdir(exist_ok=True)
        environment = {"DESIGN": arguments.design, "SPARE_ECO": str(spare_list),
                       "SPARE_FREED_START": str(folder / "freed_start.tsv")}
        status, text = run(pnr + [str(FLOW_DIR / "spare_freed_start.tcl")],
                           {**environment, "SPARE_DB": arguments.start_db},
                           folder / "freed_start.log")
        if status != 0:
            return status, text
        environment.update({"SPARE_DB": str(database), "SPARE_REACH": arguments.reach,
                            "SPARE_START": arguments.start_list,
                            "SPARE_LIST": str(folder / "spares.tsv")})
        return run(pnr + [str(FLOW_DIR / "spare_check.tcl")], environment, folder / "spare_check.log")

    passed = 0
    for name, edit, added, removed, expected in CASES:
        (out / name).mkdir(exist_ok=True)
        spare_list = out / name / "spares.txt"
        write_list(base, added, removed, spare_list)
        status, text = check(name, databases[edit], spare_list)
        faults = re.findall(r"^spare check: fault (\w+): (.*)$", text, re.MULTILINE)
        if not expected:
            if status == 0 and text.rstrip().endswith("spare check: pass") and not faults:
                print(f"spare check eco bad: {name}: passes as it must")
                passed += 1
            else:
                print(f"spare check eco bad: {name}: fails, but must pass (see {out / name})")
                for rule, message in faults:
                    print(f"spare check eco bad:   fault {rule}: {message}")
            continue

        def matches(fault, item):
            rule, message = fault
            return rule == item[0] and re.match(re.escape(item[1]) + r"[ /]", message)

        missed = [item for item in expected if not any(matches(fault, item) for fault in faults)]
        strays = [fault for fault in faults if not any(matches(fault, item) for item in expected)]
        if status != 0 and not missed and not strays:
            print(f"spare check eco bad: {name}: fails as it must")
            passed += 1
        else:
            print(f"spare check eco bad: {name}: not as expected, exit {status} (see {out / name})")
        for rule, message in faults:
            print(f"spare check eco bad:   fault {rule}: {message}")
        for rule, subject in missed:
            print(f"spare check eco bad:   missed: {rule} on {subject}")

    # a list line without its tab
    name, line, refusal = MALFORMED
    (out / name).mkdir(exist_ok=True)
    spare_list = out / name / "spares.txt"
    write_list(base, [line], [], spare_list)
    status, text = check(name, databases["good"], spare_list)
    refused = [row for row in text.splitlines() if refusal in row]
    if status != 0 and refused:
        print(f"spare check eco bad: {name}: fails as it must")
        print(f"spare check eco bad:   {refused[0]}")
        passed += 1
    else:
        print(f"spare check eco bad: {name}: not as expected, exit {status} (see {out / name})")

    total = len(CASES) + 1
    print(f"spare check eco bad: {passed} of {total} cases as expected")
    sys.exit(0 if passed == total else 1)


if __name__ == "__main__":
    main()
