#!/usr/bin/env python3
"""Hold a placed top level, its routed partitions and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# the specification's targets
UTILIZATION_TARGET = 52.0
# one point either side, which the die-area goal assumes
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX_UM = 12.0
SCAN_CHAIN_MAX = 400
TOP_SCAN_CHAINS = 12
PARTITION_SCAN_CHAINS = 20
PARTITION_TOP_LAYER = "M6"
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
UPRIGHT = {"N", "FN", "S", "FS"}
ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}

# an edge pin lies this close to the die boundary
EDGE_SLACK_UM = 1.0
# routed top wires may enter a partition this far to reach its edge pins
PIN_REACH_UM = 1.0
SKIPPED_CELLS = re.compile(r"^(FILLER|DECAP)")
REPEATER_CELLS = re.compile(r"^(BUF|HB|INV)")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\((\w+)\)\s+(\{[^}]*\}|\S+)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            value = match.group(3).strip("{}").split()
            settings[f"{match.group(1)}({match.group(2)})"] = value[0] if len(value) == 1 else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    layers = {}
    covered = {}
    for path in paths:
        macro = None
        site = None
        in_obstruction = False
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sizes[f"site {site}"] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                macro = words[1]
                layers[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "OBS":
                in_obstruction = True
            elif macro and words[0] == "LAYER":
                layer = words[1]
                layers[macro].add(layer)
            elif macro and in_obstruction and words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                width, height = sizes.get(macro, (0, 0))
                if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                    covered.setdefault(macro, set()).add(layer)
            elif macro and words[0] == "END" and len(words) == 1:
                in_obstruction = False
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                in_obstruction = False
    return sizes, classes, layers, covered


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = match.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            self.rows.append((x / self.dbu, y / self.dbu, count_x * max(step_x, 1) / self.dbu, site))
        self.components = {}
        for body in self.section(text, "COMPONENTS"):
            words = body.split()
            name, master = unescape(words[0]), words[1]
            location, orientation, status = None, "N", "UNPLACED"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    location = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                    orientation = words[index + 5]
            self.components[name] = (master, location, orientation, status)
        self.pins = {}
        for body in self.section(text, "PINS"):
            words = body.split()
            name = unescape(words[0])
            rectangles = []
            location = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                    rectangles.append((layer, numbers[:4]))
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.pins[name] = (rectangles, location)
        self.nets = {}
        self.wires = {}
        for body in self.section(text, "NETS"):
            head, _, routing = body.partition("+")
            words = head.split()
            name = unescape(words[0])
            connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = connections
            self.wires[name] = self.segments(body)
        # supply wires, without vias
        self.special = []
        wire = re.compile(r"(?:ROUTED|NEW) (M\d+) \d+((?: \+ \S+ \S+)*)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)( [A-Za-z]\S*)?")
        for body in self.section(text, "SPECIALNETS"):
            for layer, _, points, via in wire.findall(body):
                points = self.points(points)
                if not via and len(points) > 1:
                    self.special.append((layer, points[0], points[-1]))

    def connectivity(self):
        if not hasattr(self, "loads"):
            self.loads = {}
            self.pin_net = {}
            for net, connections in self.nets.items():
                for inst, pin in connections:
                    self.loads.setdefault(net, []).append((inst, pin))
                    self.pin_net[(inst, pin)] = net
        return self.loads, self.pin_net

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [item.strip().rstrip(";") for item in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]

    def points(self, text):
        points = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", text):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x) / self.dbu, previous[1] if y == "*" else int(y) / self.dbu))
        return points

    def segments(self, body):
        segments = []
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", body):
            points = self.points(rest)
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
        return segments


def unescape(name):
    return name.replace("\\", "")


def box(component, sizes):
    master, location, orientation, _ = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def crosses(start, end, area, margin):
    """An axis-parallel segment that runs into the area shrunk by the margin."""
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    return low_x < area[2] - margin and high_x > area[0] + margin and low_y < area[3] - margin and high_y > area[1] + margin


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def cell_area(layout, sizes, keep):
    area = 0.0
    for master, location, _, _ in layout.components.values():
        if SKIPPED_CELLS.match(master) or location is None or not keep(master):
            continue
        if master not in sizes:
            raise SystemExit(f"{layout.path}: no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
    return area


def row_height(layout, sizes):
    site = f"site {layout.rows[0][3]}"
    if site not in sizes:
        raise SystemExit(f"{layout.path}: no LEF size for {site}")
    return sizes[site][1]


def utilization(layout, sizes):
    """Cells, taps and macros over the core, the box around all rows."""
    if not layout.rows:
        return None
    height = row_height(layout, sizes)
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[0] + row[2] for row in layout.rows), max(row[1] for row in layout.rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * cell_area(layout, sizes, lambda master: True) / core_area


def row_utilization(layout, sizes, classes):
    """Standard cells over the rows, for a level whose rows are cut around blocks."""
    if not layout.rows:
        return None
    height = row_height(layout, sizes)
    row_area = sum(row[2] for row in layout.rows) * height
    return 100.0 * cell_area(layout, sizes, lambda master: classes.get(master) != "BLOCK") / row_area


def trace_chain(layout, port_in, port_out, flop_pins):
    """Follow scan_in through SI pins, buffers and inverters to scan_out; return the flops or an error."""
    loads, pin_net = layout.connectivity()
    net = pin_net.get(("PIN", port_in))
    if net is None:
        return None, f"{port_in} has no net"
    flops = []
    seen = set()
    while True:
        if net in seen:
            return flops, f"{port_in} loops back at net {net}"
        seen.add(net)
        scan_loads = []
        frontier = [net]
        reached_port = False
        while frontier:
            current = frontier.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin == port_out:
                    reached_port = True
                elif inst != "PIN" and pin == "SI":
                    scan_loads.append(inst)
                elif inst != "PIN" and inst in layout.components and REPEATER_CELLS.match(layout.components[inst][0]) and pin == "A":
                    frontier.append(pin_net.get((inst, "Y")))
        if len(scan_loads) > 1:
            return flops, f"{port_in} forks into {len(scan_loads)} SI pins after {len(flops)} flops"
        if not scan_loads:
            if reached_port:
                return flops, None
            return flops, f"{port_in} ends after {len(flops)} flops without reaching {port_out}"
        flop = scan_loads[0]
        flops.append(flop)
        output = next((pin_net[(flop, pin)] for pin in flop_pins if (flop, pin) in pin_net), None)
        if output is None:
            return flops, f"{port_in} stops at {flop}, whose output is open"
        net = output


def check_chains(report, layout, level, first, count):
    scan_flops = {name for name, component in layout.components.items() if component[0].startswith("SDF")}
    chained = set()
    for index in range(first, first + count):
        flops, error = trace_chain(layout, f"scan_in[{index}]", f"scan_out[{index}]", ("QN", "Q"))
        if error:
            report.check(False, f"{level}: scan chain {index}: {error}")
            continue
        report.check(len(flops) <= SCAN_CHAIN_MAX, f"{level}: scan chain {index} has {len(flops)} flops (at most {SCAN_CHAIN_MAX})")
        chained.update(flops)
    missing = scan_flops - chained
    report.check(not missing, f"{level}: {len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops are on a chain"
                 + (f" (off chain: {', '.join(sorted(missing)[:5])})" if missing else ""))


def through_buffers(layout, net, forward):
    """Pins at the far end of a net, seen through buffers and inverters, downstream or upstream."""
    loads, pin_net = layout.connectivity()
    ends = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            buffer = inst in layout.components and REPEATER_CELLS.match(layout.components[inst][0])
            if buffer and forward and pin == "A":
                frontier.append(pin_net.get((inst, "Y")))
            elif buffer and not forward and pin == "Y":
                frontier.append(pin_net.get((inst, "A")))
            elif not buffer:
                ends.append((inst, pin))
    return ends


def check_partition_ports(report, layout, blocks, count):
    """Top scan ports below the top's own chains go to partition scan pins, 20 to a partition."""
    _, pin_net = layout.connectivity()
    owners = {}
    wrong = []
    for index in range(count):
        for port, prefix, forward in ((f"scan_in[{index}]", "scan_in[", True), (f"scan_out[{index}]", "scan_out[", False)):
            ends = [(inst, pin) for inst, pin in through_buffers(layout, pin_net.get(("PIN", port)), forward)
                    if inst in blocks and pin.startswith(prefix)]
            if len(ends) != 1:
                wrong.append(port)
                continue
            owners.setdefault(index // PARTITION_SCAN_CHAINS, set()).add(ends[0][0])
    mixed = [group for group, insts in owners.items() if len(insts) != 1]
    distinct = len({next(iter(insts)) for insts in owners.values() if len(insts) == 1})
    report.check(not wrong and not mixed and distinct == count // PARTITION_SCAN_CHAINS,
                 f"top: scan ports 0 to {count - 1} reach {distinct} partitions' chains, {PARTITION_SCAN_CHAINS} to a partition"
                 + (f" (not: {', '.join(wrong[:4])})" if wrong else ""))


def pin_edge(layout, name):
    rectangles, location = layout.pins[name]
    if location is None:
        return None, None
    x, y = location[0] / layout.dbu, location[1] / layout.dbu
    distances = {"west": x - layout.die[0], "east": layout.die[2] - x, "south": y - layout.die[1], "north": layout.die[3] - y}
    edge = min(distances, key=distances.get)
    return (edge if distances[edge] <= EDGE_SLACK_UM else "inside"), (x, y)


def check_top(report, layout, settings, sizes, classes):
    lane = settings["design(lane)"]
    angle = settings["design(angle)"]
    fifo = settings["design(fifo)"]
    blocks = {name: c for name, c in layout.components.items() if c[0] in (lane, angle)}
    lanes = sorted((name for name, c in blocks.items() if c[0] == lane), key=lambda n: blocks[n][1][0] if blocks[n][1] else 0)
    angles = [name for name, c in blocks.items() if c[0] == angle]
    fifos = [name for name, c in layout.components.items() if c[0] == fifo]
    report.check(len(lanes) == 4 and len(angles) == 1 and len(fifos) == 1,
                 f"top: {len(lanes)} lanes, {len(angles)} angle partition and {len(fifos)} record FIFO placed (4, 1, 1)")
    if len(angles) != 1 or not lanes or len(fifos) != 1:
        return
    unplaced = [name for name in list(blocks) + fifos if layout.components[name][1] is None]
    report.check(not unplaced, f"top: every partition and macro placed{' (not: ' + ', '.join(unplaced) + ')' if unplaced else ''}")
    if unplaced:
        return
    boxes = {name: box(layout.components[name], sizes) for name in list(blocks) + fifos}
    angle_box = boxes[angles[0]]

    # channels
    ordered = sorted(blocks, key=lambda name: boxes[name][0])
    for west, east in zip(ordered, ordered[1:]):
        width = boxes[east][0] - boxes[west][2]
        report.check(0 < width <= CHANNEL_MAX_UM + 1e-6, f"top: channel {west}-{east} is {width:.3f} um wide (at most {CHANNEL_MAX_UM})")
    report.check(float(settings["floorplan(channel)"]) <= CHANNEL_MAX_UM,
                 f"top: settings give {settings['floorplan(channel)']} um channels (at most {CHANNEL_MAX_UM})")

    # orientation
    for name in lanes:
        centre = (boxes[name][0] + boxes[name][2]) / 2
        side = "west" if centre < (angle_box[0] + angle_box[2]) / 2 else "east"
        wanted = ORIENTATION[settings[f"floorplan({side}_orientation)"]]
        orientation = layout.components[name][2]
        report.check(orientation == wanted, f"top: {name} ({side}) is {orientation}, wanted {wanted}")
    orientation = layout.components[fifos[0]][2]
    report.check(orientation in UPRIGHT and orientation == ORIENTATION[settings["floorplan(fifo_orientation)"]],
                 f"top: record FIFO {fifos[0]} is {orientation}, wanted upright {ORIENTATION[settings['floorplan(fifo_orientation)']]}")
    fifo_box = boxes[fifos[0]]
    east_neighbour = min((boxes[n][0] for n in lanes if boxes[n][0] >= angle_box[2]), default=None)
    fifo_south = float(settings["floorplan(fifo_south)"])
    report.check(east_neighbour is not None and angle_box[2] <= fifo_box[0] and fifo_box[2] <= east_neighbour
                 and abs(fifo_box[1] - fifo_south) < 0.05,
                 f"top: record FIFO at x {fifo_box[0]:.2f}-{fifo_box[2]:.2f}, y {fifo_box[1]:.2f}-{fifo_box[3]:.2f} "
                 f"stands in the channel east of {angles[0]}, {fifo_south} um from the south edge")

    # keep-outs
    halo = float(settings["floorplan(block_halo)"])
    fifo_halo = float(settings["floorplan(fifo_halo)"])
    keepouts = [(boxes[name], halo) for name in blocks] + [(fifo_box, fifo_halo)]
    intruders = []
    for name, component in layout.components.items():
        if name in boxes or component[1] is None or classes.get(component[0]) == "BLOCK":
            continue
        cell = box(component, sizes)
        for area, margin in keepouts:
            if overlaps(cell, (area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin)):
                intruders.append(name)
                break
    report.check(not intruders, f"top: no cell within the {halo} um keep-out of a partition or the {fifo_halo} um keep-out of the FIFO"
                 + (f" ({len(intruders)} cells are, such as {', '.join(intruders[:3])})" if intruders else ""))

    # pins
    width = layout.die[2] - layout.die[0]
    span = [float(value) for value in settings["floorplan(cube_span)"]]
    rules = []
    for name in layout.pins:
        if name.startswith("s_axis_cube_"):
            rules.append((name, {"north"}, (layout.die[0] + span[0] * width, layout.die[0] + span[1] * width)))
        elif name.startswith("m_axis_det_"):
            rules.append((name, {"south"}, (angle_box[0], angle_box[2])))
        elif name in ("clk", "rst_n", "scan_en"):
            rules.append((name, {"north"}, None))
        elif name.startswith(("scan_in", "scan_out")):
            rules.append((name, {"west", "east"}, None))
    wrong = []
    for name, edges, extent in rules:
        edge, point = pin_edge(layout, name)
        if edge not in edges or (extent and not extent[0] <= point[0] <= extent[1]):
            wrong.append(f"{name} ({edge}{'' if point is None else f' at {point[0]:.2f}'})")
    report.check(rules and not wrong, f"top: {len(rules) - len(wrong)} of {len(rules)} pins on their edges"
                 + (f" (wrong: {', '.join(wrong[:4])})" if wrong else ""))

    # layers
    report.check(settings.get("route(max_layer)") == TOP_SIGNAL_LAYER,
                 f"top: settings route signals up to {settings.get('route(max_layer)')} ({TOP_SIGNAL_LAYER})")
    low = []
    high = []
    for net, segments in layout.wires.items():
        for layer, start, end in segments:
            number = layer_number(layer)
            if number > layer_number(TOP_SIGNAL_LAYER):
                high.append(net)
            elif number < layer_number(TOP_SIGNAL_LAYER):
                if any(crosses(start, end, boxes[name], PIN_REACH_UM) for name in blocks):
                    low.append(net)
    wired = sum(1 for segments in layout.wires.values() if segments)
    report.check(not low, f"top: {wired} routed signal nets, none below {TOP_SIGNAL_LAYER} over a partition"
                 + (f" ({len(set(low))} are, such as {', '.join(sorted(set(low))[:3])})" if low else ""))
    report.check(not high, f"top: no routed signal net above {TOP_SIGNAL_LAYER}"
                 + (f" ({len(set(high))} are, such as {', '.join(sorted(set(high))[:3])})" if high else ""))
    supply = [layer for layer, start, end in layout.special
              if layer not in SUPPLY_LAYERS and any(crosses(start, end, boxes[name], PIN_REACH_UM) for name in blocks)]
    report.check(not supply, f"top: supply straps over partitions only on {'/'.join(sorted(SUPPLY_LAYERS))}"
                 + (f" ({len(supply)} on {', '.join(sorted(set(supply)))})" if supply else ""))

    # scan
    report.check(int(settings["design(scan_chains)"]) == TOP_SCAN_CHAINS and int(settings["place(scan_chain_max)"]) <= SCAN_CHAIN_MAX,
                 f"top: settings give {settings['design(scan_chains)']} chains of at most {settings['place(scan_chain_max)']} flops")
    check_chains(report, layout, "top", int(settings["place(scan_port_first)"]), TOP_SCAN_CHAINS)
    check_partition_ports(report, layout, set(blocks), int(settings["place(scan_port_first)"]))

    row_use = row_utilization(layout, sizes, classes)
    if row_use is not None:
        print(f"info  top: standard cells fill {row_use:.1f}% of the top's rows")


def check_partition(report, name, layout, settings, sizes, classes, layers, covered):
    value = utilization(layout, sizes)
    if value is None:
        report.check(False, f"{name}: {layout.path} has no rows")
        return
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    report.check(low <= value <= high,
                 f"{name}: utilization {value:.2f}% (target {UTILIZATION_TARGET:.0f}% +- {UTILIZATION_TOLERANCE:.0f})")
    if settings is not None:
        top_layer = settings.get("route(max_layer)")
        report.check(top_layer is not None and layer_number(top_layer) <= layer_number(PARTITION_TOP_LAYER),
                     f"{name}: settings route signals up to {top_layer} (at most {PARTITION_TOP_LAYER})")
    used = sorted(layer for layer in layers.get(name, set()) if layer_number(layer) and layer_number(layer) > layer_number(PARTITION_TOP_LAYER))
    report.check(name in layers and not used, f"{name}: abstract uses no layer above {PARTITION_TOP_LAYER}"
                 + (f" (uses {', '.join(used)})" if used else "" if name in layers else " (no abstract given)"))
    # the whole outline obstructed on the partition's layers keeps top wires on M7 over it
    open_layers = [f"M{number}" for number in range(1, layer_number(PARTITION_TOP_LAYER) + 1)
                   if f"M{number}" not in covered.get(name, set())]
    report.check(not open_layers, f"{name}: abstract obstructs M1 to {PARTITION_TOP_LAYER} over its whole outline"
                 + (f" (open: {', '.join(open_layers)})" if open_layers else ""))
    check_chains(report, layout, name, 0, PARTITION_SCAN_CHAINS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the top's settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell, macro and abstract sizes")
    parser.add_argument("--def", dest="top", required=True, help="placed or routed top DEF")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=DEF[,SETTINGS]",
                        help="a routed partition and, optionally, its settings")
    args = parser.parse_args()

    missing = [path for path in [args.settings, args.top] + args.lef if not Path(path).is_file()]
    for item in args.partition:
        missing += [path for path in item.split("=", 1)[-1].split(",") if not Path(path).is_file()]
    if missing:
        print(f"FAIL  can't check: missing {', '.join(missing)}")
        return 1
    if not args.partition:
        print("FAIL  can't check partition utilization: no routed partition given")
        return 1

    sizes, classes, layers, covered = read_lef_sizes(args.lef)
    settings = read_settings(args.settings)
    report = Report()
    check_top(report, Def(args.top), settings, sizes, classes)
    for item in args.partition:
        name, _, paths = item.partition("=")
        parts = paths.split(",")
        partition_settings = read_settings(parts[1]) if len(parts) > 1 else None
        check_partition(report, name, Def(parts[0]), partition_settings, sizes, classes, layers, covered)

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
