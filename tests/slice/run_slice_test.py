#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import channel  # noqa: E402
import mrc_model as model  # noqa: E402

RTL = [
    "mrc_slice.sv",
    "mrc_slice_control.sv",
    "mrc_slice_fetch.sv",
    "mrc_slice_window.sv",
    "mrc_slice_cancel.sv",
    "mrc_slice_canceller.sv",
    "mrc_slice_csa.sv",
    "mrc_slice_gradient.sv",
    "mrc_slice_taps.sv",
    "mrc_slice_tap_read.sv",
    "mrc_slice_weighting.sv",
    "mrc_bank.sv",
    "mrc_clock_gate.sv",
]

# Busy of an adaptation pass lasts G + 12 cycles in this design: six decision reads fill the
# windows, and the last group then takes F0 to U. The same reads delay the first credit that a
# final pass can take to 7 cycles after the pass start is in the input register.
ADAPT_BUSY_TAIL = 12
FIRST_CREDIT = 7

BC_WRITE, BC_TAP_LOAD, BC_PASS_START, BC_TAP_READ = 0, 1, 2, 3
RT_CREDIT, RT_TAP_LOAD, RT_TAP_VALUE, RT_DONE = 0, 1, 2, 3

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
KIT_SRAM = os.path.join(KIT_VERILOG, "fakeram_256x64.v")
KIT_CELLS = os.path.join(KIT_VERILOG, "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")

# The kit SRAM model ORs a write into the old word. The simulation uses a copy in the build
# folder with a plain write, as the macro behaves.
SRAM_WRITE_OR = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
SRAM_WRITE = "mem[addr_in] <= wd_in;"


def package_value(text, name):
    return int(re.search(r"\b%s\s*=\s*(\d+)" % name, text).group(1))


# BUILD

def package_copy(positions, folder, rtl):
    """The package with the given POSITIONS, written into folder; returns its path and text."""
    text = open(os.path.join(rtl, "mrc_pkg.sv")).read()
    text, count = re.subn(r"(localparam int POSITIONS = )\d+", r"\g<1>%d" % positions, text)
    if count != 1:
        raise RuntimeError("POSITIONS not found in mrc_pkg.sv")
    path = os.path.join(folder, "mrc_pkg.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path, text


def sram_model(folder):
    text = open(KIT_SRAM).read()
    if text.count(SRAM_WRITE_OR) != 1:
        raise RuntimeError("the write of %s is not as expected" % KIT_SRAM)
    path = os.path.join(folder, "fakeram_256x64.v")
    with open(path, "w") as handle:
        handle.write(text.replace(SRAM_WRITE_OR, SRAM_WRITE))
    return path


def lint(positions, folder, rtl):
    """Verilator -Wall on the slice with the kit models; returns the warnings."""
    os.makedirs(folder, exist_ok=True)
    package, _ = package_copy(positions, folder, rtl)
    command = ["verilator", "--lint-only", "-Wall", "--timescale-override", "1ps/1ps", "--top-module", "mrc_slice",
               os.path.join(ROOT, "tests", "slice", "lint.vlt"), package]
    command += [os.path.join(rtl, name) for name in RTL] + [KIT_SRAM, KIT_CELLS]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    warnings = [line for line in run.stdout.splitlines() if line.startswith("%")]
    if run.returncode != 0 and not warnings:
        warnings = run.stdout.splitlines()[-5:]
    return warnings


def build(positions, folder, jobs, rtl):
    """Compile the testbench at the given POSITIONS into folder; returns the binary and the package text."""
    os.makedirs(folder, exist_ok=True)
    package, text = package_copy(positions, folder, rtl)
    sources = [package] + [os.path.join(rtl, name) for name in RTL]
    sources += [sram_model(folder), KIT_CELLS, os.path.join(ROOT, "tests", "slice", "tb_mrc_slice.sv")]
    # Unknown values, such as the read data of an idle SRAM, become random.
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale-override", "1ps/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_mrc_slice", "-j", str(jobs), "--Mdir", os.path.join(folder, "obj"),
               "-o", "tb_mrc_slice", "-CFLAGS", "-O1"] + sources
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        tail = open(log_path).read().splitlines()[-20:]
        raise RuntimeError("testbench build failed, see %s:\n%s" % (log_path, "\n".join(tail)))
    return os.path.join(folder, "obj", "tb_mrc_slice"), text


# SCRIPT

