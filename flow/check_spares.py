#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lef

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
SPARE = re.compile(r"^spare_(\d+)_")


def centre(component, macros):
    width, height = macros[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


class Layout:
    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.layout = read_def(path)
        self.components = self.layout["components"]
        for name, component in self.components.items():
            if component["master"] not in macros:
                raise SystemExit(f"check_spares: no LEF for {component['master']} ({name})")
        # net of each instance pin, and the driver of each net
        self.net_of = {}
        self.driver = {}
        self.pins = {}
        for net, pins in self.layout["nets"].items():
            if net.endswith(" layers"):
                continue
            self.pins[net] = pins
            for inst, pin in pins:
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                component = self.components.get(inst)
                if component is None:
                    continue
                direction = macros[component["master"]]["directions"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def clock_of(self, inst):
        # Back through buffers, inverters and clock gates to a port
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.components[source]["master"]
            inputs = [name for name, direction in self.macros[master]["directions"].items()
                      if direction == "INPUT" and name not in ("SE", "ENA")]
            if not re.match(r"^(BUF|INV|CKINV|HB|ICG)", master) or len(inputs) != 1:
                return None
            net = self.net_of.get((source, inputs[0]))
        return None

    def used(self, name, cluster):
        # A spare gate is used once an input leaves its cluster's tie nets or
        # its output drives a load, a spare flop once its D leaves the tie,
        # and a tie cell once it drives a pin outside its cluster.
        ties = {f"spare_{cluster}_high", f"spare_{cluster}_low"}
        master = self.components[name]["master"]
        if master.startswith("TIE"):
            net = next((self.net_of[(name, pin)] for pin, direction in self.macros[master]["directions"].items()
                        if direction == "OUTPUT" and (name, pin) in self.net_of), None)
            return any(not inst.startswith(f"spare_{cluster}_") for inst, _ in self.pins.get(net, []))
        for pin, direction in self.macros[master]["directions"].items():
            net = self.net_of.get((name, pin))
            if REGISTER.match(master):
                if pin == "D" and net not in ties:
                    return True
            elif direction == "INPUT" and net not in ties:
                return True
            elif direction == "OUTPUT" and net is not None and len(self.pins.get(net, [])) > 1:
                return True
        return False

    def census(self):
        kinds = Counter()
        flops = defaultdict(list)
        clusters = set()
        decap = Counter()
        decap_area = 0.0
        registers = defaultdict(list)
        used = []
        faults = []
        for name, component in self.components.items():
            master = component["master"]
            if master.startswith("DECAP"):
                decap[master] += 1
                width, height = self.macros[master]["size"]
                decap_area += width * height
                continue
            spare = SPARE.match(name)
            if not REGISTER.match(master) and not spare:
                continue
            if component["x"] is None:
                faults.append(f"{name} is not placed")
                continue
            in_use = False
            if spare:
                clusters.add(int(spare.group(1)))
                kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
                in_use = self.used(name, int(spare.group(1)))
            if REGISTER.match(master):
                clock = self.clock_of(name)
                if clock is None:
                    faults.append(f"no clock port found behind {name}")
                    continue
                if spare:
                    kind = f"{kind} on {clock}"
                    # Only free spare flops count for the reach
                    if not in_use:
                        flops[clock].append((name, centre(component, self.macros)))
                else:
                    registers[clock].append((name, centre(component, self.macros)))
            if spare:
                kinds[kind] += 1
                if in_use:
                    used.append((name, kind))
        return kinds, flops, clusters, decap, decap_area, registers, used, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", metavar="DEF", help="a level's final layout")
    parser.add_argument("--tech", default=os.path.join(ROOT, "build", "tech"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the slice's")
    parser.add_argument("--before", metavar="DEF", help="an earlier stage's layout whose spare and decap counts must stay")
    parser.add_argument("--reach", type=float, default=40.0, help="um, register to a free spare flop of its clock")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()

    with open(os.path.join(args.tech, "lef.txt")) as handle:
        lefs = [line.strip() for line in handle if line.strip()]
    lefs.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                             "fakeram_256x64.lef"))
    macros, _ = read_lef(lefs + args.lef)

    layout = Layout(args.layout, macros)
    kinds, flops, clusters, decap, decap_area, registers, used, faults = layout.census()
    lines = [f"{args.layout}: {len(clusters)} spare clusters, {sum(kinds.values())} spare cells, "
             f"{len(used)} used, {sum(kinds.values()) - len(used)} free"]
    lines.append(f"  {'kind':28s} {'all':>5s} {'used':>5s} {'free':>5s}")
    for kind, count in sorted(kinds.items()):
        taken = sum(1 for _, used_kind in used if used_kind == kind)
        lines.append(f"  {kind:28s} {count:5d} {taken:5d} {count - taken:5d}")
    for name, kind in sorted(used):
        x, y = centre(layout.components[name], macros)
        reach = [abs(x - ox) + abs(y - oy) for net in {n for (inst, _), n in layout.net_of.items() if inst == name}
                 for other, _ in layout.pins.get(net, []) if other not in (name, "PIN")
                 for ox, oy in [centre(layout.components[other], macros)]]
        lines.append(f"  used {name} ({kind}), farthest pin on its nets {max(reach, default=0.0):.1f} um")
    lines.append(f"decap: {sum(decap.values())} cells, {decap_area:.1f} um2 "
                 f"({', '.join(f'{count} {master}' for master, count in sorted(decap.items()))})")
    if not kinds:
        faults.append("no spare cells")

    # REACH
    for clock in sorted(registers):
        spares = flops.get(clock, [])
        if not spares:
            faults.append(f"{len(registers[clock])} registers on {clock} and no free spare flop on it")
            continue
        worst, far, farthest = 0.0, 0, None
        for name, (x, y) in registers[clock]:
            distance = min(abs(x - sx) + abs(y - sy) for _, (sx, sy) in spares)
            if distance > worst:
                worst, farthest = distance, name
            if distance > args.reach:
                far += 1
        lines.append(f"{clock}: {len(registers[clock])} registers, {len(spares)} free spare flops, "
                     f"farthest register {worst:.1f} um from one ({farthest}), limit {args.reach:g} um")
        if far:
            faults.append(f"{far} registers on {clock} farther than {args.reach:g} um from a free spare flop of it")

    # AGAINST AN EARLIER STAGE
    if args.before:
        before = Layout(args.before, macros).census()
        for label, now, then in (("spare cells", kinds, before[0]), ("decap cells", decap, before[3])):
            if now != then:
                changed = sorted(set(now) | set(then))
                faults.append(f"{label} differ from {args.before}: "
                              + ", ".join(f"{key} {then.get(key, 0)} -> {now.get(key, 0)}"
                                          for key in changed if now.get(key, 0) != then.get(key, 0)))
        lines.append(f"against {args.before}: {sum(before[0].values())} spare cells, {sum(before[3].values())} decap cells")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"check_spares: {'FAIL' if faults else 'PASS'} ({len(faults)} failures)")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
