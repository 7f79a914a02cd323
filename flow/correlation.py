#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import statistics
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Stages that end in timed results, and the report that holds their worst
# setup slack. The place stage's summary stops at zero, so its paths count.
STAGES = [("place", "paths.rpt"), ("cts", "timing.rpt"), ("global_route", "timing.rpt"), ("route", "timing.rpt"),
          ("eco", "timing.rpt")]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# PARASITICS
def read_spef(path):
    scale = None
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                units = {"PF": 1e3, "FF": 1.0}
                if len(words) != 3 or words[2] not in units:
                    raise Unreadable(f"{path}: {line.strip()!r}")
                scale = float(words[1]) * units[words[2]]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise Unreadable(f"{path}: {line.strip()!r}")
                name = names.get(words[1], plain(words[1]))
                caps[name] = float(words[2])
            elif in_map and line.strip() and not line.startswith("*"):
                raise Unreadable(f"{path}: {line.strip()!r} in the name map")
            elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = in_map and bool(re.match(r"^\*\d+ ", line))
    if scale is None or not caps:
        raise Unreadable(f"{path}: no *C_UNIT or no *D_NET")
    return {name: cap * scale for name, cap in caps.items()}


# ROUTED LENGTH
def routed_lengths(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or NETS section")
    units = float(units.group(1))
    lengths, clocks = {}, set()
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Unreadable(f"{path}: net statement {' '.join(tokens[:4])!r}")
        name = plain(tokens[1])
        if "CLOCK" in tokens and tokens[tokens.index("CLOCK") - 1] == "USE":
            clocks.add(name)
        length = 0
        routing = False
        previous = None
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                previous = None
                position += 2
                continue
            if token == "+":
                routing = False
            elif routing and token in ("RECT", "VIRTUAL"):
                position = tokens.index(")", position) + 1
                continue
            elif routing and token == "MASK":
                position += 2
                continue
            elif routing and token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) < 2:
                    raise Unreadable(f"{path}: point {values} of net {name}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                position = close + 1
                continue
            position += 1
        lengths[name] = length / units
    return lengths, clocks


# The estimate leaves out clock nets and nets held constant in the
# functional mode (the scan enable tree), so only nets with an estimate count.
def wire_figure(estimate, extracted, lengths, clocks, min_length, band):
    long_nets = [name for name, length in lengths.items() if length > min_length and name not in clocks]
    unestimated = sorted(name for name in long_nets if name not in estimate)
    unextracted = sorted(name for name in long_nets if name in estimate and not extracted.get(name))
    compared = [name for name in long_nets if name in estimate and extracted.get(name)]
    errors = sorted((estimate[name] / extracted[name] - 1.0, name) for name in compared)
    inside = sum(1 for error, _ in errors if abs(error) <= band)
    return {
        "long": len(long_nets),
        "compared": len(compared),
        "inside": inside,
        "share": 100.0 * inside / len(compared) if compared else 0.0,
        "median": 100.0 * statistics.median(error for error, _ in errors) if errors else 0.0,
        "low": [(100.0 * error, name) for error, name in errors[:3]],
        "high": [(100.0 * error, name) for error, name in errors[-3:]],
        "unestimated": unestimated,
        "unextracted": unextracted,
        "clocks": sum(1 for name in clocks if lengths[name] > min_length),
    }


# STAGE SLACK
def stage_scripts(level):
    with open(os.path.join(ROOT, "tools", "pnr.mk")) as handle:
        found = re.findall(rf"\$\(call pnr_stage,{level},(\w+),([^,]+),", handle.read())
    return dict(found)


def stage_margin(script, settings):
    with open(os.path.join(ROOT, script)) as handle:
        text = handle.read()
    used = set(re.findall(r"repair_timing\s+-setup\b[^\n]*-setup_margin \$(\w+)\(setup_margin\)", text))
    if len(used) > 1:
        raise Unreadable(f"{script} repairs setup against several margins: {sorted(used)}")
    if not used:
        return 0.0, "none"
    key = used.pop()
    margin = None
    for path in settings:
        with open(path) as handle:
            found = re.findall(rf"^set {key}\(setup_margin\)\s+(-?[\d.]+)", handle.read(), re.M)
        if len(found) > 1:
            raise Unreadable(f"{key}(setup_margin) is set {len(found)} times in {path}")
        if found:
            margin = float(found[0])
    if margin is None:
        raise Unreadable(f"{key}(setup_margin) is set in none of {', '.join(settings)}")
    return margin, f"{key}(setup_margin)"


def stage_wns(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith("paths.rpt"):
        slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    else:
        slacks = []
        for line in text.splitlines():
            match = re.fullmatch(r"(\S+)\s+(\S+)\s+(setup|hold)\s+worst\s+(-?[\d.]+) ps(?:\s+tns.*)?", line.strip())
            if not match:
                raise Unreadable(f"{path}: {line.strip()!r}")
            if match.group(1) == "slow" and match.group(3) == "setup":
                slacks.append(float(match.group(4)))
    if not slacks:
        raise Unreadable(f"{path}: no setup slack at the slow corner")
    return min(slacks)


def read_signoff(path, level, layout):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise Unreadable(f"{path} is of {report.get('top')}, not {level}")
    if report.get("not_run"):
        raise Unreadable(f"{path} is not a whole run: {report['not_run']} not run")
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if report.get("inputs", {}).get(layout) != digest:
        raise Unreadable(f"{path} was run on another {layout} than the one in the build")
    return report


def signoff_wns(report, path):
    wns = report.get("figures", {}).get("setup_slack_func_SS_ns")
    if wns is None:
        raise Unreadable(f"{path} has no setup_slack_func_SS_ns")
    worst = [item["text"] for item in report["checks"]["slack"]["items"] if item["name"] == "setup/func/SS"]
    return 1000.0 * wns, (worst[0] if worst else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mrc_slice", "petrel_mrc"])
    parser.add_argument("--estimate", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF of the router's extraction of the routed layout")
    parser.add_argument("--signoff-spef", help="sign-off's SPEF of the same layout, judged in place of --extracted")
    parser.add_argument("--routed", required=True, help="DEF of the routed layout, for net lengths")
    parser.add_argument("--signoff", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--signoff-layout", required=True, help="layout that the sign-off run read")
    parser.add_argument("--stages", help="folder of the stage reports; default build/LEVEL")
    parser.add_argument("--settings", nargs="+", help="the flow's settings files in the order it reads them, "
                        "a later one overriding; default common.tcl and LEVEL.tcl")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--band", type=float, default=10.0, help="percent")
    parser.add_argument("--share", type=float, default=90.0, help="percent of nets")
    parser.add_argument("--slack-band", type=float, default=40.0, help="ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, failures = [], []
    level = args.level
    stages = args.stages or os.path.join(ROOT, "build", level)
    try:
        report = read_signoff(args.signoff, level, args.signoff_layout)
    except (OSError, ValueError, Unreadable) as error:
        report = None
        failures.append(f"sign-off: cannot use {args.signoff}: {error}")

    # WIRE CAPACITANCE
    # Sign-off's own extraction is the reference when it is of this layout;
    # the router's extraction is shown beside it.
    use_signoff = bool(args.signoff_spef and report)
    references = [(args.extracted, not use_signoff)]
    if use_signoff:
        references.insert(0, (args.signoff_spef, True))
    try:
        lengths, clocks = routed_lengths(args.routed)
        estimate = read_spef(args.estimate)
        lines.append(f"{level}: global-route estimate of wire capacitance ({args.estimate}) against extraction, "
                     f"signal nets over {args.min_length:g} um as routed in {args.routed}")
        for path, judged in references:
            figure = wire_figure(estimate, read_spef(path), lengths, clocks, args.min_length, args.band / 100.0)
            lines.append(f"  {'judged' if judged else 'shown '} {path}: {figure['share']:.1f} % of "
                         f"{figure['compared']} nets within {args.band:g} % (target {args.share:g} %), "
                         f"median error {figure['median']:+.1f} %")
            unestimated = figure["unestimated"]
            example = f" ({unestimated[0]} and others)" if unestimated else ""
            lines.append(f"    left out: {figure['clocks']} clock nets, {len(unestimated)} nets without an "
                         f"estimate{example}")
            lines.append("    lowest " + ", ".join(f"{e:+.0f} % {n}" for e, n in figure["low"]))
            lines.append("    highest " + ", ".join(f"{e:+.0f} % {n}" for e, n in figure["high"]))
            if not judged:
                continue
            if figure["share"] < args.share:
                failures.append(f"wire capacitance: {figure['share']:.1f} % of nets within {args.band:g} % of "
                                f"{path}, {args.share - figure['share']:.1f} points short of {args.share:g} %")
            if figure["unextracted"]:
                failures.append(f"wire capacitance: {len(figure['unextracted'])} long nets have no extracted "
                                f"value in {path}, such as {figure['unextracted'][0]}")
    except (OSError, Unreadable) as error:
        failures.append(f"wire capacitance: cannot read: {error}")

    # STAGE SLACK
    try:
        reference = None
        if report is not None:
            reference, worst_path = signoff_wns(report, args.signoff)
            estimated = " (estimate: the worst path touches the typical-only SRAM view)" \
                if re.search(r"u_ram|fakeram", worst_path) else ""
            lines.append(f"{level}: stage WNS less the stage's setup margin against sign-off WNS "
                         f"{reference:.1f} ps at SS{estimated}, from {args.signoff}")
        else:
            lines.append(f"{level}: stage WNS less the stage's setup margin, with no sign-off WNS to compare")
            failures.append("stage slack: no sign-off WNS to compare with")
        settings = args.settings or [os.path.join(ROOT, "flow", "settings", name) for name in ("common.tcl", f"{level}.tcl")]
        scripts = stage_scripts(level)
        for stage, name in STAGES:
            if stage not in scripts:
                raise Unreadable(f"tools/pnr.mk has no {stage} stage of {level}")
            wns = stage_wns(os.path.join(stages, stage, name))
            margin, key = stage_margin(scripts[stage], settings)
            line = (f"  {stage:<13} WNS {wns:7.1f} ps  margin {margin:5.1f} ps ({key})  "
                    f"less margin {wns - margin:7.1f} ps")
            if reference is None:
                lines.append(line)
                continue
            difference = wns - margin - reference
            lines.append(f"{line}  against sign-off {difference:+7.1f} ps")
            if abs(difference) > args.slack_band:
                failures.append(f"stage slack: {stage} is {difference:+.1f} ps from sign-off, "
                                f"{abs(difference) - args.slack_band:.1f} ps beyond {args.slack_band:g} ps")
    except (OSError, Unreadable, KeyError) as error:
        failures.append(f"stage slack: cannot read: {error}")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"correlation {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    print("\n".join(lines))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
