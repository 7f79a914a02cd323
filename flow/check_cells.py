#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_floorplan import ORIENTATIONS, read_def, read_lef

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SLICES = 8


def census(layout, macros):
    # Spare cells and decap are counted apart from the design's cells, and
    # fillers not at all.
    counts = {"L": 0, "R": 0, "SL": 0}
    cell_area = block_area = 0.0
    extra = {"spare cells": [0, 0.0], "decap": [0, 0.0]}
    for name, component in layout["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit(f"check_cells: no LEF for {component['master']} ({name})")
        kind = macro["class"].split()
        area = macro["size"][0] * macro["size"][1]
        if kind[0] == "BLOCK":
            block_area += area
            continue
        if kind[0] != "CORE":
            raise SystemExit(f"check_cells: {name} is of class {macro['class']}")
        if component["master"].startswith("DECAP"):
            extra["decap"][0] += 1
            extra["decap"][1] += area
            continue
        if kind[1:] == ["SPACER"]:
            continue
        if name.startswith("spare_"):
            extra["spare cells"][0] += 1
            extra["spare cells"][1] += area
            continue
        cell_area += area
        if kind[1:] == ["WELLTAP"]:
            continue
        match = VT.search(component["master"])
        if not match:
            raise SystemExit(f"check_cells: no threshold voltage in the name of {component['master']} ({name})")
        counts[match.group(1)] += 1
    return counts, cell_area, block_area, extra


def core_area(layout, macros):
    # The core is the extent of the rows and the macros. Macros that cut rows
    # leave the rows' extent; macros at the edge of the core, as in columns at
    # the slice's sides, widen it.
    rows, units = layout["rows"], layout["units"]
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    extent = [min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + pitch]
    for component in layout["components"].values():
        macro = macros[component["master"]]
        if not macro["class"].startswith("BLOCK"):
            continue
        width, height = (size * units for size in macro["size"])
        if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = component["x"] * units, component["y"] * units
        extent = [min(extent[0], x), min(extent[1], y), max(extent[2], x + width), max(extent[3], y + height)]
    return (extent[2] - extent[0]) * (extent[3] - extent[1]) / units / units


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def slice_boxes(layout, macros, pattern):
    boxes = []
    for name, component in layout["components"].items():
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        width, height = macros[component["master"]]["size"]
        if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes.append((component["x"], int(match.group(1)), name, component["x"] + width))
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, metavar="DEF", help="the slice's latest layout")
    parser.add_argument("--top", required=True, metavar="DEF", help="the top's latest layout")
    parser.add_argument("--tech", default=os.path.join(ROOT, "build", "tech"))
    parser.add_argument("--slice-lef", default=os.path.join(ROOT, "build", "mrc_slice", "views", "mrc_slice.lef"))
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of standard cells")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="um between slices")
    parser.add_argument("--utilization-target", type=float, default=52.0, help="percent, reported only")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    with open(os.path.join(args.tech, "lef.txt")) as handle:
        lefs = [line.strip() for line in handle if line.strip()]
    lefs.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                             "fakeram_256x64.lef"))
    lefs.append(args.slice_lef)
    macros, _ = read_lef(lefs)

    lines, failures = [], []
    levels = {}
    for level, path in (("mrc_slice", args.slice), ("petrel_mrc", args.top)):
        layout = read_def(path)
        counts, cells, blocks, extra = census(layout, macros)
        levels[level] = (layout, counts, cells, blocks, extra)
        total = sum(counts.values())
        lines.append(f"{level} ({path}): {total} standard cells, LVT {counts['L']}, RVT {counts['R']}, "
                     f"SLVT {counts['SL']} ({share(counts):.1f} %); apart from them "
                     + ", ".join(f"{number} {label} ({area:.1f} um2)" for label, (number, area) in extra.items()))
        if share(counts) > args.slvt_limit:
            failures.append(f"{level}: SLVT is {share(counts):.1f} % of cells, over {args.slvt_limit:g} %")

    # WHOLE BLOCK
    block = {vt: SLICES * levels["mrc_slice"][1][vt] + levels["petrel_mrc"][1][vt] for vt in ("L", "R", "SL")}
    lines.append(f"block ({SLICES} slices and the top): {sum(block.values())} standard cells, "
                 f"SLVT {block['SL']} ({share(block):.1f} %)")
    for label in ("spare cells", "decap"):
        number = SLICES * levels["mrc_slice"][4][label][0] + levels["petrel_mrc"][4][label][0]
        lines.append(f"block: {number} {label} apart from the standard cells")
    if share(block) > args.slvt_limit:
        failures.append(f"block: SLVT is {share(block):.1f} % of cells, over {args.slvt_limit:g} %")

    # SLICE UTILIZATION
    layout, _, cells, blocks, extra = levels["mrc_slice"]
    core = core_area(layout, macros)
    utilization = 100.0 * cells / (core - blocks)
    added = sum(area for _, area in extra.values())
    lines.append(f"mrc_slice utilization {utilization:.1f} % (target {args.utilization_target:g} %): "
                 f"{cells:.1f} um2 of cells and taps over {core - blocks:.1f} um2 of core less macros; "
                 f"{100.0 * (cells + added) / (core - blocks):.1f} % with spare cells and decap; "
                 f"{100.0 * (cells + blocks) / core:.1f} % with the macros")

    # CHANNELS
    layout = levels["petrel_mrc"][0]
    boxes = slice_boxes(layout, macros, r"u_slice_(\d+)")
    if [index for _, index, _, _ in boxes] != list(range(SLICES)):
        failures.append(f"petrel_mrc: slices {[name for _, _, name, _ in boxes]} from the west, "
                        f"expected u_slice_0 to u_slice_{SLICES - 1}")
    widths = []
    for (_, _, west, west_edge), (east_edge, _, east, _) in zip(boxes, boxes[1:]):
        width = east_edge - west_edge
        widths.append(width)
        if width > args.channel_limit + 1e-6 or width < 0:
            failures.append(f"petrel_mrc: channel between {west} and {east} is {width:.3f} um, "
                            f"allowed 0 to {args.channel_limit:g} um")
    if widths:
        lines.append(f"petrel_mrc channels between slices: {', '.join(f'{w:.3f}' for w in widths)} um "
                     f"(limit {args.channel_limit:g} um)")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"check_cells: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
