import argparse
import fnmatch
import gzip
import os
import re
import statistics
import sys

# LEVELS
# Each level routes signals up to its top layer. The top also owns the supply mesh on M8 and M9,
# and a slice brings its supply pins up to M5 for the top to join.
LEVELS = {
    "mrc_slice": {"signal_top": "M5", "clock_layers": ["M4", "M5"], "supply_layers": ["M5"]},
    "petrel_mrc": {"signal_top": "M7", "clock_layers": ["M6", "M7"], "supply_layers": ["M8", "M9"]},
}
SYNTHESIS_VTS = ["L", "R"]
LAYOUT_VTS = ["L", "R", "SL"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
PORT_DRIVER = "BUFx2"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    sys.exit(f"asap7_tech: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing kit file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# LIBERTY
def parse_liberty(path):
    cells = {}
    stack = []
    cell = pin = group = None
    for line in read_text(path).splitlines():
        text = line.strip()
        head = re.match(r"(\w+)\s*\((.*)\)\s*\{", text)
        if head:
            kind, name = head.group(1), head.group(2).split(",")[0].strip().strip('"')
            stack.append(kind)
            if stack == ["library", "cell"]:
                cell = {"name": name, "pins": {}, "seq": None, "attrs": {}}
                cells[name] = cell
            elif len(stack) == 3 and cell and kind == "pin":
                pin = {"name": name}
                cell["pins"][name] = pin
            elif len(stack) == 3 and cell and kind in ("ff", "latch", "statetable"):
                group = {"kind": kind}
                cell["seq"] = group
        elif "{" in text:
            stack.extend(["other"] * text.count("{"))
        else:
            attr = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attr and cell:
                key, value = attr.group(1), attr.group(2).strip()
                if len(stack) == 2:
                    cell["attrs"][key] = value
                elif len(stack) == 3 and stack[-1] == "pin":
                    pin[key] = value
                elif len(stack) == 3 and group is not None and stack[-1] == group["kind"]:
                    group[key] = value
        for _ in range(text.count("}")):
            closed = stack.pop() if stack else None
            if closed == "cell":
                cell = None
            elif closed == "pin":
                pin = None
            elif closed in ("ff", "latch", "statetable"):
                group = None
    return cells


def classify(cell):
    pins = cell["pins"]
    outputs = [p for p in pins.values() if p.get("direction") == "output"]
    inputs = [p for p in pins.values() if p.get("direction") == "input"]
    seq = cell["seq"]
    if "clock_gating_integrated_cell" in cell["attrs"]:
        return "clock_gate"
    if seq and seq["kind"] == "ff":
        return "scan_flop" if {"SE", "SI"} <= set(pins) else "flop"
    if seq:
        return "latch"
    if len(outputs) == 1 and not inputs:
        function = outputs[0].get("function", "")
        return {"1": "tie_high", "0": "tie_low"}.get(function, "other")
    if len(outputs) == 1 and len(inputs) == 1:
        function = outputs[0].get("function", "").replace(" ", "")
        if function == inputs[0]["name"]:
            return "buffer"
        if function in ("!" + inputs[0]["name"], f"(!{inputs[0]['name']})"):
            return "inverter"
    return "logic"


def family_and_drive(name):
    base = name.split("_ASAP7")[0]
    match = re.match(r"(.*?)(x\d+(?:p\d+)?[A-Za-z]*)$", base)
    return (match.group(1), match.group(2)) if match else (base, "")


# KIT FILES
def liberty_path(lib_dir, group, vt, corner):
    stamp = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}[group]
    name = f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{stamp}.lib"
    return os.path.join(lib_dir, name if group == "SEQ" else name + ".gz")


def kit_dont_use(config_path):
    patterns = []
    for line in read_text(config_path).splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
        if match:
            patterns += match.group(1).split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config_path}")
    return patterns


