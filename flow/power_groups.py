#!/usr/bin/env python3

import argparse
import csv
import glob
import json
import os
import re
import sys

TOLERANCE = 1e-3
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REPAIR = r"^(rebuffer|hold|hold_end|max_cap|load_slew|input|output|max_length|wire)\d+$"
SCAN = [r"^scan_enable_\d+_\d+$", r"^scan_out_\d+_driver$"]
SPARES = [r"^spare_\d+_", r"^decap_\d+$"]
FILL = [r"^FILLER_", r"^PHY_EDGE_ROW_", r"^TAP_TAPCELL_ROW_"]
BANK = "banks"
MACROS = {"slice": BANK, "top": "slices"}
CELLS = {BANK: r"^fakeram_", "slices": r"^mrc_slice$", "clock tree": r"^(BUF|INV|CKINV|ICG)"}

# GROUPS BY LEVEL
# Synthesis flattens the logic and names it _N_, so only registers keep their
# submodule prefix. The logic and the repair buffers are rows of their own.
GROUPS = {
    "slice": [
        (BANK, [r"^u_bank_\d+\.u_ram$"]),
        ("clock tree", [r"^clkbuf_", r"^bank_clock_\d+$", r"^u_\w+_gate\.u_icg$", r"^u_bank_\d+\.u_gate\."]),
        ("control", [r"^u_control\."]),
        ("fetch", [r"^u_fetch\."]),
        ("window", [r"^u_window\."]),
        ("cancel, canceller, csa", [r"^u_cancel\."]),
        ("gradient", [r"^u_gradient\."]),
        ("taps, tap read", [r"^u_taps\.", r"^u_tap_read\."]),
        ("weighting", [r"^u_weighting\."]),
        ("input and bus registers", [r"^(bc_\w+|rt_\w+|slice_id|rst_n)_q(\[\d+\])?\$"]),
        ("clock gate enables", [r"^(bank_access|window_loaded|issue_history|stage_c_loaded|tap_loaded)(\[\d+\])?\$"]),
        ("logic without a hierarchical name", [r"^_\d+_(_\d+)?$"]),
        ("repair buffers", [REPAIR]),
        ("scan enable and outputs", SCAN),
        ("spares and decap", SPARES),
        ("fill and tap cells", FILL),
    ],
    "top": [
        ("slices", [r"^u_slice_\d+$"]),
        ("clock tree", [r"^clkbuf_", r"^clock_\w+_buffer$", r"^clock_pad_\w+$", r"^u_\w+_gate\.u_icg$"]),
        ("hop stages: scan and reset", [r"^u_hop_\d+\.(scan_east_stage|scan_west_stage|reset_n_out)"]),
        ("bus registers: hops (bc, res, rt)", [r"^u_hop_\d+\.(bc_out|rt_out|res_out_\w+)"]),
        ("bus registers: west bus", [r"^u_west_bus\."]),
        ("capture path", [r"^u_capture\.", r"^u_capture_fifo\.", r"^u_capture_writer\.", r"^u_input_buffer\."]),
        ("parser and queue", [r"^u_parser\.", r"^u_response_queue\."]),
        ("east end", [r"^u_east\."]),
        ("spares and decap", SPARES),
        ("fill and tap cells", FILL),
        ("other: pass control, loader", [r"^u_pass_control\.", r"^u_decision_loader\."]),
        ("other: resets, revision, ties", [r"^u_\w+_reset_sync\.", r"^u_revision\.", r"^u_slice_\d+_\d+$"]),
        ("other: logic without a name", [r"^_\d+_(_\d+)?$"]),
        ("other: repair buffers", [REPAIR]),
        ("other: scan enable and outputs", SCAN),
    ],
}


def fail(message):
    raise SystemExit(f"power_groups: {message}")


