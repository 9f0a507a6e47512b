#!/usr/bin/env python3
"""Stream a level's DEF to GDS, with the kit's drawn standard cells in place of their LEF views
and, at the top, the partitions' own GDS in place of their abstracts."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db


def read_settings(level, arrays):
    text = subprocess.run(["tclsh", "flow/stamp.tcl", f"flow/settings/{level}.tcl", arrays],
                          check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in text.splitlines():
        array, key, value = line.split(" ", 2)
        settings[f"{array}({key})"] = value.strip("{}").split()
    return settings


def macro_names(lef_path):
    return re.findall(r"^MACRO\s+(\S+)", Path(lef_path).read_text(), flags=re.M)


def signature(layout, cell):
    """Shapes of a cell and its children, by layer, with their bounding boxes."""
    shapes = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        region = cell.begin_shapes_rec(layer)
        count = 0
        while not region.at_end():
            count += 1
            region.next()
        if count:
            shapes.append((info.layer, info.datatype, count, str(cell.dbbox_per_layer(layer))))
    return sorted(shapes)


def write_gds(layout, path):
    """GDS without the write time in its header, so that the same layout gives the same file."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def place_blocks(layout, blocks):
    """Put each block's GDS in place of the cell of its abstract. Cells of the same name
    in both, the drawn standard cells above all, must match, or they are renamed."""
    with tempfile.TemporaryDirectory() as folder:
        top_path = Path(folder) / "top.gds"
        write_gds(layout, top_path)
        merged = db.Layout()
        merged.read(str(top_path))
        for name, gds_path in blocks:
            block = db.Layout()
            block.read(gds_path)
            tops = block.top_cells()
            if len(tops) != 1 or tops[0].name != name:
                raise SystemExit(f"merge_gds: {gds_path} has top cells {[cell.name for cell in tops]}, not {name}")
            if merged.cell(name) is None:
                raise SystemExit(f"merge_gds: the layout has no cell {name} for {gds_path}")
            renamed = 0
            for cell in list(block.each_cell()):
                existing = merged.cell(cell.name)
                if cell.name == name or existing is None:
                    continue
                if signature(block, cell) != signature(merged, existing):
                    cell.name = f"{cell.name}_{name}"
                    renamed += 1
            block_path = Path(folder) / f"{name}.gds"
            write_gds(block, block_path)
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
            merged.read(str(block_path), options)
            print(f"merge_gds: {name} from {gds_path}, {renamed} cells renamed")
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--block", action="append", default=[], metavar="LEF=GDS",
                        help="a hardened block's abstract and its GDS")
    args = parser.parse_args()
    blocks = [entry.split("=", 1) for entry in args.block]

    platform = Path(os.environ["PLATFORM_DIR"])
    settings = read_settings(args.level, "design finish")
    vts = settings["design(vts)"]
    macros = settings["design(macros)"]
    empty_patterns = settings["finish(empty_cells)"]

    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in macros]
    cell_gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in vts]

    # routed layout, layers as the kit's KLayout technology maps them
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    # The build folder also holds the partition's own abstracts, which the reader would
    # take in beside the DEF unless told not to.
    options = technology.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    block_lefs = [Path(lef).resolve() for lef, _ in blocks]
    options.lefdef_config.lef_files = [str(path) for path in
                                       [platform / "lef" / "asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs
                                       + block_lefs]
    layout = db.Layout()
    layout.read(args.def_path, options)

    # drawn cells
    library = db.Layout()
    for path in cell_gds:
        library.read(str(path))

    masters = set()
    for path in cell_lefs + macro_lefs:
        masters.update(macro_names(path))
    replaced = 0
    emptied = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in masters:
            continue
        drawn = library.cell(cell.name)
        if drawn is not None:
            cell.clear()
            cell.copy_tree(drawn)
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no drawn view of {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    if blocks:
        block_names = [macro_names(lef)[0] for lef in block_lefs]
        layout = place_blocks(layout, [(name, gds) for name, (_, gds) in zip(block_names, blocks)])
    write_gds(layout, args.gds_path)
    print(f"merge_gds: {args.gds_path}: {replaced} drawn cells, empty {', '.join(sorted(emptied)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