class Script:
    """Cycle-by-cycle slice inputs; line n reaches the input registers in cycle n + 1."""

    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.lines = []

    def cycle(self, bc=None, rt=None, rst_n=1):
        bc = bc or (0, 0, 0, 0, 0, 0)
        rt = rt or (0, 0, 0, 0, 0)
        self.lines.append((rst_n, self.slice_id) + tuple(bc) + tuple(rt))
        return len(self.lines) - 1

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def reset(self, count=8):
        for _ in range(count):
            self.cycle(rst_n=0)
        self.idle(4)

    def bc(self, op, slice_id=0, bank=0, address=0, data=0, rt=None):
        return self.cycle(bc=(1, op, slice_id, bank, address, data & ((1 << 64) - 1)), rt=rt)

    def rt(self, kind, slice_id=0, index=0, data=0):
        return self.cycle(rt=(1, kind, slice_id, index, data & ((1 << 17) - 1)))

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                handle.write("%x %x %x %x %x %x %x %x %x %x %x %x %x\n" % line)


def pass_word(final, mask, step, weights=(0, 0, 0, 0)):
    word = int(final) | (mask << 4) | (step << 8)
    for r, w in enumerate(weights):
        word |= int(w) << (12 + 9 * r)
    return word


# CHECKS

class Checker:
    def __init__(self, tap_latency, result_latency):
        self.rows = {}
        self.tap_latency = tap_latency
        self.result_latency = result_latency
        self.failures = []
        self.expected_taps = {}
        self.expected_results = {}
        self.busy_windows = []

    def load(self, log_path):
        for line in open(log_path):
            fields = line.split()
            self.rows[int(fields[0])] = tuple(int(v, 16) for v in fields[1:])

    def fail(self, text):
        if len(self.failures) < 40:
            self.failures.append(text)

    def expect_taps(self, op_line, values, label):
        for i, value in enumerate(values):
            self.expected_taps[op_line + 1 + self.tap_latency + i] = (int(value) & 0x3FFF, label, i)

    def expect_result(self, credit_line, mask, data, label):
        self.expected_results[credit_line + 1 + self.result_latency] = (mask, data, label)

    def expect_busy(self, start_line, end_cycle, label):
        self.busy_windows.append((start_line + 2, end_cycle, label))

    def run(self):
        if not self.rows:
            self.fail("empty log")
            return False
        busy_cycles = set()
        for first, end, _ in self.busy_windows:
            busy_cycles.update(range(first, end))
        for cycle in sorted(self.rows):
            # the outputs count once the registered reset has reached their flops
            if cycle < 2:
                continue
            res_valid, res_busy, res_mask, res_data, tap_valid, tap_data = self.rows[cycle]
            if cycle in self.expected_taps:
                value, label, index = self.expected_taps[cycle]
                if not tap_valid or tap_data != value:
                    self.fail("%s: tap %d in cycle %d is %s %d, expected %d" % (
                        label, index, cycle, "valid" if tap_valid else "not valid", tap_data, value))
            elif tap_valid:
                self.fail("tap_valid in cycle %d without a tap read" % cycle)
            if cycle in self.expected_results:
                mask, data, label = self.expected_results[cycle]
                if not res_valid or res_mask != mask or (res_data & lane_mask(mask)) != data:
                    self.fail("%s in cycle %d: valid %d mask %x data %x, expected mask %x data %x" % (
                        label, cycle, res_valid, res_mask, res_data & lane_mask(mask), mask, data))
            elif res_valid or res_mask:
                self.fail("res_valid %d res_mask %x in cycle %d without a credit" % (res_valid, res_mask, cycle))
            if bool(res_busy) != (cycle in busy_cycles):
                self.fail("res_busy %d in cycle %d" % (res_busy, cycle))
        last = max(self.rows)
        for cycle in list(self.expected_taps) + list(self.expected_results):
            if cycle > last:
                self.fail("expected output in cycle %d after the end of the log" % cycle)
        return not self.failures


def lane_mask(mask):
    value = 0
    for lane in range(8):
        if (mask >> lane) & 1:
            value |= 0xFF << (8 * lane)
    return value


# SCENARIO PIECES

def load_banks(script, image, written, slice_id, rng):
    """Bus writes of one slice's bank image, with writes for other slices mixed in."""
    for bank in range(model.SAMPLE_BANKS + 1):
        for address in range(model.BANK_DEPTH):
            if not written[slice_id, bank, address]:
                continue
            script.bc(BC_WRITE, slice_id, bank, address, int(image[slice_id, bank, address]))
            if rng.random() < 0.05:
                other = (slice_id + int(rng.integers(1, 8))) % 8
                script.bc(BC_WRITE, other, bank, address, int(rng.integers(0, 1 << 62)))