def lef_macros(path):
    macros = {}
    name = None
    for line in read_text(path).splitlines():
        match = re.match(r"MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
            macros[name] = ""
        match = re.match(r"\s*CLASS\s+(.*?)\s*;", line)
        if match and name:
            macros[name] = match.group(1)
    return macros


def lef_layers(path):
    layers = []
    current = None
    for line in read_text(path).splitlines():
        match = re.match(r"LAYER\s+(\S+)", line)
        if match:
            current = {"name": match.group(1)}
            layers.append(current)
            continue
        if current is None:
            continue
        match = re.match(r"\s*(TYPE|DIRECTION|PITCH|WIDTH)\s+([\d.A-Z]+)", line)
        if match and match.group(1) not in current:
            current[match.group(1)] = match.group(2)
        if re.match(rf"END\s+{re.escape(current['name'])}\b", line):
            current = None
    # The kit's bump layer (Pad) is a routing layer too, but no signal or mesh of ours uses it.
    return [layer for layer in layers if layer.get("TYPE") == "ROUTING" and re.fullmatch(r"M\d+", layer["name"])]


def cdl_subcircuits(path):
    return set(re.findall(r"^\.SUBCKT\s+(\S+)", read_text(path), re.MULTILINE | re.IGNORECASE))


def tcl_layer_rc(path):
    values = {}
    wires = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)", line)
        if match:
            options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
            values[match.group(2)] = {key: float(value) for key, value in options.items()}
        match = re.match(r"\s*set_wire_rc\s+-(signal|clock)(.*)", line)
        if match:
            options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(2)))
            wires[match.group(1)] = {key: float(value) for key, value in options.items()}
    return values, wires


def rcx_tables(path):
    lines = read_text(path).splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?$", lines[index].strip())
        if match:
            key = (int(match.group(1)), match.group(2), int(match.group(3)), match.group(4))
            rows = []
            index += 2
            while index < len(lines) and re.match(r"^[\d.eE+\- ]+$", lines[index].strip() or "x"):
                rows.append([float(field) for field in lines[index].split()])
                index += 1
            tables[key] = rows
            continue
        index += 1
    return tables


def rcx_layer(tables, level, spacing):
    """Resistance (kohm/um) and capacitance (fF/um) of a minimum-width wire over the layer below,
    with a neighbour at the given spacing on each side."""
    resistance = tables.get((level, "RESOVER", 0, None))
    coupling = tables.get((level, "OVER", level - 1, None))
    if not resistance or not coupling:
        fail(f"rcx rules have no tables for metal {level}")
    row = min(coupling, key=lambda entry: abs(entry[0] - spacing))
    return resistance[0][3], (2 * row[1] + row[2]) * 1e3


