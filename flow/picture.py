#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[], help="LEF to read, technology first")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9",
                    help="metal layers to show besides outlines and cells")
parser.add_argument("--regions", action="store_true",
                    help="draw the top's own cells by region, its pins by side and the M8/M9 straps")
parser.add_argument("--slice-pattern", default=r"u_slice_([0-9]+)")
parser.add_argument("--zoom", help="also draw the west region through channel 2 into this PNG")
parser.add_argument("--zoom-width", type=int, default=2400)
parser.add_argument("--small", help="also draw the whole block as a thumbnail into this PNG")
parser.add_argument("--eco", help="also draw the cells of a functional ECO and their neighbourhood into this PNG")
parser.add_argument("--eco-prefix", default="eco_limit_", help="name prefix of the ECO's cells")
parser.add_argument("--eco-mark", default=r"u_east\.u_width_converter\.det_data\[(0|8|16|24)\].*",
                    help="registers whose inputs the ECO changed")
parser.add_argument("--small-width", type=int, default=900)
parser.add_argument("--spares", action="store_true",
                    help="draw the level's cells with the spare clusters, revision cells and decap marked")
parser.add_argument("--metal", metavar="NETS_FILE",
                    help="draw a metal-only ECO's cells and the nets it rerouted, listed one a line in this file")
args = parser.parse_args()


def load_options(routing):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # KLayout reads LEF paths from the DEF's folder
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (235/0)"
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = "PLACEMENT_BLK (237/0)"
    lefdef.produce_regions = True
    lefdef.region_layer = "REGIONS (236/0)"
    lefdef.macro_resolution_mode = 1
    if not routing:
        lefdef.produce_routing = False
        lefdef.produce_via_geometry = False
        lefdef.produce_lef_pins = False
        lefdef.produce_obstructions = False
        lefdef.special_routing_suffix = ".SPNET"
        lefdef.pins_suffix = ".PIN"
    options.lefdef_config = lefdef
    return options


# METAL LAYERS

def draw_metal():
    options = load_options(True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    box = layout.top_cell().dbbox()
    if box.empty():
        sys.exit(f"{args.def_file}: nothing to draw")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()

    colors = {"M1": 0x9090ff, "M2": 0xff9090, "M3": 0x90d090, "M4": 0xd0a0ff, "M5": 0xffc060,
              "M6": 0x60c0c0, "M7": 0xc0c040, "M8": 0xff60c0, "M9": 0x808080}
    shown = set(args.layers.split(","))
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.source_name if hasattr(node, "source_name") else ""
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        label = (info.name if info else "") or name
        metal = label.split(".")[0].split(" ")[0]
        if label.startswith("OUTLINE"):
            node.visible = True
            node.frame_color = 0x303030
            node.fill_color = 0xe8e8e8
            node.dither_pattern = 1
            node.width = 1
        elif label.startswith(("PLACEMENT_BLK", "REGIONS")):
            node.visible = True
            node.frame_color = 0x2060ff
            node.dither_pattern = 1
        elif metal in shown and "PIN" not in label.upper():
            node.visible = True
            node.fill_color = colors.get(metal, 0xa0a0a0)
            node.frame_color = colors.get(metal, 0xa0a0a0)
            node.dither_pattern = 2
        else:
            node.visible = label.upper().endswith("PIN") or "PIN" in label.upper()
        view.set_layer_properties(iterator, node)
        iterator.next()

    height = max(200, int(args.width * box.height() / box.width()))
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file} ({args.width} x {height})")


# REGIONS
names = []

REGION_COLORS = {"west region": 0x2f6fd0, "east region": 0xd03a2f, "above and below slices": 0x7a7a7a}
CHANNEL_COLORS = [0xe69f00, 0x009e73, 0xcc79a7, 0x3fb0e8, 0x8c564b, 0x9467bd, 0xa8a800, 0x14b8c8, 0xf06000]
SIDE_COLORS = {"north": 0x00a000, "south": 0x8000ff, "west": 0xff7000, "east": 0x0060ff}
STRAP_COLORS = {"M8": 0xe000a0, "M9": 0x303030}
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")
FLOPS = ("DFF", "SDF", "DHL", "DLL")