def near(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-12)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def read_figures(run):
    path = need(os.path.join(run, "report.json"))
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no figures ({error})")
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "macro_power_mw", "workload_ns", "period_ns")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        for number, row in enumerate(reader, 2):
            name = row["instance"]
            try:
                watts = [float(row[column]) for column in COLUMNS[2:]]
            except (TypeError, ValueError):
                fail(f"{path} line {number}: unreadable power for {name}")
            if name in rows:
                fail(f"{path} line {number}: {name} is listed twice")
            if not near(sum(watts[:3]), watts[3]) and abs(sum(watts[:3]) - watts[3]) > 1e-12:
                fail(f"{path} line {number}: {name} has a total unequal to its parts")
            rows[name] = (row["cell"], *watts)
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def assign(rows, level):
    compiled = [(group, [re.compile(pattern) for pattern in patterns]) for group, patterns in GROUPS[level]]
    members = {group: [] for group, _ in compiled}
    unmatched, doubled = [], []
    for name in rows:
        found = [group for group, patterns in compiled if any(pattern.search(name) for pattern in patterns)]
        if not found:
            unmatched.append(name)
        elif len(found) > 1:
            doubled.append(f"{name} ({', '.join(found)})")
        else:
            members[found[0]].append(name)
    if unmatched:
        shown = ", ".join(f"{name} ({rows[name][0]})" for name in unmatched[:20])
        fail(f"{len(unmatched)} instances match no group: {shown}" + (" ..." if len(unmatched) > 20 else ""))
    if doubled:
        fail(f"{len(doubled)} instances match more than one group: {', '.join(doubled[:20])}")
    strays = [f"{name} ({rows[name][0]}) in {group}" for group, cells in CELLS.items() for name in members.get(group, [])
              if not re.match(cells, rows[name][0])]
    if strays:
        fail(f"{len(strays)} instances are of a cell foreign to their group: {', '.join(strays[:20])}")
    return members


def liberty_groups(text, kind):
    # (name, body) of every group of this kind, braces matched
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]*)\"?\s*\)\s*\{{", text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        yield match[1], text[match.end():end - 1]


def clock_energy(run, cell):
    """(clock pin, joules on a rising edge, joules on a falling edge) from the macro's Liberty view."""
    for path in sorted(glob.glob(os.path.join(run, "power", "*.lib"))):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = next((body for name, body in liberty_groups(text, "cell") if name == cell), None)
        if body is None:
            continue
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.eE+-]+)\s*(m?V)\"?", text)
        if not capacitance or not voltage:
            fail(f"{path} states no capacitive_load_unit or voltage_unit")
        farads = float(capacitance[1]) * {"ff": 1e-15, "pf": 1e-12}.get(capacitance[2].lower(), 0)
        volts = float(voltage[1]) * (1e-3 if voltage[2] == "mV" else 1)
        if not farads:
            fail(f"{path}: unknown capacitance unit {capacitance[2]}")
        clocks = [(name, pin) for name, pin in liberty_groups(body, "pin") if re.search(r"\bclock\s*:\s*true\b", pin)]
        if len(clocks) != 1:
            fail(f"{path}: {cell} has {len(clocks)} clock pins, not one")
        name, pin = clocks[0]
        energy = {}
        for _, power in liberty_groups(pin, "internal_power"):
            if re.search(r"\bwhen\s*:", power):
                fail(f"{path}: the clock pin {name} of {cell} has a state-dependent internal power")
            for edge in ("rise_power", "fall_power"):
                for _, table in liberty_groups(power, edge):
                    values = [float(value) for row in re.findall(r"values\s*\(([^)]*)\)", table)
                              for value in re.findall(r"[-+\d.eE]+", row)]
                    # The energy is split without the clock's slew, so the table must be flat.
                    if not values or max(values) != min(values):
                        fail(f"{path}: {edge} of {cell}/{name} varies with slew or is empty ({values})")
                    energy[edge] = energy.get(edge, 0) + values[0] * farads * volts ** 2
        if set(energy) != {"rise_power", "fall_power"}:
            fail(f"{path}: the clock pin {name} of {cell} lacks a rise_power or fall_power")
        return name, energy["rise_power"], energy["fall_power"]
    fail(f"no Liberty view of {cell} in {os.path.join(run, 'power')}")


