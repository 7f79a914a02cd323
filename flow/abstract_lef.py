#!/usr/bin/env python3

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"abstract_lef: {path} has no {name} section")
        return match.group(1)

    pins = {}
    for item in section("PINS").split(";"):
        words = item.split()
        if not words:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not place or place.group(3) != "N":
            raise SystemExit(f"abstract_lef: pin {words[1]} is not placed north side up")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, *corners in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            x0, y0, x1, y1 = (int(value) for value in corners)
            shapes.append((layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
        use = re.search(r"\+ USE (\w+)", item)
        pins[words[1]] = {
            "direction": re.search(r"\+ DIRECTION (\w+)", item).group(1),
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    # Power straps of each supply net, as rectangles
    straps = {}
    for item in section("SPECIALNETS").split(";"):
        words = item.split()
        if not words:
            continue
        for layer, width, *ends in STRIPE.findall(item):
            x0, y0 = int(ends[0]), int(ends[1])
            x1 = x0 if ends[2] == "*" else int(ends[2])
            y1 = y0 if ends[3] == "*" else int(ends[3])
            half = int(width) // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            straps.setdefault(words[1], []).append((layer, tuple(value / units for value in box)))
    return {"die": die, "pins": pins, "straps": straps}


# LEF
def read_lef(text):
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit("abstract_lef: the LEF holds no macro")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        shapes, layer = [], None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obstructions = set(re.findall(r"LAYER (\w+) ;", obs.group(1))) if obs else set()
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructions": obstructions}


def side(box, die):
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    nearest = min(gaps, key=gaps.get)
    return nearest if gaps[nearest] < 0.001 else "inside"


# REWRITE
# The supply pins take the top's whole straps on the supply layers, in place of
# the tool's stubs at the die edge and its shapes below them, and those layers
# leave the obstructions. They follow the signal pins, since the tool writes
# the pins in the database's order, which differs for a layout read from DEF.
def rewrite(text, layout, supply_layers):
    blocks = []
    for net, straps in sorted(layout["straps"].items()):
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.S | re.M)
        if not pin:
            raise SystemExit(f"abstract_lef: the tool's LEF has no pin {net}")
        head = pin.group(1).split("    PORT\n")[0]
        lines = [f"  PIN {net}\n", head, "    PORT\n"]
        for layer in supply_layers:
            lines.append(f"      LAYER {layer} ;\n")
            for strap_layer, box in straps:
                if strap_layer == layer:
                    lines.append("        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;\n".format(*box))
        lines += ["    END\n", f"  END {net}\n"]
        blocks.append("".join(lines))
        text = text[:pin.start()] + text[pin.end():]
    end = re.search(r"^  OBS\n", text, re.M) or re.search(r"^END (?!UNITS|LIBRARY)\S+\n", text, re.M)
    text = text[:end.start()] + "".join(blocks) + text[end.start():]
    for layer in supply_layers:
        text = re.sub(rf"^    LAYER {layer} ;\n(     RECT .*\n)+", "", text, flags=re.M)
    return text


# CHECK
def check(abstract, layout, obstruction_layers, supply_layers):
    faults = []
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if abstract["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(abstract["size"], size)):
        faults.append(f"size {abstract['size']}, DEF die {size}")
    missing = sorted(set(layout["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(layout["pins"]))
    if missing or extra:
        faults.append(f"pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    signals = supplies = 0
    for name, pin in sorted(layout["pins"].items()):
        cell = abstract["pins"].get(name)
        if cell is None:
            continue
        if cell["direction"] != pin["direction"] or cell["use"] != pin["use"]:
            faults.append(f"pin {name}: {cell['direction']} {cell['use']}, DEF {pin['direction']} {pin['use']}")
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            layers = {layer for layer, _ in cell["shapes"]}
            if layers != set(supply_layers):
                faults.append(f"pin {name}: layers {sorted(layers)}, planned {supply_layers}")
            for layer in supply_layers:
                drawn = sorted(box for shape_layer, box in cell["shapes"] if shape_layer == layer)
                straps = sorted(box for shape_layer, box in layout["straps"].get(name, []) if shape_layer == layer)
                if not straps or len(drawn) != len(straps) or any(
                        abs(a - b) > 0.0005 for one, other in zip(drawn, straps) for a, b in zip(one, other)):
                    faults.append(f"pin {name}: {len(drawn)} shapes on {layer}, DEF straps {len(straps)}")
            continue
        signals += 1
        lef_places = {(layer, side(box, (0.0, 0.0) + size)) for layer, box in cell["shapes"]}
        def_places = {(layer, side(box, die)) for layer, box in pin["shapes"]}
        if lef_places != def_places:
            faults.append(f"pin {name}: {sorted(lef_places)}, DEF {sorted(def_places)}")
    absent = [layer for layer in obstruction_layers if layer not in abstract["obstructions"]]
    if absent:
        faults.append(f"no obstruction on {absent}")
    exposed = [layer for layer in supply_layers if layer in abstract["obstructions"]]
    if exposed:
        faults.append(f"obstructions on the supply layers {exposed}")
    return faults, signals, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tool-lef", help="write_abstract_lef's output, to be rewritten")
    parser.add_argument("--out", help="the rewritten LEF")
    parser.add_argument("--check", help="a LEF to check without rewriting")
    parser.add_argument("--obstructions", nargs="+", required=True)
    parser.add_argument("--supplies", nargs="+", required=True)
    args = parser.parse_args()

    layout = read_def(args.layout)
    if args.check:
        path = args.check
    else:
        with open(args.tool_lef) as handle:
            text = rewrite(handle.read(), layout, args.supplies)
        with open(args.out, "w") as handle:
            handle.write(text)
        path = args.out
    with open(path) as handle:
        abstract = read_lef(handle.read())
    faults, signals, supplies = check(abstract, layout, args.obstructions, args.supplies)
    print(f"abstract_lef: {path}: {len(abstract['pins'])} pins ({signals} signal, {supplies} supply), "
          f"DEF {len(layout['pins'])}; obstructions on {' '.join(sorted(abstract['obstructions']))}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("abstract_lef: pins, sides, layers, supplies and obstructions agree with the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
