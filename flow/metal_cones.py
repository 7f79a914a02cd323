#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, pin_direction, read_liberty  # noqa: E402

# Pins that carry a clock, never a register's next state
CLOCK_PINS = {"CLK"}


class Graph:
    """Drivers, loads and input connections of a flat netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.sequential = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                sys.exit(f"metal_cones: no Liberty for {master} ({name})")
            combinational = not cell["sequential"] and any(
                pin["function"] for pin in cell["pins"].values() if pin["direction"] == "output")
            if not combinational:
                self.sequential.add(name)
            connections = {}
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin_direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    connections[pin] = net
                    self.loads.setdefault(net, []).append((name, pin))
            self.inputs[name] = connections
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(self.resolve(bit), []).append(("port", bit))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net


# A register's cone differs when a net in its fan-in has another driver, or a
# gate in it has other inputs. Loads added to a net leave the cones that pass
# through it as they were.
def changed_endpoints(graph, other):
    start_nets = {net for net, source in graph.driver.items() if other.driver.get(net) != source}
    start_gates = {name for name, pins in graph.inputs.items() if other.inputs.get(name) != pins}
    ends = set()
    stack = list(start_nets)
    for name in start_gates:
        if name in graph.sequential:
            for pin, net in graph.inputs[name].items():
                if other.inputs.get(name, {}).get(pin) != net and pin not in CLOCK_PINS:
                    ends.add(f"{name}/{pin}")
            continue
        stack.extend(graph_outputs(graph, name))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            if name == "port":
                ends.add(f"port:{pin}")
            elif name in graph.sequential:
                if pin not in CLOCK_PINS:
                    ends.add(f"{name}/{pin}")
            else:
                stack.extend(graph_outputs(graph, name))
    return ends


def graph_outputs(graph, name):
    if not hasattr(graph, "outputs"):
        graph.outputs = {}
        for net, (instance, _) in graph.driver.items():
            graph.outputs.setdefault(instance, []).append(net)
    return graph.outputs.get(name, [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist written from the base layout")
    parser.add_argument("--eco", required=True, help="netlist written from the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--allow", action="append", default=[], help="regular expression of the endpoints that may change")
    parser.add_argument("--ignore", action="append", default=[], help="regular expression of the endpoints left out, such as scan")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    base = Graph(Netlist(arguments.base, arguments.top), cells)
    eco = Graph(Netlist(arguments.eco, arguments.top), cells)

    ends = changed_endpoints(eco, base) | changed_endpoints(base, eco)
    ends = sorted(end for end in ends if not any(re.fullmatch(p, end) for p in arguments.ignore))
    outside = [end for end in ends if not any(re.fullmatch(p, end) for p in arguments.allow)]
    registers = sorted({end.split("/")[0] for end in ends if not end.startswith("port:")})
    print(f"{len(ends)} endpoints with a changed cone, {len(registers)} registers, {len(outside)} outside the allowed set")
    for end in ends:
        print(f"  {'changed' if end not in outside else 'OUTSIDE'} {end}")
    if not ends:
        sys.exit("metal_cones: no cone changed")
    if outside:
        sys.exit(f"metal_cones: {len(outside)} changed endpoints outside the allowed set, first {outside[0]}")


main()