def load_taps(script, taps, rng, path="mixed"):
    """Tap loads over bc, rt or both, in a shuffled order."""
    order = rng.permutation(model.TAPS)
    for index in order:
        value = int(taps[index]) & 0x3FFF
        use_rt = path == "rt" or (path == "mixed" and rng.random() < 0.5)
        if use_rt:
            script.rt(RT_TAP_LOAD, int(rng.integers(0, 8)), int(index), value | (int(rng.integers(0, 8)) << 14))
        else:
            script.bc(BC_TAP_LOAD, int(rng.integers(0, 8)), 0, int(index), value | (int(rng.integers(0, 1 << 20)) << 14))


def credit_pattern(count, rng):
    """Per-cycle credit flags: runs of back-to-back credits, gaps and random stretches."""
    flags = []
    sent = 0
    while sent < count:
        kind = rng.integers(0, 3)
        length = int(rng.integers(1, 40))
        for _ in range(length):
            if kind == 0:
                on = True
            elif kind == 1:
                on = False
            else:
                on = rng.random() < 0.5
            flags.append(on and sent < count)
            sent += int(on and sent < count)
    return flags


def adaptation(script, checker, slice_id, mask, step, groups, label):
    """A pass start and idle cycles up to the line whose tap read meets busy low in the input register."""
    start = script.bc(BC_PASS_START, int(slice_id), 0, 0, pass_word(False, mask, step))
    end = start + 2 + ADAPT_BUSY_TAIL + groups
    script.idle(end - start - 2)
    checker.expect_busy(start, end, label)


def tap_read(script, checker, slice_id, values, label, read_all=False, target=None):
    target = slice_id if target is None else target
    line = script.bc(BC_TAP_READ, target, 0, 0, int(read_all) | (0xA5 << 8))
    selected = read_all or target == slice_id
    checker.expect_taps(line, values if selected else [0] * model.TAPS, label)
    script.idle(model.TAPS + 4)


def final_pass(script, checker, sector, slice_id, taps, weights, mask, rng, label, positions, gap):
    outputs = model.combine(sector, taps, weights, mask)
    local = outputs[model.SLICE_POSITIONS * slice_id:model.SLICE_POSITIONS * (slice_id + 1)]
    groups = model.group_count(positions)
    start = script.bc(BC_PASS_START, int(rng.integers(0, 8)), 0, 0, pass_word(True, mask, 0, weights))
    script.idle(gap)
    flags = [True] + credit_pattern(groups - 1, rng)
    group = 0
    last_credit = None
    for on in flags:
        if on:
            line = script.rt(RT_CREDIT, slice_id, 0, 0)
            lanes = min(positions, model.SLICE_POSITIONS - group * positions)
            mask_bits = (1 << lanes) - 1
            data = 0
            for lane in range(lanes):
                data |= (int(local[group * positions + lane]) & 0xFF) << (8 * lane)
            checker.expect_result(line, mask_bits, data, "%s group %d" % (label, group))
            group += 1
            last_credit = line
        else:
            choice = rng.random()
            if choice < 0.2:
                script.rt(RT_CREDIT, (slice_id + int(rng.integers(1, 8))) % 8, 0, 0)
            elif choice < 0.3:
                script.rt(int(rng.choice([RT_TAP_VALUE, RT_DONE])), slice_id, int(rng.integers(0, 64)), int(rng.integers(0, 1 << 17)))
            else:
                script.idle(1)
    end = last_credit + 1 + checker.result_latency + 1
    checker.expect_busy(start, end, label)
    script.idle(end - len(script.lines) + 4)


# SCENARIOS

def sector_data(kind, rng):
    if kind == "channel":
        data = channel.generate(int(rng.integers(0, 1000)), [-20, 6, 31, -44], 0.002)
        return data["reads"], data["decisions"]
    samples = rng.integers(-32, 32, size=(model.READS, model.SECTOR_POSITIONS))
    tracks = rng.integers(0, 2, size=(model.TRACKS, model.SECTOR_POSITIONS))
    if kind == "ones":
        tracks[1:] = 1
    if kind == "rails":
        # Errors at the limits push the taps of the left side further out against their rails.
        samples[:2] = 31
        samples[2:] = -32
        tracks[0] = 0
        tracks[1:] = 1
    return samples, tracks