# Advance widths of the stroke font as a fraction of the text size, measured
# on a rendered sample
ADVANCE = {**dict.fromkeys("ijlI'", 0.42), **dict.fromkeys("t,:.", 0.52), **dict.fromkeys("fr()", 0.66),
           **dict.fromkeys(" vy", 0.76), **dict.fromkeys("sJL", 0.8), **dict.fromkeys("cexzFT", 0.85),
           "m": 1.47, "w": 1.14, "M": 1.14, "W": 1.23, "-": 1.23, "/": 1.09}


def read_top():
    layout = db.Layout()
    layout.read(args.def_file, load_options(False))
    top = layout.top_cell()
    die = top.bbox()
    if die.empty():
        sys.exit(f"{args.def_file}: nothing to draw")
    outline = layout.find_layer(db.LayerInfo(235, 0))
    if outline is None:
        sys.exit(f"{args.def_file}: no cell outlines, check the LEF list")

    slices = {}
    cells = []
    names.clear()
    for instance in top.each_inst():
        name = instance.property(1) or ""
        match = re.fullmatch(args.slice_pattern, name)
        if match:
            slices[int(match.group(1))] = instance.bbox()
        elif not instance.cell.name.startswith(PHYSICAL_CELLS) and \
                not instance.cell.bbox_per_layer(outline).empty():
            cells.append((instance.bbox(), instance.cell.name.startswith(FLOPS)))
            names.append(name)
    if not slices:
        sys.exit(f"{args.def_file}: no instance matches {args.slice_pattern}")
    if not cells:
        sys.exit(f"{args.def_file}: no placed standard cells besides fill and taps")
    slices = [slices[index] for index in sorted(slices)]

    # A pin drawn on several layers is one marker
    pins = {}
    straps = {"M8": [], "M9": []}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if shape.property(1) not in ("VDD", "VSS"):
                    pins.setdefault(shape.property(1), shape.bbox())
        elif info.name.endswith(".SPNET") and info.name[:2] in straps:
            straps[info.name[:2]] += [shape.bbox() for shape in top.shapes(index).each()]
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")
    for metal, boxes in straps.items():
        if not boxes:
            sys.exit(f"{args.def_file}: no {metal} straps")
    return top.name, layout.dbu, die, slices, cells, pins, straps


def region_bands(slices):
    # Channel 0 lies west of slice 0 and the last channel east of the last
    # slice, each as wide as the narrowest gap between slices.
    gaps = [right.left - left.right for left, right in zip(slices, slices[1:])]
    if not gaps or min(gaps) <= 0:
        sys.exit("slices do not stand in one row with channels between them")
    channel = min(gaps)
    bands = [(slices[0].left - channel, slices[0].left)]
    bands += [(block.right, block.right + channel) for block in slices]
    return channel, bands


def region_of(box, bands):
    x = box.center().x
    if x < bands[0][0]:
        return "west region"
    if x >= bands[-1][1]:
        return "east region"
    for index, (left, right) in enumerate(bands):
        if left <= x < right:
            return f"channel {index}"
    return "above and below slices"


def pin_side(box, die):
    distances = {"north": die.top - box.top, "south": box.bottom - die.bottom,
                 "west": box.left - die.left, "east": die.right - box.right}
    return min(distances, key=distances.get)


def darker(color):
    return sum(int(((color >> shift) & 0xff) * 0.6) << shift for shift in (0, 8, 16))


class Picture:
    def __init__(self, dbu, pixel):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.pixel = pixel
        self.styles = []
        self.covers = {}

    def layer(self, name, color, frame=None, pattern="solid", width=1):
        index = self.layout.layer(db.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((index, color, color if frame is None else frame, pattern, width))
        return self.top.shapes(index)

    def width(self, string, height):
        return int(height * sum(ADVANCE.get(character, 0.95) for character in string))

    def text(self, shapes, string, origin, height, background=0xffffff):
        # The stroke font is one pixel wide, so each label is drawn four times
        # a pixel apart to make it legible. The renderer also marks every text
        # origin with a dot, which a box in the background colour hides.
        pixel = self.pixel
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            text = db.Text(string, db.Trans(origin + db.Vector(dx * pixel, dy * pixel)))
            text.size = height
            text.font = 2
            shapes.insert(text)
        cover = db.Box(origin.x - pixel, origin.y - pixel, origin.x + 2 * pixel - pixel // 8, origin.y + 2 * pixel)
        self.covers.setdefault(background, []).append(cover)
        return self.width(string, height)

    def save(self, path, window, width):
        for color, boxes in self.covers.items():
            shapes = self.layer(f"covers {color:06x}", color)
            for box in boxes:
                shapes.insert(box)

        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("drawing-workers", "1"),
                           ("text-visible", "true"), ("apply-text-trans", "true")):
            view.set_config(key, value)
        # One pixel in three of the straps is set, and the threefold
        # oversampling below averages that into a tint.
        patterns = {"solid": 0, "hollow": 1, "tint": view.add_stipple("tint", [0b100, 0b010, 0b001], 3)}
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, line in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerProperties()
            node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
            node.name = info.name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = patterns[pattern]
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * window.height() / window.width()))
        view.save_image_with_options(path, width, height, 3, 3, 1, window.to_dtype(self.layout.dbu), False)
        print(f"wrote {path} ({width} x {height})")


