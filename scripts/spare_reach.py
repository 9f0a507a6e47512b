#!/usr/bin/env python3
"""Reach of a spare cell: the distance from a cell at which an x1 spare, wired into a
path by a metal-only ECO, still costs no more than the slack reserve at the slow corner.

A spare S placed d um from the driver A of a net is wired in as A -> S -> B: A drives d um
more wire, and S drives d um of wire and B's input. The detour is what this costs over
the same cell placed beside A, which the change needs in any case:

    detour(d) = t_S(slew, C_B + c d) - t_S(slew, C_B) + R_A c d + r c d^2

with t_S the spare's own delay from its Liberty table (worst arc and edge), R_A the
driver's slope (the same x1 kind, the weakest driver that the path may have), C_B the
largest x1 input of the kind, and r, c the platform's estimate for signal wires. The two
wire legs are Elmore's 0.5 r c d^2 each. The reach is the largest d with
detour(d) <= reserve. The grid's pitch follows from it: with the same pitch p along x and
y, no point lies further than p from a grid point (p/2 + p/2, Manhattan), so p <= reach.

Writes a table of the kinds and their reach, and the smallest one, which the spare check
takes as the reach of every kind.
"""
import argparse
import bisect
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """The text between the brace that follows start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def find_cell(libraries, name):
    for text in libraries:
        match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
        if match:
            return group_body(text, match.end())
    raise SystemExit("spare_reach: cell %s is in no Liberty file given" % name)


def tables(cell):
    """Every cell_rise and cell_fall table of the cell, as (slews, loads, rows)."""
    found = []
    for match in re.finditer(r"\b(cell_rise|cell_fall)\s*\([^)]*\)", cell):
        body = group_body(cell, match.end())
        index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (index_1 and index_2 and values):
            raise SystemExit("spare_reach: a delay table without indices or values")
        slews = numbers(index_1.group(1))
        loads = numbers(index_2.group(1))
        flat = numbers(values.group(1))
        if len(flat) != len(slews) * len(loads):
            raise SystemExit("spare_reach: a delay table of the wrong size")
        rows = [flat[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
        found.append((slews, loads, rows))
    if not found:
        raise SystemExit("spare_reach: a cell without delay tables")
    return found


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, index, (value - low) / (high - low)


def lookup(table, slew, load):
    slews, loads, rows = table
    i0, i1, fi = interpolate(slews, slew)
    j0, j1, fj = interpolate(loads, load)
    top = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    bottom = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return top + (bottom - top) * fi


def delay(cell_tables, slew, load):
    return max(lookup(table, slew, load) for table in cell_tables)


def input_capacitance(cell):
    values = []
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", cell):
        body = group_body(cell, match.end())
        if re.search(r"direction\s*:\s*\"?input", body):
            cap = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
            if cap:
                values.append(float(cap.group(1)))
    if not values:
        raise SystemExit("spare_reach: a cell without input pins")
    return max(values)


def wire_rc(path):
    """The platform's estimate for signal wires: kOhm/um and fF/um."""
    text = open(path).read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        raise SystemExit("spare_reach: no signal wire estimate in %s" % path)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", action="append", required=True, help="slow-corner Liberty files")
    parser.add_argument("--rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--kind", action="append", required=True, help="x1 spare kinds, as cell names")
    parser.add_argument("--reserve", type=float, required=True, help="slack reserve, ps")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew of the spare, ps")
    parser.add_argument("--step", type=float, default=0.1, help="distance step, um")
    args = parser.parse_args()

    libraries = [read_text(path) for path in args.liberty]
    r, c = wire_rc(args.rc)
    print("# generated by scripts/spare_reach.py: reserve %.1f ps, input slew %.1f ps, wire %.4g kOhm/um %.4g fF/um"
          % (args.reserve, args.slew, r, c))
    print("%-24s %10s %10s %10s %10s %10s" % ("kind", "C_in_fF", "t0_ps", "R_kOhm", "d(20um)_ps", "reach_um"))
    reaches = []
    for kind in args.kind:
        cell = find_cell(libraries, kind)
        cell_tables = tables(cell)
        cap = input_capacitance(cell)
        t0 = delay(cell_tables, args.slew, cap)
        slope = (delay(cell_tables, args.slew, cap + 10.0) - t0) / 10.0

        def added(d):
            return delay(cell_tables, args.slew, cap + c * d) - t0 + slope * c * d + r * c * d * d

        d = 0.0
        while added(d + args.step) <= args.reserve:
            d += args.step
        reaches.append(d)
        print("%-24s %10.3f %10.1f %10.2f %10.1f %10.1f" % (kind, cap, t0, slope, added(20.0), d))
    print("reach %.1f um" % min(reaches))


if __name__ == "__main__":
    sys.exit(main())
