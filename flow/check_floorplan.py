#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}


# SETTINGS
# The flow's settings are Tcl; tclsh reads them and hands the arrays over as JSON.
DUMP = r"""
package require json::write
set root [lindex $argv 0]
set design [lindex $argv 1]
source [file join $root flow settings common.tcl]
source [file join $root flow settings $design.tcl]
set grade [lindex $argv 3]
if {$grade ne ""} {
  source [file join $root flow settings ${design}_$grade.tcl]
}
proc set_routing_layers {args} {}
source [lindex $argv 2]
set arrays {}
foreach name {kit floorplan power scan place} {
  if {[array exists $name]} {
    set pairs {}
    foreach {key value} [array get $name] {
      lappend pairs $key [json::write string $value]
    }
    lappend arrays $name [json::write object {*}$pairs]
  }
}
lappend arrays tech [json::write object max_routing_layer [json::write string $tech::max_routing_layer]]
puts [json::write object {*}$arrays]
"""


def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError(f"unbalanced braces in {text!r}")
    if word:
        items.append(word)
    return items


def load_settings(design, tech, grade):
    layers = os.path.join(tech, f"layers_{design}.tcl")
    result = subprocess.run(["tclsh", "/dev/stdin", ROOT, design, layers, grade], input=DUMP,
                            capture_output=True, text=True, env={**os.environ, "FLOW_HOME": os.environ.get(
                                "FLOW_HOME", "/opt/orfs/flow")})
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read the settings: {result.stderr.strip()}")
    return json.loads(result.stdout)