def draw_regions(path, width, data, zoom):
    design, dbu, die, slices, cells, pins, straps = data
    channel, bands = region_bands(slices)
    window = db.Box(die.left, die.bottom, bands[2][1], die.top) if zoom else die

    # Sizes in pixels, turned into database units for this image
    pixel = max(1, int(window.width() / (width * 0.97)))
    small = width < 1800
    text_height = (13 if small else 24) * pixel
    marker = (9 if small else 18) * pixel
    gap = text_height // 2

    # Layers are listed bottom first, and the last one drawn is on top.
    picture = Picture(dbu, pixel)
    slice_fill = 0xececec
    slice_layer = picture.layer("slices", slice_fill, 0x404040, "solid", 2)

    # Cells by region
    names = ["west region"] + [f"channel {index}" for index in range(len(bands))] + \
        ["east region", "above and below slices"]
    colors = dict(REGION_COLORS, **{f"channel {index}": CHANNEL_COLORS[index % len(CHANNEL_COLORS)]
                                    for index in range(len(bands))})
    members = {name: [] for name in names}
    for box, flop in cells:
        members[region_of(box, bands)].append((box, flop))
    for name in names:
        shapes = {False: picture.layer(name, colors[name]),
                  True: picture.layer(f"{name} flip-flops", darker(colors[name]))}
        for box, flop in members[name]:
            shapes[flop].insert(box)

    # Straps over the cells
    for metal in ("M8", "M9"):
        shapes = picture.layer(metal, STRAP_COLORS[metal], STRAP_COLORS[metal], "tint", 0)
        for box in straps[metal]:
            shapes.insert(box)

    # Slices and their names
    label_layer = picture.layer("slice names", 0x202020)
    label_height = min(slices[0].width() // 9, 48 * pixel)
    for index, block in enumerate(slices):
        slice_layer.insert(block)
        if window.contains(block.center()):
            label = f"u_slice_{index}"
            origin = block.center() - db.Vector(picture.width(label, label_height) // 2, label_height // 2)
            picture.text(label_layer, label, origin, label_height, slice_fill)
    picture.layer("die", 0xffffff, 0x000000, "hollow", 2).insert(die)

    # Pins as triangles pointing into the die
    counts = {side: 0 for side in SIDE_COLORS}
    pin_layers = {side: picture.layer(f"{side} pins", color, darker(color))
                  for side, color in SIDE_COLORS.items()}
    half = marker // 3
    for name, box in sorted(pins.items()):
        side = pin_side(box, die)
        x, y = box.center().x, box.center().y
        points = {"north": [(x, die.top), (x - half, die.top + marker), (x + half, die.top + marker)],
                  "south": [(x, die.bottom), (x - half, die.bottom - marker), (x + half, die.bottom - marker)],
                  "west": [(die.left, y), (die.left - marker, y - half), (die.left - marker, y + half)],
                  "east": [(die.right, y), (die.right + marker, y - half), (die.right + marker, y + half)]}[side]
        polygon = db.Polygon([db.Point(*point) for point in points])
        if polygon.bbox().overlaps(window.enlarged(marker, marker)):
            counts[side] += 1
        pin_layers[side].insert(polygon)

    # Caption and legend below the die, wrapped to the image width
    window = window.enlarged(marker + gap, marker + gap)
    text_layer = picture.layer("legend", 0x000000)
    left = window.left + gap
    right = window.right - gap
    x, y = left, window.bottom - text_height - gap

    def new_line():
        nonlocal x, y
        x, y = left, y - int(1.7 * text_height)

    def entry(shapes, label, key="box"):
        nonlocal x
        size = text_height
        if x + (size + gap if shapes is not None else 0) + picture.width(label, size) > right and x > left:
            new_line()
        if shapes is not None:
            if key == "triangle":
                shapes.insert(db.Polygon([db.Point(x, y), db.Point(x + size, y), db.Point(x + size // 2, y + size)]))
            else:
                shapes.insert(db.Box(x, y, x + size, y + size))
            x += size + gap
        x += picture.text(text_layer, label, db.Point(x, y), size) + 2 * gap

    if small:
        caption = f"{design}, final DEF: the top's own cells, signal pins and power straps"
    else:
        shown = "west region to channel 2" if zoom else "whole block"
        caption = (f"{design}, final DEF, {shown}: the top's own cells by region, signal pins by side "
                   f"and M8 and M9 power straps, channels {channel * dbu:g} um, fill and tap cells not drawn")
    words = caption.split()
    line = words.pop(0)
    for word in words + [None]:
        if word and x + picture.width(f"{line} {word}", text_height) <= right:
            line = f"{line} {word}"
            continue
        entry(None, line)
        new_line()
        line = word

    entry(None, "cells")
    for name in names:
        count = sum(1 for box, _ in members[name] if box.overlaps(window))
        if not count:
            continue
        if small:
            label = name.split()[-1] if name.startswith("channel") else name.replace(" region", "")
            if name == "channel 0":
                entry(None, "channels")
        else:
            label = f"{name} ({count})"
        entry(picture.layer(f"{name} key", colors[name]), label)
    flop_key = picture.layer("flip-flop key", darker(REGION_COLORS["west region"]))
    entry(flop_key, "flip-flops darker" if small else "flip-flops in the darker shade")
    x += 2 * gap
    entry(None, "pins")
    for side, color in SIDE_COLORS.items():
        label = side if small else f"{side} ({counts[side]})"
        entry(picture.layer(f"{side} key", color, darker(color)), label, "triangle")
    x += 2 * gap
    entry(None, "straps")
    for metal in ("M8", "M9"):
        count = sum(1 for box in straps[metal] if box.overlaps(window))
        entry(picture.layer(f"{metal} key", STRAP_COLORS[metal], STRAP_COLORS[metal], "tint", 0),
              metal if small else f"{metal} ({count})")
    window = db.Box(window.left, y - gap, window.right, window.top)
    picture.save(path, window, width)


# FUNCTIONAL ECO
def draw_eco(path, width, data):
    design, dbu, die, slices, cells, pins, straps = data
    added = [box for (box, flop), name in zip(cells, names) if name.startswith(args.eco_prefix)]
    marked = [box for (box, flop), name in zip(cells, names) if re.fullmatch(args.eco_mark, name)]
    if not added:
        sys.exit(f"{args.def_file}: no cell named {args.eco_prefix}*")
    window = db.Box()
    for box in added + marked:
        window += box
    window = window.enlarged(int(6 / dbu), int(6 / dbu))
    pixel = max(1, int(window.width() / (width * 0.97)))
    text_height = 18 * pixel
    gap = text_height // 2

    picture = Picture(dbu, pixel)
    others = {False: picture.layer("cells", 0xd8d8d8, 0x909090), True: picture.layer("flip-flops", 0xa8a8a8, 0x606060)}
    for box, flop in cells:
        if box.overlaps(window):
            others[flop].insert(box)
    marked_layer = picture.layer("changed registers", 0x2f6fd0, 0x103070)
    for box in marked:
        marked_layer.insert(box)
    added_layer = picture.layer("added cells", 0xd03a2f, 0x701010)
    for box in added:
        added_layer.insert(box)

    # Legend below the window
    text_layer = picture.layer("legend", 0x000000)
    x, y = window.left + gap, window.bottom - text_height - gap
    for shapes, label in ((added_layer, f"{len(added)} cells added by the ECO"),
                          (marked_layer, f"the {len(marked)} registers whose inputs changed"),
                          (others[True], "other flip-flops"), (others[False], "other cells")):
        shapes.insert(db.Box(x, y, x + text_height, y + text_height))
        x += text_height + gap
        x += picture.text(text_layer, label, db.Point(x, y), text_height) + 3 * gap
    caption = (f"{design}: the ECO's cells at the east end, {window.width() * dbu:.0f} x "
               f"{window.height() * dbu:.0f} um, fill and tap cells not drawn")
    picture.text(text_layer, caption, db.Point(window.left + gap, y - int(1.7 * text_height)), text_height)
    window = db.Box(window.left, y - int(1.7 * text_height) - gap, window.right, window.top)
    picture.save(path, window, width)


# SPARE CELLS AND DECAP
def draw_spares(path, width):
    layout = db.Layout()
    layout.read(args.def_file, load_options(False))
    top = layout.top_cell()
    die = top.bbox()
    outline = layout.find_layer(db.LayerInfo(235, 0))
    if die.empty() or outline is None:
        sys.exit(f"{args.def_file}: nothing to draw, check the LEF list")
    groups = {key: [] for key in ("macros", "cells", "flops", "spares", "spare flops", "revision", "decap")}
    for instance in top.each_inst():
        name = instance.property(1) or ""
        master = instance.cell.name
        if instance.cell.bbox_per_layer(outline).empty() and not master.startswith(("fakeram", "mrc_slice")):
            continue
        if master.startswith(("fakeram", "mrc_slice")):
            key = "macros"
        elif master.startswith("DECAP"):
            key = "decap"
        elif master.startswith(("FILLER", "TAPCELL")):
            continue
        elif name.startswith("spare_"):
            key = "spare flops" if master.startswith(FLOPS) else "spares"
        elif name.startswith("u_revision"):
            key = "revision"
        else:
            key = "flops" if master.startswith(FLOPS) else "cells"
        groups[key].append(instance.bbox())
    if not groups["spares"] or not groups["decap"]:
        sys.exit(f"{args.def_file}: no spare or no decap cells")

    dbu = layout.dbu
    pixel = max(1, int(die.width() / (width * 0.97)))
    text_height = 14 * pixel
    gap = text_height // 2
    picture = Picture(dbu, pixel)
    styles = (("macros", 0xf4f4f4, 0x909090, "the level's macros"), ("cells", 0xdcdcdc, 0xdcdcdc, "other cells"),
              ("flops", 0xb0b0b0, 0xb0b0b0, "other flip-flops"), ("decap", 0x4caf50, 0x2e7d32, "decap"),
              ("spares", 0xe53935, 0x8b0000, "spare gates and tie cells"),
              ("spare flops", 0x6a1b9a, 0x38006b, "spare flip-flops"), ("revision", 0x1e63d0, 0x0d2f6b, "revision cells"))
    layers = {}
    for key, fill, frame, label in styles:
        layers[key] = picture.layer(key, fill, frame)
        for box in groups[key]:
            # Small cells are drawn at least two pixels wide to stay visible
            if key in ("spares", "spare flops", "revision"):
                box = box.enlarged(pixel, pixel)
            layers[key].insert(box)
    frame = picture.layer("outline", 0x000000, 0x000000, "hollow")
    frame.insert(die)

    # Legend below the outline
    text_layer = picture.layer("legend", 0x000000)
    x, y = die.left + gap, die.bottom - text_height - gap
    for key, fill, frame_color, label in styles[1:]:
        if not groups[key]:
            continue
        text = f"{len(groups[key])} {label}"
        if x + text_height + gap + picture.width(text, text_height) > die.right:
            x, y = die.left + gap, y - text_height - gap
        layers[key].insert(db.Box(x, y, x + text_height, y + text_height))
        x += text_height + gap
        x += picture.text(text_layer, text, db.Point(x, y), text_height) + 3 * gap
    window = db.Box(die.left, y - gap, die.right, die.top)
    picture.save(path, window, width)


# METAL-ONLY ECO
METALS = ("M1", "M2", "M3", "M4")
CUTS = ("V1", "V2", "V3")
WIRE_COLORS = {"M1": 0x00a0b8, "M2": 0x2e9d2e, "M3": 0xe07800, "M4": 0x9c27b0}
REVISION = r"u_revision\.cells\[[0-9]+\]\.u_(high|low)"
SPARE = r"spare_([0-9]+)_.*"


def used_spares(connections, macros):
    # A spare gate is used once an input leaves its cluster's tie nets or its
    # output drives a load. Spare flops and tie cells are not gates.
    nets = {}
    for net, pins in connections["nets"].items():
        if not net.endswith(" layers"):
            for component, pin in pins:
                nets[component, pin] = net
    used = set()
    for name, component in connections["components"].items():
        spare = re.fullmatch(SPARE, name)
        master = component["master"]
        if not spare or master.startswith(FLOPS + ("TIE",)):
            continue
        ties = {f"spare_{spare.group(1)}_high", f"spare_{spare.group(1)}_low"}
        for pin, direction in macros[master]["directions"].items():
            net = nets.get((name, pin))
            if direction == "INPUT" and net not in ties or \
                    direction == "OUTPUT" and net and len(connections["nets"][net]) > 1:
                used.add(name)
                break
    return used


def draw_metal_eco(path, width):
    # Rerouted nets and used spares
    with open(args.metal) as handle:
        rerouted = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not rerouted:
        sys.exit(f"{args.metal}: no nets")
    connections = read_def(args.def_file)
    missing = sorted(rerouted - set(connections["nets"]))
    if missing:
        sys.exit(f"{args.def_file}: no net {', '.join(missing)}")
    macros, _ = read_lef(args.lef)
    unknown = sorted({component["master"] for component in connections["components"].values()} - set(macros))
    if unknown:
        sys.exit(f"{args.def_file}: no LEF for {', '.join(unknown[:5])}")
    used = used_spares(connections, macros)
    if not used:
        sys.exit(f"{args.def_file}: no spare gate is used")

    layout = db.Layout()
    layout.read(args.def_file, load_options(True))
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo(235, 0))
    if top.bbox().empty() or outline is None:
        sys.exit(f"{args.def_file}: nothing to draw, check the LEF list")
    dbu = layout.dbu
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in METALS + CUTS and info.datatype == 0:
            indexes[info.name] = index

    # Wiring of the rerouted nets
    wires = {metal: db.Region() for metal in METALS}
    wired = set()
    for metal in METALS:
        for shape in top.shapes(indexes[metal]).each():
            if shape.property(1) in rerouted:
                wires[metal].insert(shape.polygon)
                wired.add(shape.property(1))

    # Window around the ECO
    pinned = {component for net in rerouted for component, _ in connections["nets"][net]}
    window = db.Box()
    for metal in METALS:
        window += wires[metal].bbox()
    for instance in top.each_inst():
        name = instance.property(1)
        if not name or instance.cell.name.startswith(("fakeram", "mrc_slice")):
            continue
        if name in used or name in pinned or re.fullmatch(REVISION, name):
            window += instance.bbox()
    window = window.enlarged(int(3 / dbu), int(3 / dbu))
    pixel = max(1, int(window.width() / (width * 0.97)))
    text_height = 18 * pixel
    gap = text_height // 2

    # Vias of the rerouted nets: those whose pads overlap the nets' wires. A
    # via stacked on another has no wire of its own on one side, so the
    # search repeats with the pads found so far added to the wires.
    vias = [instance for instance in top.each_overlapping_inst(window)
            if instance.property(1) is None and instance.cell.name.startswith("VIA_")]
    pads = {metal: {} for metal in METALS}
    for number, via in enumerate(vias):
        for metal in METALS:
            if not via.cell.bbox_per_layer(indexes[metal]).empty():
                pads[metal].setdefault(via.bbox(indexes[metal]), []).append(number)
    counts = {metal: wires[metal].count() for metal in METALS}
    found = set()
    while True:
        hits = set()
        for metal in METALS:
            candidates = db.Region(list(pads[metal]))
            candidates.merged_semantics = False
            for polygon in candidates.overlapping(wires[metal]).each():
                hits.update(pads[metal][polygon.bbox()])
        hits -= found
        if not hits:
            break
        found |= hits
        for number in hits:
            for metal in METALS:
                if not vias[number].cell.bbox_per_layer(indexes[metal]).empty():
                    wires[metal].insert(vias[number].bbox(indexes[metal]))

    # Cells in the window
    groups = {key: [] for key in ("macros", "cells", "flops", "spares", "revision", "used")}
    clusters = set()
    for instance in top.each_overlapping_inst(window):
        name = instance.property(1)
        master = instance.cell.name
        if not name or master.startswith(PHYSICAL_CELLS):
            continue
        spare = re.fullmatch(SPARE, name)
        if spare:
            clusters.add(int(spare.group(1)))
            key = "used" if name in used else "spares"
        elif re.fullmatch(REVISION, name):
            key = "revision"
        elif master.startswith(("fakeram", "mrc_slice")):
            key = "macros"
        else:
            key = "flops" if master.startswith(FLOPS) else "cells"
        groups[key].append(instance.bbox())

    picture = Picture(dbu, pixel)
    plural = "s" if len(clusters) > 1 else ""
    styles = (("macros", 0xf4f4f4, 0x909090, "macros"), ("cells", 0xe8e8e8, 0xc8c8c8, "other cells"),
              ("flops", 0xc8c8c8, 0xa0a0a0, "other flip-flops"),
              ("spares", 0xf6b8b4, 0xd06060,
               f"other cells of spare cluster{plural} {', '.join(str(cluster) for cluster in sorted(clusters))}"),
              ("revision", 0x1e63d0, 0x0d2f6b, "revision tie cells"), ("used", 0xd01010, 0x600000, "used spare gates"))
    layers = {}
    for key, fill, frame, label in styles:
        layers[key] = picture.layer(key, fill, frame)
        for box in groups[key]:
            layers[key].insert(box)

    # Wires are one or two pixels wide at this scale, so each is widened by a
    # pixel on either side and each via cut drawn as a square of three pixels.
    for metal in METALS:
        layers[metal] = picture.layer(metal, WIRE_COLORS[metal])
        layers[metal].insert(wires[metal].sized(pixel))
    layers["vias"] = picture.layer("vias", 0x000000)
    for number in found:
        for cut in CUTS:
            box = vias[number].bbox(indexes[cut])
            if not box.empty():
                layers["vias"].insert(db.Box(box.center(), box.center()).enlarged(pixel * 3 // 2, pixel * 3 // 2))

    # Used gates over the wires
    frames = picture.layer("used spare outlines", 0x600000, 0x600000, "hollow", 2)
    for box in groups["used"]:
        frames.insert(box)

    # Legend and caption
    entries = [(layers[key], f"{len(groups[key])} {label}") for key, _, _, label in reversed(styles) if groups[key]]
    entries += [(layers[metal], f"{counts[metal]} {metal} wires" if counts[metal] else f"{metal} via pads")
                for metal in METALS if not wires[metal].is_empty()]
    entries.append((layers["vias"], f"{len(found)} vias"))
    text_layer = picture.layer("legend", 0x000000)
    x, y = window.left + gap, window.bottom - text_height - gap
    for shapes, label in entries:
        if x + text_height + gap + picture.width(label, text_height) > window.right - gap:
            x, y = window.left + gap, y - int(1.7 * text_height)
        shapes.insert(db.Box(x, y, x + text_height, y + text_height))
        x += text_height + gap
        x += picture.text(text_layer, label, db.Point(x, y), text_height) + 3 * gap
    caption = (f"{top.name}: metal-only ECO, {len(wired)} nets rerouted, {window.width() * dbu:.0f} x "
               f"{window.height() * dbu:.0f} um, fill, tap and decap cells and other wiring not drawn")
    words = caption.split()
    lines = [words.pop(0)]
    for word in words:
        if picture.width(f"{lines[-1]} {word}", text_height) > window.width() - 2 * gap:
            lines.append(word)
        else:
            lines[-1] += f" {word}"
    for line in lines:
        y -= int(1.7 * text_height)
        picture.text(text_layer, line, db.Point(window.left + gap, y), text_height)
    window = db.Box(window.left, y - gap, window.right, window.top)
    picture.save(path, window, width)


if args.metal:
    draw_metal_eco(args.png_file, args.width)
elif args.spares:
    draw_spares(args.png_file, args.width)
elif args.eco and not args.regions:
    draw_eco(args.eco, args.width, read_top())
elif args.regions:
    data = read_top()
    draw_regions(args.png_file, args.width, data, False)
    if args.zoom:
        draw_regions(args.zoom, args.zoom_width, data, True)
    if args.small:
        draw_regions(args.small, args.small_width, data, False)
else:
    draw_metal()