def scenario(name, positions, tap_latency, result_latency, seed):
    """The input script of one scenario and the checker that holds its expected outputs."""
    rng = np.random.default_rng(seed)
    settings = {
        # slice, data, initial taps, passes as (mask, step), final mask, offsets, idle cycles
        # between the final pass start and its first credit
        "edge_first": (0, "channel", "zero", [(15, 7), (5, 4)], 15, [-20, 6, 31, -44], FIRST_CREDIT - 1),
        "edge_last": (7, "random", "large", [(11, 3)], 11, [3, 40, -7, 90], 20),
        "middle_full_scale": (3, "ones", "full_scale", [(15, 0)], 2, [0, 0, 0, 0], 40),
        "middle_one_read": (5, "channel", "small", [(8, 15), (9, 1)], 6, [10, 10, 0, 0], FIRST_CREDIT - 1),
        "middle_rails": (2, "rails", "rails", [(15, 0), (15, 2)], 15, [0, 0, 0, 0], 10),
    }[name]
    slice_id, data_kind, tap_kind, passes, final_mask, offsets, gap = settings
    samples, tracks = sector_data(data_kind, rng)
    sector = model.Sector(samples, tracks, positions)
    image, written = model.bank_image(model.pack_samples(samples), tracks)
    taps = {
        "zero": np.zeros(model.TAPS, dtype=np.int64),
        "large": np.array([(4000 + 100 * t) * (1 if t % 2 == 0 else -1) for t in range(model.TAPS)]),
        "full_scale": np.array([8191] * 20 + [-8192] * 20),
        "small": rng.integers(-600, 600, size=model.TAPS),
        "rails": np.array(([8191] * 5 + [-8192] * 5) * 2 + ([-8192] * 5 + [8191] * 5) * 2),
    }[tap_kind]

    script = Script(slice_id)
    checker = Checker(tap_latency, result_latency)
    groups = model.group_count(positions)

    script.reset()
    load_banks(script, image, written, slice_id, rng)
    load_taps(script, taps, rng)
    script.idle(3)
    tap_read(script, checker, slice_id, taps, name + " loaded taps", read_all=True)

    for number, (mask, step) in enumerate(passes):
        label = "%s pass %d" % (name, number + 1)
        per_slice = model.adapt_pass(sector, taps, mask, step)
        taps = per_slice[slice_id]
        adaptation(script, checker, slice_id, mask, step, groups, label)
        tap_read(script, checker, slice_id, taps, label + " taps")
        script.idle(2)
    tap_read(script, checker, slice_id, taps, name + " unselected", target=(slice_id + 3) % 8)

    if name == "edge_last":
        taps = model.average(model.adapt_pass(sector, taps, 15, 5))
        load_taps(script, taps, rng, path="rt")
        script.idle(2)

    weights = model.weights(offsets, final_mask)
    final_pass(script, checker, sector, slice_id, taps, weights, final_mask, rng, name + " final", positions, gap)
    return script, checker


def main():
    parser = argparse.ArgumentParser(description="Slice unit test against the reference model.")
    parser.add_argument("--positions", type=int, nargs="+", default=[5])
    parser.add_argument("--scenarios", nargs="+",
                        default=["edge_first", "edge_last", "middle_full_scale", "middle_one_read", "middle_rails"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "slice_rtl", "unit"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the slice sources")
    args = parser.parse_args()

    passed = failed = 0
    for positions in args.positions:
        folder = os.path.join(args.build, "p%d" % positions)
        warnings = lint(positions, folder, args.rtl)
        print("P=%d %-18s %s  %d warnings" % (positions, "lint", "FAILED" if warnings else "passed", len(warnings)))
        for line in warnings[:20]:
            print("    " + line)
        passed += int(not warnings)
        failed += int(bool(warnings))
        try:
            binary, text = build(positions, folder, args.jobs, args.rtl)
        except RuntimeError as problem:
            print("P=%d %-18s FAILED  %s" % (positions, "build", problem))
            failed += len(args.scenarios)
            continue
        tap_latency = package_value(text, "TAP_READ_LATENCY")
        result_latency = package_value(text, "RESULT_LATENCY")
        for index, name in enumerate(args.scenarios):
            log_path = os.path.join(folder, "%s.log" % name)
            script_path = os.path.join(folder, "%s.script" % name)
            seed = args.seed * 1000 + 10 * positions + index
            script, checker = scenario(name, positions, tap_latency, result_latency, seed)
            script.write(script_path)
            if os.path.exists(log_path):
                os.remove(log_path)
            run = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % (seed + 1),
                                  "+script=" + script_path, "+log=" + log_path],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if os.path.exists(log_path):
                checker.load(log_path)
            ok = run.returncode == 0 and "Error" not in run.stdout and checker.run()
            if run.returncode != 0 or "Error" in run.stdout:
                checker.failures.insert(0, "simulation: " + run.stdout.strip()[-400:])
            verdict = "passed" if ok else "FAILED"
            print("P=%d %-18s %s  %d cycles, %d taps, %d results checked" % (
                positions, name, verdict, len(checker.rows), len(checker.expected_taps), len(checker.expected_results)))
            for line in checker.failures:
                print("    " + line)
            passed += int(ok)
            failed += int(not ok)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
