#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel  # noqa: E402
import mrc_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRACK_CODES = {"channel": 0, "ones_neighbours": 1, "alternate_then_channel": 2}
OUTPUT_CODES = {"full": 0, "check": 1}
CHECK_BEATS = 16


def package_positions():
    text = open(os.path.join(ROOT, "rtl", "mrc_pkg.sv")).read()
    return int(re.search(r"POSITIONS\s*=\s*(\d+)", text).group(1))


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & mask))


# TAP SETS

def large_taps():
    return np.array([(4000 + 100 * t) * (1 if t % 2 == 0 else -1) for t in range(model.TAPS)])


def full_scale_taps():
    return np.array([8191] * 20 + [-8192] * 20)


def rail_taps():
    """96 on left k = 0, right k = 0, left k = 1 and right k = 1 of reads 0 to 3, all others 0."""
    taps = np.zeros(model.TAPS, dtype=np.int64)
    taps[[2, 17, 23, 38]] = 96
    return taps


def initial_taps(name, workload_taps):
    if name == "zero":
        return np.zeros(model.TAPS, dtype=np.int64)
    if name == "workload":
        return workload_taps
    if name == "full_scale":
        return full_scale_taps()
    if name == "large":
        return large_taps()
    if name == "large_negated":
        return -large_taps()
    if name == "rail":
        return rail_taps()
    raise ValueError("unknown taps %r" % name)


# SCENARIOS

def load(path):
    config = json.load(open(path))
    settings = config["channel"]
    sector = channel.generate(settings["seed"], settings["offsets"], settings["own_error_rate"])
    sector["alternate"] = channel.alternate(config["alternate_decisions_seed"])
    return config, sector


def scenario_tracks(scenario, sector):
    tracks = sector["decisions"].copy()
    if scenario["tracks"] == "ones_neighbours":
        tracks[1:] = 1
    elif scenario["tracks"] not in ("channel", "alternate_then_channel"):
        raise ValueError("unknown tracks %r" % scenario["tracks"])
    return tracks


def scenario_reads(scenario, sector):
    """The channel reads, with every read at the low rail at each low_rail_every-th position."""
    reads = sector["reads"]
    every = scenario.get("low_rail_every")
    if every:
        reads = reads.copy()
        reads[:, ::every] = model.signed_range(model.SAMPLE_BITS)[0]
    return reads


def run_scenario(scenario, sector, workload_taps, positions):
    taps = initial_taps(scenario["taps"], workload_taps)
    reads = scenario_reads(scenario, sector)
    result = model.run(reads, scenario_tracks(scenario, sector), taps, scenario["mask"],
                       scenario["step"], scenario["passes"], scenario["offsets"], positions)
    result["initial"] = taps
    result["reads"] = reads
    return result


def ordered(scenarios):
    """Scenarios with the workload first, since others start from its taps."""
    names = [s["name"] for s in scenarios]
    if "workload" not in names:
        raise ValueError("scenarios.json has no workload entry")
    return sorted(scenarios, key=lambda s: s["name"] != "workload")


def offsets_word(offsets):
    return sum((int(o) & 255) << (8 * r) for r, o in enumerate(offsets))


def write_scenario(directory, scenario, result):
    os.makedirs(directory, exist_ok=True)
    setup = [offsets_word(scenario["offsets"]), scenario["mask"], scenario["step"], scenario["passes"],
             TRACK_CODES[scenario["tracks"]], OUTPUT_CODES[scenario["output"]]]
    write_hex(os.path.join(directory, "setup.hex"), setup, 8)
    write_hex(os.path.join(directory, "taps_init.hex"), result["initial"], 4)
    for n in range(1, scenario["passes"] + 1):
        write_hex(os.path.join(directory, "taps_pass%d.hex" % n), result["taps"][n], 4)
        write_hex(os.path.join(directory, "slice_taps_pass%d.hex" % n), result["slice_taps"][n - 1].reshape(-1), 4)
    write_hex(os.path.join(directory, "weights.hex"), result["weights"], 3)
    if scenario.get("low_rail_every"):
        for r in range(model.READS):
            write_hex(os.path.join(directory, "read%d.hex" % r), model.channel_beats(result["reads"][r]), 6)
    beats = model.det_beats(result["output"])
    if scenario["output"] == "full":
        write_hex(os.path.join(directory, "output.hex"), beats, 8)
    check = [model.checksum(beats)] + list(beats[:CHECK_BEATS]) + list(beats[-CHECK_BEATS:])
    write_hex(os.path.join(directory, "check.hex"), check, 8)


def write_channel(out, sector):
    directory = os.path.join(out, "channel")
    os.makedirs(directory, exist_ok=True)
    for r in range(model.READS):
        write_hex(os.path.join(directory, "read%d.hex" % r), model.channel_beats(sector["reads"][r]), 6)
    for t in range(model.TRACKS):
        write_hex(os.path.join(directory, "track%d.hex" % t), model.track_words(sector["decisions"][t]), 16)
    image, written = model.bank_image(model.pack_samples(sector["reads"]), sector["decisions"])
    write_hex(os.path.join(directory, "banks.hex"), image.reshape(-1), 16)

    directory = os.path.join(out, "alternate")
    os.makedirs(directory, exist_ok=True)
    for t in range(model.TRACKS):
        write_hex(os.path.join(directory, "track%d.hex" % t), model.track_words(sector["alternate"][t]), 16)


