#!/usr/bin/env python3
"""Write a netlist of two engines side by side, each a cfar_top cell of the top's timing
view, with the clock shared and every other port of each engine a port of its own."""

import argparse
import re
import sys
from pathlib import Path


def module_ports(netlist, module):
    """Direction, range and name of each port of a module, from its declarations."""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text, flags=re.S | re.M)
    if match is None:
        raise SystemExit(f"top_views_wrapper: {netlist} has no module {module}")
    return re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", match.group(1), flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's netlist, for its ports")
    parser.add_argument("output")
    parser.add_argument("--module", default="cfar_top")
    parser.add_argument("--wrapper", default="cfar_engines")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--engines", type=int, default=2)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    if not any(name == args.clock for _, _, name in ports):
        raise SystemExit(f"top_views_wrapper: {args.module} has no port {args.clock}")
    others = [(direction, width, name) for direction, width, name in ports if name != args.clock]
    prefixes = [f"e{engine}_" for engine in range(args.engines)]

    names = [args.clock] + [prefix + name for prefix in prefixes for _, _, name in others]
    lines = [f"module {args.wrapper} ({', '.join(names)});", f"  input {args.clock};"]
    for prefix in prefixes:
        lines += [f"  {direction} {width + ' ' if width else ''}{prefix}{name};" for direction, width, name in others]
    for engine, prefix in enumerate(prefixes):
        connections = [f".{args.clock}({args.clock})"] + [f".{name}({prefix}{name})" for _, _, name in others]
        lines.append(f"  {args.module} u_engine{engine} (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"top_views_wrapper: {args.engines} engines of {len(ports)} ports each in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
