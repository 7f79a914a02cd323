#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block's own GDS, which brings its cells and vias")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF through the kit's layer map, with the LEF files named here rather than
    # the technology file's relative paths
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The cells drawn from LEF are emptied and take the kit's layouts instead.
    # Vias that the DEF reader made stay.
    drawn = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            drawn.add(cell.name)
    for path in args.gds:
        layout.read(path)

    # A block's GDS holds the kit's cells too, which are left to the kit's own
    # files, and vias of its own DEF, which may share a name with the top's and
    # so take the block's name as a prefix.
    for spec in args.macro:
        name, path = spec.split("=", 1)
        if name not in drawn:
            sys.exit(f"merge_gds: {name} is not a cell of {args.def_file}")
        block = db.Layout()
        block.read(path)
        block_top = block.cell(name)
        if block_top is None:
            sys.exit(f"merge_gds: no cell {name} in {path}")
        for index in list(block_top.called_cells()):
            cell = block.cell(index)
            if cell.name in drawn:
                cell.clear()
            else:
                cell.name = f"{name}_{cell.name}"
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as folder:
            staged = os.path.join(folder, f"{name}.gds")
            block.write(staged)
            layout.read(staged)
        print(f"merge_gds: {name} from {path}, {len(list(block_top.called_cells()))} cells below it")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
            else:
                print(f"merge_gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is not placed in {args.top}")
            errors += 1
    if empty:
        print(f"merge_gds: left without layout, as allowed: {', '.join(sorted(empty))}")
    if errors:
        sys.exit(f"merge_gds: {errors} faults, nothing written")

    # No time stamps, so the same layout always gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds: {args.out}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
