#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(")


def read_order(path):
    links = {}
    with open(path) as handle:
        for line in handle:
            chain, position, pin, name = line.split()
            links[(int(chain), int(position))] = (pin, name)
    return links


def link(links, text):
    chain, position = (int(value) for value in text.split(":"))
    if (chain, position) not in links:
        raise SystemExit(f"break_chain: chain {chain} has no flop at position {position}")
    return links[(chain, position)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--order", required=True, help="shift order from trace_chains.py")
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flops")
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="tie the scan input of one flop low")
    args = parser.parse_args()
    links = read_order(args.order)
    targets = [link(links, text) for text in (args.swap or [])] + ([link(links, args.cut)] if args.cut else [])
    if not targets:
        raise SystemExit("break_chain: nothing to change")

    with open(args.netlist) as handle:
        lines = handle.read().split("\n")
    found = {}
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(1).lstrip("\\")
        for pin, target in targets:
            if name == target:
                end = number
                while not lines[end].rstrip().endswith(");"):
                    end += 1
                for row in range(number, end + 1):
                    connection = re.search(rf"\.{pin}\(([^()]*)\)", lines[row])
                    if connection:
                        found[target] = (row, connection)
    missing = [target for _, target in targets if target not in found]
    if missing:
        raise SystemExit(f"break_chain: no scan input of {', '.join(missing)} in {args.netlist}")

    def replace(target, net):
        row, connection = found[target]
        pin = targets[[name for _, name in targets].index(target)][0]
        lines[row] = lines[row][:connection.start()] + f".{pin}({net})" + lines[row][connection.end():]

    if args.swap:
        first, second = (name for _, name in targets[:2])
        first_net, second_net = found[first][1].group(1), found[second][1].group(1)
        replace(first, second_net)
        replace(second, first_net)
        print(f"break_chain: {first} now shifts from {second_net.strip()}, {second} from {first_net.strip()}")
    if args.cut:
        replace(targets[-1][1], "1'b0")
        print(f"break_chain: {targets[-1][1]} now shifts from a constant 0")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
