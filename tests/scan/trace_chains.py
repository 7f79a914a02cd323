#!/usr/bin/env python3

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import read_def  # noqa: E402

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class ChainError(Exception):
    pass


def read_block_table(path):
    # Chains of a hardened block, as an earlier run of this script wrote them
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or not all(word.isdigit() for word in words):
                raise SystemExit(f"trace_chains: cannot read {path}: {line.strip()!r}")
            chains[int(words[0])] = (int(words[1]), int(words[2]))
    return chains


def read_stitch_report(path):
    chains, pipeline = {}, None
    with open(path) as handle:
        for line in handle:
            line = line.strip().replace("\\", "")
            flops = re.fullmatch(r"chain\s+(\d+)\s+clock\s+\S+\s+flops\s+(\d+)\s+wire\s+\S+ um\s+"
                                 r"first\s+(\S+)\s+last\s+(\S+)", line)
            through = re.fullmatch(r"chain\s+(\d+)\s+slice\s+(\d+)\s+flops\s+(\d+)\s+"
                                   r"pipeline in (\d+) out (\d+)\s+length\s+(\d+)", line)
            total = re.fullmatch(r"pipeline flops (\d+)", line)
            if flops:
                chains[int(flops[1])] = {"length": int(flops[2]), "first": flops[3], "last": flops[4]}
            elif through:
                chains[int(through[1])] = {"length": int(through[6]), "slice": int(through[2]),
                                           "in": int(through[4]), "out": int(through[5])}
            elif total:
                pipeline = int(total[1])
            elif line:
                raise SystemExit(f"trace_chains: cannot read {path}: {line!r}")
    return chains, pipeline