def read_activity(run, pins):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    found = {}
    line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for text in open(path):
        match = line.match(text)
        if match:
            pin = re.sub(r"\\(.)", r"\1", match[1])
            if pin in pins:
                found[pin] = (float(match[2]), float(match[3]))
    missing = sorted(set(pins) - set(found))
    if missing:
        fail(f"{path} gives no activity for {', '.join(missing)}")
    return found


def split_banks(run, rows, banks, figures):
    """Per bank: the clock pin's power, as Liberty energy at each edge times the edges, and the pin's activity."""
    cells = {rows[name][0] for name in banks}
    if len(cells) != 1:
        fail(f"the banks are of {len(cells)} cells ({', '.join(sorted(cells))})")
    pin, rise, fall = clock_energy(run, cells.pop())
    seconds = figures["workload_ns"] * 1e-9
    cycles = figures["workload_ns"] / figures["period_ns"]
    activity = read_activity(run, [f"{bank}.{name}" for bank in banks for name in (pin, "ce_in")])
    split = {}
    for bank in banks:
        clock_rate, clock_duty = activity[f"{bank}.{pin}"]
        enable_rate, enable_duty = activity[f"{bank}.ce_in"]
        toggles = clock_rate * seconds
        watts = toggles / 2 * (rise + fall) / seconds
        if watts > rows[bank][1] * (1 + TOLERANCE):
            fail(f"{bank}: {watts * 1e3:.4f} mW at the clock pin exceeds the run's {rows[bank][1] * 1e3:.4f} mW internal power")
        ones = enable_duty * cycles
        split[bank] = {"toggles": toggles, "duty": clock_duty, "enable toggles": enable_rate * seconds,
                       "enable ones": ones, "enable duty": enable_duty, "clock_w": watts,
                       "gated_w": ones * (rise + fall) / seconds}
    return pin, rise, fall, split


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group of instances, in mW.")
    parser.add_argument("run", help="sign-off run folder (holds report.json, power/ and activity/)")
    parser.add_argument("level", choices=sorted(GROUPS))
    args = parser.parse_args()

    figures = read_figures(args.run)
    rows = read_instances(args.run)
    members = assign(rows, args.level)

    # FILE AGAINST THE REPORT
    columns = [sum(row[index] for row in rows.values()) for index in range(1, 5)]
    for value, figure in zip(columns[:3], ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if not near(value * 1e3, figures[figure]):
            fail(f"instances.tsv sums to {value * 1e3:.4f} mW of {figure[:-9]} power, report.json has {figures[figure]:.4f}")
    if not near(sum(columns[:3]), columns[3]):
        fail(f"instances.tsv: total_w sums to {columns[3] * 1e3:.4f} mW, its parts to {sum(columns[:3]) * 1e3:.4f}")
    file_mw = columns[3] * 1e3

    # Sign-off adds a fixed figure to each macro (power.macro_mw, or a block's own run) that instances.tsv lacks.
    macros = members[MACROS[args.level]]
    added_mw = figures["power_mw"] - file_mw
    macro_file_mw = sum(rows[name][4] for name in macros) * 1e3
    if added_mw < -TOLERANCE * figures["power_mw"] or (added_mw > TOLERANCE * figures["power_mw"] and not macros):
        fail(f"report.json power_mw {figures['power_mw']:.4f} less instances.tsv's {file_mw:.4f} mW leaves {added_mw:.4f} mW for {len(macros)} macros")
    if not near(macro_file_mw + added_mw, figures["macro_power_mw"]):
        fail(f"macros: {macro_file_mw:.4f} mW in instances.tsv and {added_mw:.4f} mW added, report.json macro_power_mw {figures['macro_power_mw']:.4f}")

    # TABLE
    table = []
    for group, names in members.items():
        internal, switching, leakage = (sum(rows[name][index] for name in names) * 1e3 for index in (1, 2, 3))
        table.append([group, len(names), internal, switching, leakage, 0.0])
    macro_row = next(row for row in table if row[0] == MACROS[args.level])
    macro_row[5] = added_mw

    split = None
    if args.level == "slice":
        pin, rise, fall, split = split_banks(args.run, rows, macros, figures)
        clock_mw = sum(bank["clock_w"] for bank in split.values()) * 1e3
        at = table.index(macro_row)
        table[at:at + 1] = [
            ["banks: clock pins", len(macros), clock_mw, 0.0, 0.0, 0.0],
            ["banks: other pins, leakage", 0, macro_row[2] - clock_mw, macro_row[3], macro_row[4], 0.0],
            ["banks: fixed estimate", 0, 0.0, 0.0, 0.0, added_mw],
        ]

    total = [sum(row[index] for row in table) for index in range(2, 6)]
    if not near(sum(total[:3]), file_mw):
        fail(f"the groups sum to {sum(total[:3]):.4f} mW, instances.tsv to {file_mw:.4f} mW")

    print(f"{args.run} ({args.level}), mW")
    print(f"{'group':36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'added':>9} {'total':>9} {'share':>6}")
    for group, cells, *power in table + [["total", len(rows), *total]]:
        share = 100 * sum(power) / figures["power_mw"]
        print(f"{group:36} {cells:7d} " + " ".join(f"{value:9.4f}" for value in power) + f" {sum(power):9.4f} {share:5.1f}%")
    print(f"report.json: power_mw {figures['power_mw']:.4f}, internal {figures['internal_power_mw']:.4f}, "
          f"switching {figures['switching_power_mw']:.4f}, leakage {figures['leakage_power_mw']:.4f}, "
          f"macro {figures['macro_power_mw']:.4f}, clock {figures['clock_power_mw']:.4f}")
    print(f"added: {added_mw:.4f} mW over {len(macros)} macros ({added_mw / max(len(macros), 1):.4f} each), "
          f"by sign-off and absent from instances.tsv")

    if split:
        seconds = figures["workload_ns"] * 1e-9
        cycles = figures["workload_ns"] / figures["period_ns"]
        print()
        print(f"workload {figures['workload_ns']:.3f} ns, {cycles:.1f} cycles of {figures['period_ns']:g} ns "
              f"({1 / figures['period_ns']:g} GHz)")
        print(f"bank clock pin {pin}: {rise * 1e12:.4g} pJ a rising edge, {fall * 1e12:.4g} pJ a falling edge, "
              f"charged at every edge that activity.tcl gives the pin")
        print(f"{'bank':16} {'clk toggles':>12} {'clk duty':>8} {'ce_in toggles':>13} {'ce_in high':>10} "
              f"{'ce_in duty':>10} {'clock mW':>9} {'gated mW':>9}")
        for bank, counts in split.items():
            print(f"{bank:16} {counts['toggles']:12.0f} {counts['duty']:8.4f} {counts['enable toggles']:13.0f} "
                  f"{counts['enable ones']:10.0f} {100 * counts['enable duty']:9.3f}% "
                  f"{counts['clock_w'] * 1e3:9.4f} {counts['gated_w'] * 1e3:9.4f}")
        gated_mw = sum(bank["gated_w"] for bank in split.values()) * 1e3
        # Gating costs the ICGs that replace the bank clock buffers, left out here.
        print(f"gated: the banks clocked only in the cycles with ce_in high would draw {gated_mw:.4f} mW at their clock pins "
              f"instead of {clock_mw:.4f}, so the slice {figures['power_mw'] - clock_mw + gated_mw:.4f} mW (estimate, "
              f"fixed estimate kept, gate cells not counted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
