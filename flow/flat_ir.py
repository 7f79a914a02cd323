#!/usr/bin/env python3

import argparse
import csv
import re
import sys

try:
    import tomllib
except ModuleNotFoundError:
    import tomli as tomllib

SUPPLIES = ("VDD", "VSS")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)((?:\s+[-\d]+)?)\s*\)")


def sections(path):
    """The DEF's lines before COMPONENTS, and each named section's lines."""
    head = []
    found = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if name is None and words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS",
                                                       "BLOCKAGES", "GROUPS", "REGIONS", "NONDEFAULTRULES"):
                name = words[0]
                found[name] = []
                continue
            if name is not None:
                if words[:2] == ["END", name]:
                    name = None
                else:
                    found[name].append(line)
                continue
            if words and words[0] in ("END",) and words[1:2] == ["DESIGN"]:
                continue
            if words and words[0] in ("ROW", "TRACKS", "GCELLGRID"):
                continue
            head.append(line)
    if "COMPONENTS" not in found or "SPECIALNETS" not in found:
        sys.exit(f"flat_ir: {path} has no COMPONENTS or SPECIALNETS")
    return head, found


def statements(lines):
    result = []
    current = []
    for line in lines:
        if line.lstrip().startswith("- ") and current:
            result.append("".join(current))
            current = []
        current.append(line)
    if current:
        result.append("".join(current))
    return result


def shift(text, dx, dy):
    def move(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(move, text)


def supply_wiring(statement):
    """The routing of one special net, without its name and connection list."""
    body = statement.split("\n", 1)[1] if "\n" in statement else ""
    body = re.sub(r"^\s*\+ USE \w+\s*$", "", body, flags=re.M)
    return body.rstrip().rstrip(";").rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-master", default="mrc_slice")
    parser.add_argument("--top-power", required=True, help="instances.tsv of the top's sign-off run")
    parser.add_argument("--slice-power", required=True, help="instances.tsv of the slice's sign-off run")
    parser.add_argument("--sources", required=True, help="sign-off configuration part with power.sources")
    parser.add_argument("--slice-limits", required=True, help="the slice's limits, whose power.macro_mw is added")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-tcl", required=True)
    args = parser.parse_args()

    top_head, top = sections(args.top_def)
    slice_head, part = sections(args.slice_def)
    units = [line for line in top_head if line.startswith("UNITS")]
    if units != [line for line in slice_head if line.startswith("UNITS")]:
        sys.exit("flat_ir: the two DEFs use different units")
    scale = int(units[0].split()[3])

    # SLICE PLACEMENTS
    placements = []
    components = []
    for statement in statements(top["COMPONENTS"]):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match and match.group(2) == args.slice_master:
            if match.group(5) != "N":
                sys.exit(f"flat_ir: {match.group(1)} is placed {match.group(5)}; only N is handled")
            placements.append((match.group(1), int(match.group(3)), int(match.group(4))))
        else:
            components.append(statement)
    if not placements:
        sys.exit(f"flat_ir: no {args.slice_master} in {args.top_def}")

    # VIAS
    # The slice's via names get a prefix, so they cannot meet the top's.
    slice_vias = {}
    vias = list(top.get("VIAS", []))
    for statement in statements(part.get("VIAS", [])):
        name = statement.split()[1]
        slice_vias[name] = f"slice_{name}"
        vias.append(statement.replace(f"- {name} ", f"- slice_{name} ", 1))
    via_names = re.compile(r"\b(" + "|".join(map(re.escape, slice_vias)) + r")\b") if slice_vias else None

    # COMPONENTS AND WIRING OF EACH COPY
    slice_components = statements(part["COMPONENTS"])
    slice_wiring = {}
    for statement in statements(part["SPECIALNETS"]):
        slice_wiring[statement.split()[1]] = supply_wiring(statement)
    top_wiring = {}
    top_headers = {}
    for statement in statements(top["SPECIALNETS"]):
        top_wiring[statement.split()[1]] = supply_wiring(statement)
        top_headers[statement.split()[1]] = statement.split("\n", 1)[0]
    for net in SUPPLIES:
        if net not in slice_wiring or net not in top_wiring:
            sys.exit(f"flat_ir: {net} is missing from a DEF's special nets")

    wiring = {net: [top_wiring[net]] for net in SUPPLIES}
    for name, dx, dy in placements:
        for statement in slice_components:
            renamed = re.sub(r"^(\s*- )(\S+)", lambda m: f"{m.group(1)}{name}/{m.group(2)}", statement, count=1)
            components.append(shift(renamed, dx, dy))
        for net in SUPPLIES:
            text = slice_wiring[net]
            if via_names:
                text = via_names.sub(lambda m: slice_vias[m.group(1)], text)
            text = shift(text, dx, dy)
            text = re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", text, count=1, flags=re.M)
            wiring[net].append(text)

    # POWER OF EACH INSTANCE
    powers = {}
    # The slice's SRAM power of its limits comes on top of its Liberty's, as
    # in the slice's own run.
    with open(args.slice_limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    def read_power(path, prefixes, extra):
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or "total_w" not in rows[0]:
            sys.exit(f"flat_ir: {path} has no total_w column")
        for row in rows:
            watts = float(row["total_w"]) + extra.get(row["cell"], 0.0) / 1000.0
            for prefix in prefixes:
                powers[prefix + row["instance"]] = watts
    read_power(args.top_power, [""], {})
    read_power(args.slice_power, [f"{name}/" for name, _, _ in placements], added)
    for name, _, _ in placements:
        powers.pop(name, None)

    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in SUPPLIES:
        if not sources.get(net):
            sys.exit(f"flat_ir: {args.sources} gives no sources for {net}")

    # FLAT DEF
    with open(args.out_def, "w") as out:
        out.writelines(top_head)
        out.write(f"VIAS {len(vias)} ;\n")
        out.writelines(line if line.endswith("\n") else line + "\n" for line in vias)
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        out.writelines(statement if statement.endswith("\n") else statement + "\n" for statement in components)
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
        for net in SUPPLIES:
            header = re.sub(r"\( PIN \S+ \)\s*", "", top_headers[net])
            out.write(header.rstrip() + "\n" + "\n".join(wiring[net]) + " ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")

    with open(args.out_tcl, "w") as out:
        out.write("# Written by flow/flat_ir.py\n")
        out.write("set flat_power {\n")
        for name in sorted(powers):
            if powers[name] > 0:
                out.write(f"  {{{name}}} {powers[name]:.6e}\n")
        out.write("}\n")
        for net in SUPPLIES:
            points = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[net])
            out.write(f"set flat_sources({net}) {{{points}}}\n")
        out.write(f"set flat_copies {{{' '.join(name for name, _, _ in placements)}}}\n")

    total = sum(powers.values())
    print(f"flat_ir: {len(components)} instances, {len(placements)} slice copies, "
          f"{total * 1000:.1f} mW, {args.out_def}")


if __name__ == "__main__":
    main()
