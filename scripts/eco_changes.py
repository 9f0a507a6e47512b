#!/usr/bin/env python3
"""Change list of a metal-only ECO, from the start's DEF and the ECO's DEF.

Compares cells, pins, supply wires and each net's connections and wires, and
gives the masks whose shapes change and those that hold. A via counts on its
cut layer and both metals.
"""
import argparse
import re
import sys


def sections(path):
    """Text of each DEF section, by its keyword."""
    found = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if name is None and word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                name = word
                lines = []
            elif name is not None and line.startswith("END " + name):
                found[name] = lines
                name = None
            elif name is not None:
                lines.append(line)
    for required in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if required not in found:
            sys.exit(f"{path}: no {required} section")
    return found


def statements(lines):
    """Statements that start with '-', joined, by their first name."""
    items = {}
    text = " ".join(line.strip() for line in lines)
    for statement in text.split(" ;"):
        statement = statement.strip()
        if not statement.startswith("- "):
            if statement:
                sys.exit(f"unparsed DEF text: {statement[:80]}")
            continue
        name = statement.split()[1]
        items[name] = statement
    return items


def via_layers(tech_lef, def_vias):
    """Cut and metal layers of each via of the kit and of the DEF."""
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["LAYER"]:
                layers[name].add(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for statement in statements(def_vias).values():
        name = statement.split()[1]
        found = set(re.findall(r"\+ RECT (\S+)", statement))
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if match:
            found |= set(match.groups())
        if not found:
            sys.exit(f"via {name}: no layers")
        layers[name] = found
    return layers


def parse_net(statement):
    """Pins and wire elements of a net."""
    pins = set(re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ", 1)[0]))
    elements = set()
    match = re.search(r"\+ ROUTED (.*?)(?= \+ (?!RECT)|$)", statement)
    if match:
        for element in re.split(r" NEW ", match.group(1)):
            # repeated coordinates
            last = None
            words = []
            point = []
            inside = False
            for token in element.split():
                if token == "(":
                    inside = True
                    point = []
                elif token == ")":
                    inside = False
                    if len(point) >= 2:
                        x = point[0] if point[0] != "*" else (last[0] if last else "*")
                        y = point[1] if point[1] != "*" else (last[1] if last else "*")
                        last = (x, y)
                        words.append(f"({x} {y}{' ' + ' '.join(point[2:]) if len(point) > 2 else ''})")
                    else:
                        words.append("(" + " ".join(point) + ")")
                elif inside:
                    point.append(token)
                else:
                    words.append(token)
            elements.add(" ".join(words))
    return pins, elements


def element_layers(element, vias):
    words = element.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers |= vias[word]
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--eco", required=True, help="the ECO's DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--used", required=True, help="the spare list of the ECO (used and freed lines)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = sections(args.start)
    eco = sections(args.eco)
    vias = via_layers(args.tech_lef, start.get("VIAS", []) + eco.get("VIAS", []))
    masks = []
    with open(args.tech_lef) as handle:
        name = None
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["TYPE"] and words[1].rstrip(";") in ("ROUTING", "CUT"):
                masks.append(name)
                name = None
    if not masks:
        sys.exit(f"{args.tech_lef}: no routing or cut layers")

    # cells, pins, supply wires
    out = []
    cells_start = statements(start["COMPONENTS"])
    cells_eco = statements(eco["COMPONENTS"])
    added = sorted(set(cells_eco) - set(cells_start))
    removed = sorted(set(cells_start) - set(cells_eco))
    changed = sorted(name for name in set(cells_start) & set(cells_eco) if cells_start[name] != cells_eco[name])
    out.append(f"cells: {len(cells_eco)}, added {len(added)}, removed {len(removed)}, "
               f"changed in master, place or orientation {len(changed)}")
    for name in added + removed + changed:
        out.append(f"  cell {name}")
    same_pins = statements(start["PINS"]) == statements(eco["PINS"])
    same_supply = statements(start["SPECIALNETS"]) == statements(eco["SPECIALNETS"])
    out.append(f"pins: {'unchanged' if same_pins else 'CHANGED'}")
    out.append(f"supply wires: {'unchanged' if same_supply else 'CHANGED'}")

    # spares
    used = []
    freed = []
    with open(args.used) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            kind, name = line.split("\t")
            (used if kind == "used" else freed).append(name)
    out.append(f"spares used: {len(used)}: {' '.join(used)}")
    out.append(f"cells freed: {len(freed)}{': ' + ' '.join(freed) if freed else ''}")

    # nets
    nets_start = statements(start["NETS"])
    nets_eco = statements(eco["NETS"])
    touched = set()
    rows = []
    for name in sorted(set(nets_start) | set(nets_eco)):
        pins_a, wire_a = parse_net(nets_start.get(name, "- x"))
        pins_b, wire_b = parse_net(nets_eco.get(name, "- x"))
        if pins_a == pins_b and wire_a == wire_b:
            continue
        gone = wire_a - wire_b
        new = wire_b - wire_a
        layers = set()
        for element in gone | new:
            layers |= element_layers(element, vias)
        touched |= layers
        if name not in nets_start:
            how = "new"
        elif not new:
            how = "trimmed"
        else:
            how = "routed"
        pin_change = " ".join([f"+{i}/{p}" for i, p in sorted(pins_b - pins_a)] +
                              [f"-{i}/{p}" for i, p in sorted(pins_a - pins_b)])
        rows.append(f"  {name}\t{how}\tshapes -{len(gone)} +{len(new)}\t{' '.join(sorted(layers))}\t{pin_change}")
    out.append(f"nets changed: {len(rows)}")
    out.extend(rows)
    out.append(f"masks changed: {' '.join(mask for mask in masks if mask in touched)}")
    out.append(f"masks held: {' '.join(mask for mask in masks if mask not in touched)}")
    unknown = touched - set(masks)
    if unknown:
        sys.exit(f"layers outside the kit's routing and cut layers: {' '.join(sorted(unknown))}")

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_changes.py from {args.start} and {args.eco}\n")
        handle.write("\n".join(out) + "\n")
    print("\n".join(line for line in out if not line.startswith("  ")))
    if added or removed or changed or not same_pins or not same_supply:
        sys.exit("the ECO changed cells, pins or supply wires")


if __name__ == "__main__":
    main()
