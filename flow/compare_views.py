#!/usr/bin/env python3

import argparse
import re
import sys

TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
SLEWS = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}


# LIBERTY
# Groups as (name, arguments, attributes, subgroups); complex attributes such as
# values(...) stand among the attributes with their list of strings.
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes, subgroups = {}, []
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[key] = tokens[position + 1].strip('"')
                position += 3 if tokens[position + 2] == ";" else 2
                continue
            if tokens[position] != "(":
                raise SystemExit(f"compare_views: cannot read the Liberty near {key} {tokens[position]}")
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                subgroups.append(group(key, values))
                position += 1
            else:
                attributes[key] = values
                if tokens[position] == ";":
                    position += 1
        return (name, arguments, attributes, subgroups)

    tokens.append("}")
    return group("file", [])[3][0]


# The value at no slew and at the port's own capacitance. The router's
# tables start there; OpenSTA's load axis is the driver's, so the value is
# interpolated on it, or extrapolated from its first two points, as a timer
# reads the table.
def table_value(table, templates, capacitance):
    attributes = dict(templates.get(table[1][0], {}) if table[1] else {})
    attributes.update(table[2])
    rows = [[float(value) for value in row.split(",")] for row in attributes["values"]]
    axes = []
    for axis in ("1", "2"):
        variable, index = attributes.get(f"variable_{axis}"), attributes.get(f"index_{axis}")
        if variable is None:
            continue
        points = [float(point) for point in ",".join(index).split(",")]
        if variable in SLEWS:
            if abs(points[0]) > 0.001:
                raise SystemExit(f"compare_views: a table on {variable} starts at {points[0]}, not at 0")
            axes.append((points, 0.0))
        elif variable == "total_output_net_capacitance":
            if capacitance > points[-1]:
                raise SystemExit(f"compare_views: a table on {variable} ends at {points[-1]}, below {capacitance}")
            axes.append((points, capacitance))
        else:
            raise SystemExit(f"compare_views: a table on {variable}, which this check does not read")

    def along(points, target, values):
        if len(points) == 1:
            return values[0]
        low = max(0, min(len(points) - 2, sum(point <= target for point in points) - 1))
        share = (target - points[low]) / (points[low + 1] - points[low])
        return values[low] + share * (values[low + 1] - values[low])

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return along(*axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows])
    return along(*axes[0], [along(*axes[1], row) for row in rows])


# Each table at no slew at the pins and, for outputs, no load beyond the
# port's own. A delay arc without an early twin serves both sides, as a timer
# reads a model with one arc.
def liberty_arcs(path):
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    arcs, ports = {}, {}

    def pins(groups):
        for group in groups:
            if group[0] == "pin":
                yield group
            elif group[0] in ("cell", "bus"):
                yield from pins(group[3])

    for pin in pins(library[3]):
        name = pin[1][0]
        ports[name] = pin[2]["direction"]
        capacitance = float(pin[2].get("capacitance", 0))
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            side = "early" if "sdf_cond" in timing[2] else "late"
            if kind in ("setup_rising", "hold_rising"):
                key = ("input", name, kind.split("_")[0])
            elif kind == "rising_edge":
                key = ("output", name, side, "clock", related)
            elif kind == "combinational":
                key = ("output", name, side, "input", related)
            else:
                continue
            for table in timing[3]:
                if table[0] in TABLES:
                    arcs[key[:2] + (TABLES[table[0]],) + key[2:]] = (table_value(table, templates, capacitance), related)
    shared = 0
    for key, arc in list(arcs.items()):
        if key[0] == "output" and key[3] == "late" and key[:3] + ("early",) + key[4:] not in arcs:
            arcs[key[:3] + ("early",) + key[4:]] = arc
            shared += 1
    return arcs, ports, shared


# The block's own figures, from flow/views_ports.tcl
def block_figures(path):
    figures, exceptions = {}, set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "input" and words[4] == "exception":
                exceptions.add(words[1])
            elif words[0] == "input":
                figures[tuple(words[:4])] = (float(words[4]), words[5])
            elif words[0] == "output":
                figures[tuple(words[:4]) + (words[5], words[6])] = (float(words[4]), "")
            else:
                raise SystemExit(f"compare_views: unread line in {path}: {line.strip()}")
    return figures, exceptions