# LEF
def read_lef(paths):
    macros, layers = {}, []
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = pin = layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(layer)
            elif layer and words[0] == "END" and words[1:] == [layer]:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}, "directions": {}}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro["directions"][pin] = words[1]
            elif macro is not None and pin and words[0] == "RECT":
                macro["pins"][pin].append(tuple(float(value) for value in words[1:5]))
            elif macro is not None and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return macros, layers


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"check_floorplan: {path} has no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1].replace("\\", "")] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    pins = {}
    for item in section("PINS"):
        name = item.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }
    nets = {}
    for item in section("NETS"):
        name = item.split()[1].replace("\\", "")
        nets[name] = [(a.replace("\\", ""), b.replace("\\", ""))
                      for a, b in re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        nets[name + " layers"] = re.findall(r"(?:ROUTED|NEW) (\S+)", item)
    special_layers = set()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        special_layers = set(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(M\d+|Pad)", match.group(1)))
        special_layers |= set(re.findall(r"\+ (?:ROUTED|FIXED|COVER|SHIELD) (M\d+|Pad)", match.group(1)))
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise SystemExit(f"check_floorplan: {path} has no rows")
    return {"die": die, "rows": rows, "units": units, "components": components,
            "pins": pins, "nets": nets, "special_layers": special_layers}


# GEOMETRY
def box(component, macro):
    width, height = macro["size"]
    if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side(macro, orient):
    # Edge of the placed macro that its signal pins lie on
    width, _ = macro["size"]
    xs = [rect[0] for rects in macro["pins"].values() for rect in rects if rects]
    if not xs:
        return None
    west = sum(1 for x in xs if x < width / 2) > len(xs) / 2
    mirrored = ORIENTATIONS.get(orient) in ("MY", "R180")
    return "east" if west == mirrored else "west"


def edge(pin, die):
    x, y = pin["x"], pin["y"]
    for name, hit in (("west", abs(x - die[0]) < 0.5), ("east", abs(x - die[2]) < 0.5),
                      ("south", abs(y - die[1]) < 0.5), ("north", abs(y - die[3]) < 0.5)):
        if hit:
            return name
    return "inside"


# CHECKS
class Checker:
    def __init__(self, design, layout, macros, layers, settings):
        self.design = design
        self.layout = layout
        self.macros = macros
        self.layers = layers
        self.settings = settings
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def master(self, component):
        macro = self.macros.get(component["master"])
        if macro is None:
            raise SystemExit(f"check_floorplan: no LEF for {component['master']}")
        return macro

    def blocks(self):
        return {name: component for name, component in self.layout["components"].items()
                if self.master(component)["class"].startswith("BLOCK")}

    def placement(self):
        for name, component in self.layout["components"].items():
            if component["status"] == "UNPLACED":
                self.fail(f"placement: {name} is not placed")

    def utilization(self):
        # The core is the extent of the rows and the macros, since the macros'
        # cuts leave the rows' extent intact unless the macros stand at its edge
        rows, units = self.layout["rows"], self.layout["units"]
        row_height = float(self.settings["kit"]["row_height"])
        extent = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
                  max(r[2] for r in rows) / units, max(r[1] for r in rows) / units + row_height]
        for component in self.blocks().values():
            placed = box(component, self.master(component))
            extent = [min(extent[0], placed[0]), min(extent[1], placed[1]),
                      max(extent[2], placed[2]), max(extent[3], placed[3])]
        core = (extent[2] - extent[0]) * (extent[3] - extent[1])
        cells = blocks = 0.0
        for name, component in self.layout["components"].items():
            macro = self.master(component)
            area = macro["size"][0] * macro["size"][1]
            if macro["class"].startswith("BLOCK"):
                blocks += area
            elif macro["class"].startswith("CORE") and "SPACER" not in macro["class"] \
                    and not name.startswith("spare_"):
                cells += area
        free = core - blocks
        value = 100 * cells / free
        self.note(f"utilization {value:.1f} % ({cells:.1f} um2 of cells and taps, spare cells apart, over {free:.1f} um2 "
                  f"of core less macros); utilisation_pct as sign-off counts it {100 * (cells + blocks) / core:.1f} %")
        floorplan = self.settings["floorplan"]
        if "utilization" in floorplan:
            target, band = float(floorplan["utilization"]), float(floorplan["utilization_band"])
            if abs(value - target) > band:
                self.fail(f"utilization: {value:.1f} % is outside {target:g} +/- {band:g} %")

    def keepouts(self):
        halo = float(self.settings["floorplan"]["halo"])
        zones = []
        for name, component in self.blocks().items():
            x0, y0, x1, y1 = box(component, self.master(component))
            zones.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
        for name, component in self.layout["components"].items():
            macro = self.master(component)
            if not macro["class"].startswith("CORE") or component["x"] is None:
                continue
            cell = box(component, macro)
            for block, zone in zones:
                if overlaps(cell, zone):
                    self.fail(f"keep-out: {name} lies within {halo:g} um of {block}")

    def routing_layers(self):
        planned = self.settings["floorplan"]["top_layer"]
        flow = self.settings["tech"]["max_routing_layer"]
        if planned != flow:
            self.fail(f"routing layers: the plan tops out at {planned}, the flow's layer set at {flow}")
        top = self.layers.index(planned)
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["layer"] in self.layers and self.layers.index(pin["layer"]) > top:
                self.fail(f"routing layers: port {name} on {pin['layer']}, above {planned}")
        for name, layers in self.layout["nets"].items():
            if name.endswith(" layers"):
                for layer in layers:
                    if layer in self.layers and self.layers.index(layer) > top:
                        self.fail(f"routing layers: net {name[:-7]} uses {layer}, above {planned}")
        supply_top = self.settings["power"]["pin_layer"]
        for layer in self.layout["special_layers"]:
            if layer in self.layers and self.layers.index(layer) > self.layers.index(supply_top):
                self.fail(f"routing layers: supply wires on {layer}, above {supply_top}")

    def supply_pins(self):
        layer = self.settings["power"]["pin_layer"]
        found = [pin for pin in self.layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
        if not found:
            self.fail("supply pins: none")
        for pin in found:
            if pin["layer"] != layer:
                self.fail(f"supply pins: on {pin['layer']}, planned {layer}")

    def scan_chains(self):
        scan = self.settings["scan"]
        chains = tcl_list(scan["chains"])
        count = sum(int(chains[i + 1]) for i in range(0, len(chains), 2))
        first = int(scan["first_chain"])
        longest = int(scan["max_length"])
        components = self.layout["components"]
        drivers, loads = {}, {}
        for net, terms in self.layout["nets"].items():
            if net.endswith(" layers"):
                continue
            for owner, pin in terms:
                loads.setdefault(net, []).append((owner, pin))
                drivers[(owner, pin)] = net
        scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
        seen = set()

        def next_flops(net, depth=0):
            found, ends = [], []
            for owner, pin in loads.get(net, []):
                if owner == "PIN" and pin.startswith(scan["out_port"] + "["):
                    ends.append(pin)
                elif owner in scan_flops and pin == "SI":
                    found.append(owner)
                elif owner in components and pin == "A" and re.match(
                        r"(BUF|INV|HB)", components[owner]["master"]) and depth < 16:
                    more, more_ends = next_flops(drivers.get((owner, "Y")), depth + 1)
                    found += more
                    ends += more_ends
            return found, ends

        lengths = []
        for index in range(first, first + count):
            port = f"{scan['in_port']}[{index}]"
            net = drivers.get(("PIN", port))
            if net is None:
                self.fail(f"scan: chain {index} has no input net")
                continue
            length, end = 0, None
            while True:
                found, ends = next_flops(net)
                if len(found) + len(ends) != 1:
                    self.fail(f"scan: chain {index} branches or stops after {length} flops")
                    break
                if ends:
                    end = ends[0]
                    break
                flop = found[0]
                if flop in seen:
                    self.fail(f"scan: {flop} is on two chains or loops")
                    break
                seen.add(flop)
                length += 1
                net = drivers.get((flop, "QN"))
            if end is not None and end != f"{scan['out_port']}[{index}]":
                self.fail(f"scan: chain {index} ends on {end}")
            if length > longest:
                self.fail(f"scan: chain {index} holds {length} flops, more than {longest}")
            lengths.append(length)
        missing = scan_flops - seen
        if missing:
            self.fail(f"scan: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        if lengths:
            self.note(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                      f"{len(seen)} flops in all")


def check_slice(checker):
    layout, settings = checker.layout, checker.settings
    floorplan = settings["floorplan"]
    die = layout["die"]
    width = die[2] - die[0]

    # Banks in their slots, each pair facing its pin channel
    slots = tcl_list(floorplan["bank_slots"])
    slots = {int(slots[i]): tcl_list(slots[i + 1]) for i in range(0, len(slots), 2)}
    banks = {}
    for name, component in checker.blocks().items():
        match = re.search(floorplan["bank_pattern"], name)
        if match:
            banks[int(match.group(1))] = (name, component)
    if sorted(banks) != sorted(slots):
        checker.fail(f"macros: banks {sorted(banks)}, planned {sorted(slots)}")
    if "bank_y" in floorplan:
        check_columns(checker, slots, banks)
    else:
        check_halves(checker, slots, banks, width)
    check_slice_pins(checker)


def check_halves(checker, slots, banks, width):
    settings, floorplan, die = checker.settings, checker.settings["floorplan"], checker.layout["die"]
    sram = float(settings["kit"]["sram_width"])
    channel = float(floorplan["pin_channel"])
    column_x = [0.0, sram + channel, width - 2 * sram - channel, width - sram]
    half_y = {"south": die[1], "north": die[3] - float(settings["kit"]["sram_height"])}
    placed = {}
    for index, (half, column) in slots.items():
        if index not in banks:
            continue
        name, component = banks[index]
        column = int(column)
        orient = ORIENTATIONS.get(component["orient"])
        planned = "MY" if column % 2 == 0 else "R0"
        if orient != planned:
            checker.fail(f"macros: {name} is {orient}, planned {planned}")
        if abs(component["x"] - column_x[column]) > 0.01 or abs(component["y"] - half_y[half]) > 0.05:
            checker.fail(f"macros: {name} at ({component['x']}, {component['y']}), planned "
                         f"({column_x[column]:.3f}, {half_y[half]:.3f})")
        placed[(half, column)] = (name, component)
    for half in ("north", "south"):
        for left, right in ((0, 1), (2, 3)):
            if (half, left) not in placed or (half, right) not in placed:
                continue
            (west_name, west), (east_name, east) = placed[(half, left)], placed[(half, right)]
            west_box = box(west, checker.master(west))
            east_box = box(east, checker.master(east))
            if pin_side(checker.master(west), west["orient"]) != "east" or \
                    pin_side(checker.master(east), east["orient"]) != "west":
                checker.fail(f"macros: {west_name} and {east_name} do not face each other")
            gap = east_box[0] - west_box[2]
            if abs(gap - channel) > 0.01:
                checker.fail(f"macros: pin channel between {west_name} and {east_name} is {gap:.3f} um, "
                             f"planned {channel:g}")


def check_slice_pins(checker):
    layout, floorplan, die = checker.layout, checker.settings["floorplan"], checker.layout["die"]

    # Inputs west and outputs east, on the pin layer
    layer = tcl_list(floorplan["pin_layers"])[0]
    sides = {"INPUT": floorplan["input_edge"], "OUTPUT": floorplan["output_edge"]}
    sides = {key: {"left": "west", "right": "east", "top": "north", "bottom": "south"}[value]
             for key, value in sides.items()}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = edge(pin, die)
        if side != sides.get(pin["direction"]):
            checker.fail(f"pins: {name} ({pin['direction']}) on the {side} edge, planned {sides.get(pin['direction'])}")
        if pin["layer"] != layer:
            checker.fail(f"pins: {name} on {pin['layer']}, planned {layer}")


def check_columns(checker, slots, banks):
    # Banks in two columns at the west and east edges, all facing the band,
    # with the ports in the gaps below, between and above them
    layout, settings = checker.layout, checker.settings
    floorplan, kit = settings["floorplan"], settings["kit"]
    die = layout["die"]
    sram_width, sram_height = float(kit["sram_width"]), float(kit["sram_height"])
    grid = float(floorplan["pin_grid"])
    rows = [die[1] + float(y) for y in tcl_list(floorplan["bank_y"])]
    column_x = {"west": die[0], "east": die[2] - sram_width}
    for index, (column, row) in slots.items():
        if index not in banks:
            continue
        name, component = banks[index]
        orient = ORIENTATIONS.get(component["orient"])
        planned = "MY" if column == "west" else "R0"
        if orient != planned:
            checker.fail(f"macros: {name} is {orient}, planned {planned}")
        x, y = column_x[column], rows[int(row)]
        if abs(component["x"] - x) > 0.001 or abs(component["y"] - y) > 0.001:
            checker.fail(f"macros: {name} at ({component['x']}, {component['y']}), planned ({x:.3f}, {y:.3f})")
        side = pin_side(checker.master(component), component["orient"])
        if side != {"west": "east", "east": "west"}[column]:
            checker.fail(f"macros: {name} in the {column} column has its pins {side}, away from the band")
        if abs(component["y"] / grid - round(component["y"] / grid)) > 1e-3:
            checker.fail(f"macros: {name} at y {component['y']} um is off the {grid:g} um M4 grid")

    # Gaps and outline
    gaps, bottom = [], die[1]
    for y in rows + [die[3] + 0.0]:
        if y < bottom:
            checker.fail(f"macros: bank rows {rows} overlap or leave the outline")
        gaps.append((bottom, y))
        bottom = y + sram_height
    for size, name in ((die[2] - die[0], "width"), (die[3] - die[1], "height")):
        if abs(size / grid - round(size / grid)) > 1e-3:
            checker.fail(f"outline: {name} {size:.3f} um is off the {grid:g} um grid")
    checker.note("gaps: " + ", ".join(f"{high - low:.3f}" for low, high in gaps) + " um from the south")

    # Ports in the gaps, the planned number of tracks apart
    spacing = int(floorplan["pin_pitch"]) * grid
    for side in ("west", "east"):
        ports = sorted((pin["y"], name) for name, pin in layout["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND") and edge(pin, die) == side)
        counts = [0] * len(gaps)
        for y, name in ports:
            inside = [k for k, (low, high) in enumerate(gaps) if low < y < high]
            if inside:
                counts[inside[0]] += 1
            else:
                checker.fail(f"pins: {name} on the {side} edge at y {y:.3f} um lies in front of a bank")
        for (y0, name0), (y1, name1) in zip(ports, ports[1:]):
            if y1 - y0 < spacing - 1e-6:
                checker.fail(f"pins: {name0} and {name1} are {y1 - y0:.3f} um apart, planned {spacing:.3f} um or more")
        checker.note(f"pins: {side} edge, " + ", ".join(str(count) for count in counts) + " ports in the gaps")

    # The gaps over the columns hold no cells, so the port wires cross there
    halo = float(floorplan["halo"])
    for name, component in layout["components"].items():
        macro = checker.master(component)
        if not macro["class"].startswith("CORE") or component["x"] is None:
            continue
        x0, _, x1, _ = box(component, macro)
        if x0 < die[0] + sram_width + halo - 1e-6 or x1 > die[2] - sram_width - halo + 1e-6:
            checker.fail(f"band: {name} stands over a bank column")


def slice_chain_pipelines(checker, slices, channels):
    # Each slice chain runs from its west port through one plain flop in every
    # channel up to the slice, and back from the slice's east edge through one
    # in every channel down to channel 0.
    layout, scan = checker.layout, checker.settings["scan"]
    components = layout["components"]
    drivers, loads = {}, {}
    for net, terms in layout["nets"].items():
        if net.endswith(" layers"):
            continue
        for term in terms:
            loads.setdefault(net, []).append(term)
            drivers[term] = net

    def channel_of(name):
        component = components[name]
        x0, _, x1, _ = box(component, checker.master(component))
        found = [index for index, (left, right) in enumerate(channels)
                 if left - 1e-6 <= x0 and x1 <= right + 1e-6]
        return found[0] if found else None

    def walk(net, end):
        # Flops met on the way from net to the pin end, through buffers and inverters
        stages = []
        for _ in range(200):
            nexts = []
            for owner, pin in loads.get(net, []):
                if (owner, pin) == end:
                    return stages
                master = components.get(owner, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    nexts.append(drivers.get((owner, "Y")))
                elif pin == "D" and master.startswith("DFF"):
                    stages.append(owner)
                    output = "QN" if (owner, "QN") in drivers else "Q"
                    nexts.append(drivers.get((owner, output)))
            if len(nexts) != 1 or nexts[0] is None:
                return None
            net = nexts[0]
        return None

    total = 0
    for index, name, component in slices:
        pins = sorted(int(pin.split("[")[1][:-1]) for pin in checker.master(component)["pins"]
                      if pin.startswith(scan["in_port"] + "["))
        for pin in pins:
            chain = index * len(pins) + pin
            cases = [("in", drivers.get(("PIN", f"{scan['in_port']}[{chain}]")),
                      (name, f"{scan['in_port']}[{pin}]"), list(range(index + 1))),
                     ("out", drivers.get((name, f"{scan['out_port']}[{pin}]")),
                      ("PIN", f"{scan['out_port']}[{chain}]"), list(range(index + 1, -1, -1)))]
            for way, net, end, planned in cases:
                stages = walk(net, end) if net else None
                if stages is None:
                    checker.fail(f"scan: chain {chain} does not reach {end[0]}/{end[1]} through plain flops")
                    continue
                found = [channel_of(stage) for stage in stages]
                if found != planned:
                    checker.fail(f"scan: chain {chain} {way}: stages in channels {found}, planned {planned}")
                total += len(stages)
    checker.note(f"scan: {total} pipeline flops on the slices' chains")


def check_top(checker):
    layout, settings = checker.layout, checker.settings
    floorplan = settings["floorplan"]
    die = layout["die"]
    third = (die[2] - die[0]) / 3

    # Slices in one row, unturned, with the planned channels between them
    slices = []
    for name, component in checker.blocks().items():
        match = re.fullmatch(floorplan["slice_pattern"], name)
        if match:
            slices.append((int(match.group(1)), name, component))
    slices.sort()
    if len(slices) != int(floorplan["slices"]):
        checker.fail(f"macros: {len(slices)} slices, planned {floorplan['slices']}")
    channel = float(floorplan["channel"])
    edges = []
    for index, name, component in slices:
        if ORIENTATIONS.get(component["orient"]) != "R0":
            checker.fail(f"macros: {name} is {ORIENTATIONS.get(component['orient'])}, planned R0")
        edges.append(box(component, checker.master(component)))
    for (a, b) in zip(edges, edges[1:]):
        if abs(b[0] - a[2] - channel) > 0.01:
            checker.fail(f"macros: channel of {b[0] - a[2]:.3f} um between slices, planned {channel:g}")
        if abs(b[1] - a[1]) > 0.001:
            checker.fail("macros: slices are not in one row")
    if edges:
        channels = [(edges[0][0] - channel, edges[0][0])] + [(e[2], e[2] + channel) for e in edges]
        for index, (left, right) in enumerate(channels):
            prefix = floorplan["hop_pattern"] % index
            members = [name for name in layout["components"]
                       if name.startswith(prefix + "/") or name.startswith(prefix + ".")]
            if not members:
                checker.fail(f"hops: no cells of {prefix}")
            for name in members:
                component = layout["components"][name]
                x0, _, x1, _ = box(component, checker.master(component))
                if x0 < left - 1e-6 or x1 > right + 1e-6:
                    checker.fail(f"hops: {name} lies outside channel {index}")

        slice_chain_pipelines(checker, slices, channels)

        # The end regions outside channels 0 and 8, to within the site and grid snapping
        ends = {"west": edges[0][0] - channel - die[0], "east": die[2] - edges[-1][2] - channel}
        for side, found in ends.items():
            planned = float(floorplan[side])
            if abs(found - planned) > 0.5:
                checker.fail(f"regions: the {side} region is {found:.3f} um wide, planned {planned:g}")
        checker.note(f"regions: west {ends['west']:.3f} um, {len(channels)} channels of {channel:g} um, "
                     f"east {ends['east']:.3f} um")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    checker.note(f"outline {width:.3f} x {height:.3f} um, {width * height:.0f} um2, {width / height:.2f} to 1")
    if "aspect" in floorplan:
        planned, band = float(floorplan["aspect"]), float(floorplan["aspect_band"])
        if abs(width / height - planned) > band:
            checker.fail(f"outline: {width / height:.2f} to 1, planned {planned:g} +/- {band:g}")

    # Ports by edge, side third and layer
    across, along = tcl_list(floorplan["pin_layers"])
    groups = [("north", floorplan["north_ports"], along, (die[0], die[0] + third)),
              ("south", floorplan["south_ports"], along, (die[2] - third, die[2])),
              ("west", floorplan["west_ports"], across, (die[1], die[3]))]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        group = [g for g in groups if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p)
                                          for p in tcl_list(g[1]))]
        if len(group) != 1:
            checker.fail(f"pins: {name} is in {len(group)} port groups")
            continue
        side, _, layer, (low, high) = group[0]
        found = edge(pin, die)
        along = pin["x"] if side in ("north", "south") else pin["y"]
        if found != side or not low - 1e-6 <= along <= high + 1e-6:
            checker.fail(f"pins: {name} on the {found} edge at {along:.3f} um, planned {side} "
                         f"from {low:.3f} to {high:.3f} um")
        if pin["layer"] != layer:
            checker.fail(f"pins: {name} on {pin['layer']}, planned {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["mrc_slice", "petrel_mrc"])
    parser.add_argument("def_file")
    parser.add_argument("--tech", default=os.path.join(ROOT, "build", "tech"))
    parser.add_argument("--slice-lef", default=os.path.join(ROOT, "build", "mrc_slice", "views", "mrc_slice.lef"))
    parser.add_argument("--grade", default="", help="speed grade whose settings follow the level's, such as 900")
    parser.add_argument("--lef", action="append", default=[], help="more LEF views")
    args = parser.parse_args()

    settings = load_settings(args.design, args.tech, args.grade)
    with open(os.path.join(args.tech, "lef.txt")) as handle:
        lefs = [line.strip() for line in handle if line.strip()]
    lefs.append(settings["kit"]["sram_lef"])
    if args.design == "petrel_mrc":
        lefs.append(args.slice_lef)
    macros, layers = read_lef(lefs + args.lef)
    layout = read_def(args.def_file)

    checker = Checker(args.design, layout, macros, layers, settings)
    checker.placement()
    checker.utilization()
    checker.keepouts()
    checker.routing_layers()
    checker.supply_pins()
    checker.scan_chains()
    if args.design == "mrc_slice":
        check_slice(checker)
    else:
        check_top(checker)

    for note in checker.notes:
        print(f"{args.design}: {note}")
    for failure in checker.failures:
        print(f"{args.design}: FAIL {failure}")
    print(f"{args.design}: {'FAIL' if checker.failures else 'PASS'} ({len(checker.failures)} failures)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