# WRITERS
def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME") or fail("FLOW_HOME is not set")
    pdk_root = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    os.makedirs(args.out, exist_ok=True)

    # LAYERS
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    routing = lef_layers(tech_lef)
    names = [layer["name"] for layer in routing]
    config = read_text(os.path.join(platform, "config.mk"))
    signal_bottom = re.search(r"MIN_ROUTING_LAYER\s*\?=\s*(\S+)", config).group(1)
    clock_bottom = re.search(r"MIN_CLK_ROUTING_LAYER\s*\?=\s*(\S+)", config).group(1)
    for first, second in zip(routing, routing[1:]):
        if first.get("DIRECTION") == second.get("DIRECTION"):
            fail(f"{first['name']} and {second['name']} run the same way")
    for level, plan in LEVELS.items():
        wanted = [signal_bottom, clock_bottom, plan["signal_top"], *plan["clock_layers"], *plan["supply_layers"]]
        for layer in wanted:
            if layer not in names:
                fail(f"{layer} is no routing layer of {tech_lef}")
        top = names.index(plan["signal_top"])
        signal = names[names.index(signal_bottom):top + 1]
        if level == "petrel_mrc" and min(names.index(layer) for layer in plan["supply_layers"]) <= top:
            fail("the top's supply layers must lie above its signal layers")
        plan["signal"] = signal
        plan["clock"] = names[names.index(clock_bottom):top + 1]
        lines = [
            "namespace eval tech {",
            f"  variable signal_layers {tcl_list(signal)}",
            f"  variable clock_layers {tcl_list(plan['clock'])}",
            f"  variable supply_layers {tcl_list(plan['supply_layers'])}",
            f"  variable min_routing_layer {signal[0]}",
            f"  variable max_routing_layer {signal[-1]}",
            f"  variable min_clock_layer {plan['clock'][0]}",
            "}",
            "",
            f"set_routing_layers -signal {signal[0]}-{signal[-1]} -clock {plan['clock'][0]}-{plan['clock'][-1]}",
            "",
        ]
        write(os.path.join(args.out, f"layers_{level}.tcl"), "\n".join(lines))

    # RC
    set_rc = os.path.join(platform, "setRC.tcl")
    kit_rc, kit_wires = tcl_layer_rc(set_rc)
    tables = rcx_tables(os.path.join(platform, "rcx_patterns.rules"))
    ratios = []
    rc = {}
    for layer in routing:
        level = names.index(layer["name"]) + 1
        spacing = float(layer["PITCH"]) - float(layer["WIDTH"])
        rule_r, rule_c = rcx_layer(tables, level, spacing)
        layer["rule"] = (rule_r, rule_c)
        if layer["name"] in kit_rc and level > 1:
            ratios.append(kit_rc[layer["name"]]["capacitance"] / rule_c)
    scale = statistics.median(ratios)
    for layer in routing:
        kit = kit_rc.get(layer["name"])
        if kit and "resistance" in kit and "capacitance" in kit:
            rc[layer["name"]] = (kit["resistance"], kit["capacitance"], "kit")
        else:
            rule_r, rule_c = layer["rule"]
            rc[layer["name"]] = (rule_r, rule_c * scale, "rules")
    vias = {name: value["resistance"] for name, value in kit_rc.items() if name.startswith("V")}
    rules = os.path.join(platform, "rcx_patterns.rules")
    for level, plan in LEVELS.items():
        lines = []
        for name in names:
            resistance, capacitance, source = rc[name]
            lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        for name in sorted(vias):
            lines.append(f"set_layer_rc -via {name} -resistance {vias[name]:.5E}")
        lines.append(f"set_wire_rc -signal -layers {tcl_list(plan['signal'])}")
        lines.append(f"set_wire_rc -clock -layers {tcl_list(plan['clock_layers'])}")
        lines += [
            "",
            "# The rules must come last, because set_layer_rc and set_wire_rc end estimates by rules. With them",
            "# an estimate prices each wire by its likely neighbours, which a fixed capacitance per length cannot.",
            f"set_extraction_rules_file {rules}",
        ]
        header = [
            "# M1 to M7 and the vias are the kit's correlated values. M8 and M9 are missing there, so they take",
            f"# the extraction rules' resistance and min-pitch capacitance scaled by {scale:.3f}, the median of the",
            "# kit's values over the rules' on M2 to M7.",
        ]
        write(os.path.join(args.out, f"rc_{level}.tcl"), "\n".join(header + lines) + "\n")

    # CELLS
    libraries = {}
    for vt in LAYOUT_VTS:
        for corner in CORNERS.values():
            for group in LIBERTY_GROUPS:
                path = liberty_path(lib_dir, group, vt, corner)
                for name, cell in parse_liberty(path).items():
                    libraries.setdefault(name, {})[corner] = cell
    lef = {}
    cdl = set()
    for vt in LAYOUT_VTS:
        lef.update(lef_macros(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")))
        cdl |= cdl_subcircuits(os.path.join(pdk_root, "asap7", "netlist", f"asap7sc7p5t_28_{vt}.cdl"))

    cells = {}
    for name, views in libraries.items():
        cell = views.get("SS")
        if cell is None:
            continue
        cell["vt"] = name.rsplit("_", 1)[1]
        cell["kind"] = classify(cell)
        cell["family"], cell["drive"] = family_and_drive(name)
        cell["max_cap"] = max((float(p.get("max_capacitance", 0)) for p in cell["pins"].values()), default=0.0)
        cell["complete"] = all(corner in views for corner in CORNERS.values()) and name in lef and name in cdl
        cells[name] = cell

    kit_patterns = kit_dont_use(os.path.join(platform, "config.mk"))
    kit_barred = {name for name in cells if any(fnmatch.fnmatchcase(name, p) for p in kit_patterns)}
    incomplete = {name for name, cell in cells.items() if not cell["complete"] or cell["attrs"].get("dont_use") == "true"}

    # A flop has a scan twin when a scan flop of the same edge and drive has the same outputs.
    twins = {}
    for name, cell in cells.items():
        if cell["kind"] != "flop" or any(k in cell["seq"] for k in ("clear", "preset")):
            continue
        for other_name, other in cells.items():
            if other["kind"] != "scan_flop" or other["vt"] != cell["vt"] or other["drive"] != cell["drive"]:
                continue
            if other["seq"].get("clocked_on") != cell["seq"].get("clocked_on"):
                continue
            outputs = {p for p, v in cell["pins"].items() if v.get("direction") == "output"}
            twin_outputs = {p for p, v in other["pins"].items() if v.get("direction") == "output"}
            if outputs == twin_outputs and "clear" not in other["seq"] and "preset" not in other["seq"]:
                twins[name] = other_name
    no_twin = {name for name, cell in cells.items() if cell["kind"] == "flop" and name not in twins}

    driver = {cell["vt"]: cell for cell in cells.values() if cell["family"] + cell["drive"] == PORT_DRIVER}
    delay_cells = set()
    clock_buffers = set()
    clock_inverters = set()
    for name, cell in cells.items():
        reference = driver[cell["vt"]]["max_cap"]
        if cell["kind"] == "buffer":
            # A delay cell drives at most a quarter of what the port driver drives, so it is slow by design.
            if cell["max_cap"] <= reference / 4:
                delay_cells.add(name)
            elif cell["max_cap"] >= 2 * reference and name not in kit_barred:
                clock_buffers.add(name)
        if cell["kind"] == "inverter" and name.startswith("CK") and name not in kit_barred:
            clock_inverters.add(name)
    latches = {name for name, cell in cells.items() if cell["kind"] == "latch"}
    scan_flops = {name for name, cell in cells.items() if cell["kind"] == "scan_flop"}
    gates = {name for name, cell in cells.items() if cell["kind"] == "clock_gate"}
    slvt = {name for name, cell in cells.items() if cell["vt"] not in SYNTHESIS_VTS}
    ties = {kind: sorted(n for n, c in cells.items() if c["kind"] == kind and c["vt"] == "R") for kind in ("tie_high", "tie_low")}
    for kind, found in ties.items():
        if len(found) != 1:
            fail(f"expected one RVT {kind} cell, found {found}")
    taps = sorted(n for n, c in lef.items() if c == "CORE WELLTAP" and n.endswith("_R") and "FILLER" not in n)
    fills = sorted(n for n, c in lef.items() if c == "CORE SPACER" and n.split("_")[-1] in LAYOUT_VTS)
    tapcell = read_text(os.path.join(platform, "openRoad", "tapcell.tcl"))
    tap_distance = re.search(r"-distance\s+(\d+)", tapcell).group(1)

    # Synthesis maps to LVT and RVT flops that have a scan twin, and leaves scan flops, latches and
    # clock gates to the scan step and the RTL's own wrappers.
    dont_use_synthesis = kit_barred | incomplete | no_twin | latches | scan_flops | gates | slvt | delay_cells
    # Layout may size scan flops, clock gates and SLVT, and repairs hold with the delay cells.
    dont_use_layout = (kit_barred | incomplete | no_twin) - scan_flops - gates - delay_cells

    lists = {
        "dont_use_synthesis": dont_use_synthesis,
        "dont_use_layout": dont_use_layout,
        "clock_buffers": {n for n in clock_buffers if cells[n]["vt"] in SYNTHESIS_VTS},
        "clock_inverters": {n for n in clock_inverters if cells[n]["vt"] in SYNTHESIS_VTS},
        "hold_cells": {n for n in delay_cells if cells[n]["vt"] in SYNTHESIS_VTS},
    }
    for name, items in lists.items():
        write(os.path.join(args.out, f"{name}.txt"), "".join(f"{item}\n" for item in sorted(items)))
    write(os.path.join(args.out, "scan_twins.txt"), "".join(f"{flop} {twins[flop]}\n" for flop in sorted(twins)))

    liberty = {}
    for role, corner in CORNERS.items():
        liberty[role] = [liberty_path(lib_dir, g, vt, corner) for vt in LAYOUT_VTS for g in LIBERTY_GROUPS]
    liberty["synthesis"] = [liberty_path(lib_dir, g, vt, "SS") for vt in SYNTHESIS_VTS for g in LIBERTY_GROUPS]
    for role, files in liberty.items():
        write(os.path.join(args.out, f"liberty_{role}.txt"), "".join(f"{path}\n" for path in files))
    lefs = [tech_lef] + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in LAYOUT_VTS]
    write(os.path.join(args.out, "lef.txt"), "".join(f"{path}\n" for path in lefs))

    lines = ["namespace eval tech {"]
    for name, items in lists.items():
        lines.append(f"  variable {name} {tcl_list(sorted(items))}")
    lines += [
        f"  variable scan_twins {tcl_list(f'{flop} {twins[flop]}' for flop in sorted(twins))}",
        f"  variable tap_cell {taps[0]}",
        f"  variable tap_distance {tap_distance}",
        f"  variable tie_high {{{ties['tie_high'][0]} H}}",
        f"  variable tie_low {{{ties['tie_low'][0]} L}}",
        f"  variable fill_cells {tcl_list(fills)}",
        f"  variable port_driver {driver['R']['name']}",
        "}",
        "",
    ]
    write(os.path.join(args.out, "cells.tcl"), "\n".join(lines))

    for level, plan in LEVELS.items():
        lines = [
            f"MIN_ROUTING_LAYER = {plan['signal'][0]}",
            f"MAX_ROUTING_LAYER = {plan['signal'][-1]}",
            f"MIN_CLK_ROUTING_LAYER = {plan['clock'][0]}",
            f"DONT_USE_CELLS = {' '.join(sorted(dont_use_layout))}",
            f"TAP_CELL_NAME = {taps[0]}",
            f"TIEHI_CELL_AND_PORT = {ties['tie_high'][0]} H",
            f"TIELO_CELL_AND_PORT = {ties['tie_low'][0]} L",
            "",
        ]
        write(os.path.join(args.out, f"{level}.mk"), "\n".join(lines))

    summary = [
        f"routing layers: {' '.join(names)}",
        f"cells read: {len(cells)}, kit barred: {len(kit_barred)}, incomplete views: {len(incomplete)}",
        f"flops with a scan twin: {len(twins)}, without: {' '.join(sorted(no_twin))}",
        f"synthesis bars {len(dont_use_synthesis)}, layout bars {len(dont_use_layout)}",
        f"clock buffers {len(lists['clock_buffers'])}, clock inverters {len(lists['clock_inverters'])}, hold cells {len(lists['hold_cells'])}",
        f"M8 and M9 from the rules, capacitance scaled by {scale:.3f}",
        "estimates follow the kit's extraction rules",
    ]
    write(os.path.join(args.out, "summary.txt"), "\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