def compare_arcs(args):
    arcs, ports, shared = liberty_arcs(args.liberty)
    figures, exceptions = block_figures(args.block)
    failed, rows = [], {}
    checked = set()
    for key, (value, related) in sorted(arcs.items()):
        if key[0] == "input" and key[1] in exceptions:
            continue
        if key not in figures:
            failed.append(f"{' '.join(key)}: {value:.2f} ps in the view, no such path in the block")
            continue
        block, clock = figures[key]
        if clock and clock != related:
            failed.append(f"{' '.join(key)}: related to {related} in the view, captured by {clock} in the block")
        difference = value - block
        group = f"{key[0]} {key[3]}" + (f" {key[4]}" if key[0] == "output" else "")
        worst = rows.setdefault(group, [0, 0.0, ""])
        worst[0] += 1
        if abs(difference) >= abs(worst[1]):
            worst[1:] = [difference, f"{key[1]} {key[2]}"]
        if abs(difference) > args.bound:
            failed.append(f"{' '.join(key)}: view {value:.2f} ps, block {block:.2f} ps")
        checked.add(key[1])
    for key in sorted(set(figures) - set(arcs)):
        failed.append(f"{' '.join(key)}: {figures[key][0]:.2f} ps in the block, no arc in the view")
    print(f"compare_views: {args.liberty} against {args.block}, bound {args.bound} ps")
    print(f"{'arcs':<22} {'count':>5} {'worst view - block':>20}  at")
    for group, (count, difference, where) in sorted(rows.items()):
        print(f"{group:<22} {count:>5} {difference:>17.2f} ps  {where}")
    if shared:
        print(f"early delay arcs read from the late ones: {shared}")
    unchecked = sorted(set(ports) - checked)
    print(f"not compared: {' '.join(unchecked) or 'none'}"
          + (f" (their paths end at set_max_delay: {' '.join(sorted(exceptions))})" if exceptions else ""))
    for line in failed:
        print(f"FAIL {line}")
    print(f"compare_views: {'FAIL' if failed else 'ok'}, {len(checked)} of {len(ports)} ports compared")
    return 1 if failed else 0


# SLACK
# Reports of flow/views_timing.tcl. Without the reconvergence credit the two
# SDCs differ only by their reference registers' arrival, which the bound
# holds; with it, as sign-off reads, they are shown side by side.
def compare_slack(args):
    def read(path):
        figures = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 6 or words[4] not in ("credit", "plain") or tuple(words[:5]) in figures:
                    raise SystemExit(f"compare_views: unread or repeated line in {path}: {line.strip()}")
                figures[tuple(words[:5])] = float(words[5])
        return figures

    committed, written = read(args.committed), read(args.written)
    if not committed or set(committed) != set(written):
        print(f"FAIL the reports cover different modes, corners or groups: {args.committed}, {args.written}")
        return 1
    failed = 0
    print(f"{'mode':<6} {'corner':<8} {'check':<6} {'paths':<8} {'with credit':>24}   {'without':>24}")
    print(f"{'':<31} {'committed':>10} {'written':>10}   {'committed':>10} {'written':>10} {'difference':>11}")
    for key in sorted({key[:4] for key in committed}):
        credit, plain = key + ("credit",), key + ("plain",)
        difference = written[plain] - committed[plain]
        verdict = "FAIL" if abs(difference) > args.bound else ""
        failed += bool(verdict)
        print(f"{key[0]:<6} {key[1]:<8} {key[2]:<6} {key[3]:<8} {committed[credit]:>10.2f} {written[credit]:>10.2f}   "
              f"{committed[plain]:>10.2f} {written[plain]:>10.2f} {difference:>8.2f} ps {verdict}")
    print(f"compare_views: worst slacks {'FAIL' if failed else 'ok'}, bound {args.bound} ps without the credit")
    return 1 if failed else 0


# PARASITICS
# How far the corner files of one level differ: the kit has one set of
# extraction rules, so they can differ only by the extractor's own choices.
def compare_spef(args):
    nets = []
    for path in args.spef:
        with open(path) as handle:
            sections = re.split(r"^\*D_NET ", handle.read(), flags=re.M)[1:]
        nets.append({section.split()[0]: section for section in sections})
    first = nets[0]
    if not first or any(set(other) != set(first) for other in nets[1:]):
        print("FAIL the files hold different nets")
        return 1
    differing, largest = set(), (0.0, "")
    for other in nets[1:]:
        for net, section in first.items():
            if other[net] != section:
                differing.add(net)
                change = abs(float(other[net].split()[1]) - float(section.split()[1]))
                largest = max(largest, (change, net))
    print(f"compare_views: {len(first)} nets in each of {len(nets)} files, {len(first) - len(differing)} alike "
          f"to the last digit; the others' total capacitance differs by at most {largest[0] * 1000:.2g} fF")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    arcs = commands.add_parser("arcs")
    arcs.add_argument("liberty")
    arcs.add_argument("block")
    arcs.add_argument("--bound", type=float, required=True)
    slack = commands.add_parser("slack")
    slack.add_argument("committed")
    slack.add_argument("written")
    slack.add_argument("--bound", type=float, required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("spef", nargs="+")
    args = parser.parse_args()
    return {"arcs": compare_arcs, "slack": compare_slack, "spef": compare_spef}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