def write_readme(out, config, positions):
    lines = [
        "Generated test cases",
        "====================",
        "",
        "Every file under this folder is generated by ``model/make_cases.py`` from ``model/scenarios.json``",
        "(channel seed %d, alternate decision seed %d) at POSITIONS = %d with numpy %s."
        % (config["channel"]["seed"], config["alternate_decisions_seed"], positions, np.__version__),
        "Do not edit them by hand. The formats are given in the reference model notes, section Case files.",
        "",
    ]
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


# FIGURE OF MERIT

def figure(sector, workload, positions):
    ideal = sector["ideal"]
    view = model.Sector(sector["reads"], sector["decisions"], positions)
    short = model.short_samples(view, workload["taps"][-1], 15) / 4.0
    raw = [float(np.mean((read - ideal) ** 2)) for read in sector["reads"]]
    clean = [float(np.mean((read - ideal) ** 2)) for read in short]
    combined = float(np.mean((workload["output"] / 4.0 - ideal) ** 2))
    lines = ["mean squared error against the ideal samples (sample steps squared)"]
    for r in range(model.READS):
        lines.append("  read %d  raw %7.3f  cleaned %7.3f" % (r, raw[r], clean[r]))
    lines.append("  best single read  raw %7.3f  cleaned %7.3f" % (min(raw), min(clean)))
    lines.append("  combined          %7.3f" % combined)
    return lines


# LOW RAIL
# With every read at -32 the rounded sum lands on -128 or -127, and which one depends on the
# weighted sum against -127.5 (-32,640 before the shift).

def rail_lines(scenario, sector, result, positions):
    view = model.Sector(result["reads"], scenario_tracks(scenario, sector), positions)
    short = model.short_samples(view, result["taps"][-1], scenario["mask"])
    total = (np.asarray(result["weights"], dtype=np.int64) @ short)[::scenario["low_rail_every"]]
    half = -127 * 256 - 128
    near = ["%d at %+d" % (int((total == half + d).sum()), d) for d in (-1, 0, 1)]
    return ["  %d positions with every read at -32: %d below -127.5 and limited, %d at -127.5 or above"
            % (total.size, int((total < half).sum()), int((total >= half).sum())),
            "  weighted sums next to -32,640: " + ", ".join(near)]


# TRACE

def write_trace(config, sector, workload_taps, positions, name, slice_index, pass_index, first, count):
    scenario = [s for s in config["scenarios"] if s["name"] == name][0]
    tracks = scenario_tracks(scenario, sector)
    result = run_scenario(scenario, sector, workload_taps, positions)
    final = pass_index > scenario["passes"]
    records = model.trace(result["reads"], tracks, slice_index, result["taps"][pass_index - 1],
                          scenario["mask"], scenario["step"], positions, first + count,
                          final, result["weights"])
    return model.format_trace(records[first:])


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases from model/scenarios.json.")
    parser.add_argument("--scenarios", default=os.path.join(ROOT, "model", "scenarios.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--positions", type=int, default=None, help="P, default from mrc_pkg")
    parser.add_argument("--trace", metavar="NAME", help="print a group trace of scenario NAME instead")
    parser.add_argument("--slice", type=int, default=0)
    parser.add_argument("--pass", dest="pass_index", type=int, default=1,
                        help="adaptation pass 1..passes, or passes+1 for the final pass")
    parser.add_argument("--groups", default="0:8", help="first:end group range of the trace")
    args = parser.parse_args()

    positions = args.positions or package_positions()
    if positions not in (4, 5, 6):
        parser.error("POSITIONS must be 4, 5 or 6")
    start = time.time()
    config, sector = load(args.scenarios)
    scenarios = ordered(config["scenarios"])
    workload = run_scenario(scenarios[0], sector, None, positions)
    workload_taps = workload["taps"][-1]

    if args.trace:
        first, end = (int(v) for v in args.groups.split(":"))
        print("\n".join(write_trace(config, sector, workload_taps, positions, args.trace,
                                    args.slice, args.pass_index, first, end - first)))
        return

    os.makedirs(args.out, exist_ok=True)
    write_channel(args.out, sector)
    for scenario in scenarios:
        result = workload if scenario["name"] == "workload" else \
            run_scenario(scenario, sector, workload_taps, positions)
        write_scenario(os.path.join(args.out, scenario["name"]), scenario, result)
        print("%-16s %s" % (scenario["name"], ", ".join("%s %d" % item for item in sorted(result["stats"].items()))))
        if scenario.get("low_rail_every"):
            print("\n".join(rail_lines(scenario, sector, result, positions)))
    write_readme(args.out, config, positions)

    print("cases written to %s at POSITIONS = %d, %d own decision errors" % (args.out, positions, sector["errors"]))
    print("\n".join(figure(sector, workload, positions)))
    print("run time %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