class Layout:
    def __init__(self, path, blocks):
        layout = read_def(path)
        self.components = layout["components"]
        self.net_of = {}
        self.terms = {}
        for net, terms in layout["nets"].items():
            if net.endswith(" layers"):
                continue
            self.terms[net] = terms
            for term in terms:
                self.net_of[term] = net
        self.ports = layout["pins"]
        self.blocks = blocks

    def master(self, name):
        return self.components[name]["master"]

    # Chain elements that a net feeds, through buffers and inverters. A plain
    # flop counts as a pipeline stage only after a port, a stage or a block,
    # because a scan flop's output may also feed a synchronizer.
    def steps(self, net, after_scan, parity=0, depth=0):
        found = []
        for owner, pin in self.terms.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, None, parity))
                continue
            master = self.master(owner)
            if master in self.blocks and pin.startswith("scan_in["):
                found.append(("block", owner, pin, parity))
            elif not CELL.search(master):
                continue
            elif master.startswith("SDF") and pin == "SI":
                found.append(("scan", owner, None, parity))
            elif master.startswith("DFF") and pin == "D" and not after_scan:
                found.append(("stage", owner, None, parity))
            elif PASS_THROUGH.match(master) and pin == "A":
                if depth > 32:
                    raise ChainError(f"more than 32 buffers in a row after net {net}")
                inverts = parity ^ master.startswith(("INV", "CKINV"))
                found += self.steps(self.net_of.get((owner, "Y")), after_scan, inverts, depth + 1)
        return found

    def trace(self, index):
        start = ("PIN", f"scan_in[{index}]")
        if start not in self.net_of:
            raise ChainError("scan input is not connected")
        net, parity, length = self.net_of[start], 0, 0
        elements, visited = [], set()
        after_scan = False
        while True:
            found = self.steps(net, after_scan)
            if not found:
                last = elements[-1][1] if elements else "the port"
                raise ChainError(f"cut after {length} flops, {last} drives no chain element")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
                raise ChainError(f"forks after {length} flops into {names}")
            kind, name, pin, inverts = found[0]
            parity ^= inverts
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ChainError(f"ends on {name}")
                return length, parity, elements
            if name in visited and kind != "block":
                raise ChainError(f"loops back to {name}")
            visited.add(name)
            if kind == "block":
                inner = int(pin[len("scan_in["):-1])
                block_length, block_parity = self.blocks[self.master(name)][inner]
                length += block_length
                parity ^= block_parity
                elements.append((kind, name, inner, block_length))
                net = self.net_of.get((name, f"scan_out[{inner}]"))
                after_scan = False
            else:
                length += 1
                parity ^= 1
                elements.append((kind, name, None, 1))
                net = self.net_of.get((name, "QN"))
                after_scan = kind == "scan"
            if net is None:
                raise ChainError(f"cut after {length} flops, {name} has no output net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--report", required=True, help="chains.rpt of the stitch stage")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=TABLE",
                        help="chain table of a hardened block instantiated in the layout")
    parser.add_argument("--out", required=True, help="table for the testbench")
    parser.add_argument("--order", help="every chain's flops in shift order")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    blocks = {}
    for item in args.block:
        master, table = item.split("=", 1)
        blocks[master] = read_block_table(table)
    layout = Layout(args.def_file, blocks)
    planned, planned_pipeline = read_stitch_report(args.report)

    indices = sorted(int(name[len("scan_in["):-1]) for name in layout.ports
                     if re.fullmatch(r"scan_in\[\d+\]", name))
    failures = []
    table = []
    order = []
    on_chain = set()
    stages = 0
    block_pins = set()
    for index in indices:
        try:
            length, parity, elements = layout.trace(index)
        except ChainError as error:
            failures.append(f"chain {index} {error}")
            continue
        flops = [name for kind, name, _, _ in elements if kind != "block"]
        on_chain.update(name for kind, name, _, _ in elements if kind == "scan")
        stages += sum(1 for kind, *_ in elements if kind == "stage")
        block_pins.update((name, inner) for kind, name, inner, _ in elements if kind == "block")
        parts, run = [], 0
        for kind, name, inner, count in elements:
            if kind == "block":
                if run:
                    parts.append(f"{run} flops")
                parts.append(f"{name} chain {inner} ({count})")
                run = 0
            else:
                run += 1
        if run:
            parts.append(f"{run} flops")
        table.append((index, length, parity))
        order += [(index, position, kind, name) for position, (kind, name, _, _) in enumerate(elements)
                  if kind != "block"]
        print(f"chain {index:2d}  length {length:5d}  {'inverted' if parity else 'true    '}  "
              f"{' + '.join(parts)}")

        plan = planned.get(index)
        if plan is None:
            failures.append(f"chain {index} is not in {args.report}")
            continue
        if plan["length"] != length:
            failures.append(f"chain {index} holds {length} flops, the stitch stage wrote {plan['length']}")
        if "first" in plan and flops and (flops[0] != plan["first"] or flops[-1] != plan["last"]):
            failures.append(f"chain {index} runs from {flops[0]} to {flops[-1]}, the stitch stage "
                            f"wrote {plan['first']} to {plan['last']}")
        if "slice" in plan:
            entered = [(name, inner) for kind, name, inner, _ in elements if kind == "block"]
            width = len(blocks[layout.master(entered[0][0])]) if entered else 0
            if len(entered) != 1 or not entered[0][0].endswith(f"_{plan['slice']}") \
                    or plan["slice"] * width + entered[0][1] != index:
                failures.append(f"chain {index} runs through {entered}, the stitch stage wrote slice {plan['slice']}")
        if "in" in plan:
            split = [kind for kind, *_ in elements]
            into = split.index("block") if "block" in split else -1
            if into != plan["in"] or len(split) - into - 1 != plan["out"]:
                failures.append(f"chain {index} has {into} stages in and {len(split) - into - 1} out, "
                                f"the stitch stage wrote {plan['in']} and {plan['out']}")

    extra = set(planned) - set(indices)
    if extra:
        failures.append(f"chains {sorted(extra)} of the stitch stage have no scan input port")
    scan_flops = {name for name, component in layout.components.items()
                  if component["master"].startswith("SDF") and CELL.search(component["master"])}
    missing = scan_flops - on_chain
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    for name, component in layout.components.items():
        if component["master"] in blocks:
            for inner in blocks[component["master"]]:
                if (name, inner) not in block_pins:
                    failures.append(f"{name} chain {inner} is on no chain of this level")
    if planned_pipeline is not None and planned_pipeline != stages:
        failures.append(f"{stages} pipeline flops on the chains, the stitch stage wrote {planned_pipeline}")

    print(f"{len(table)} of {len(indices)} chains traced, {len(on_chain)} scan flops and "
          f"{stages} pipeline flops of this level on them")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not table:
        return 1
    with open(args.out, "w") as handle:
        for index, length, parity in table:
            handle.write(f"{index} {length} {parity}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for index, position, kind, name in order:
                handle.write(f"{index} {position} {'SI' if kind == 'scan' else 'D'} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
