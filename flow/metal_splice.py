#!/usr/bin/env python3
import argparse
import re
import sys


# DEF NETS SECTION
def split_nets(path):
    """The text before the NETS section, its entries by name, and the text after it."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.MULTILINE)
    end = re.search(r"^END NETS\n", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"metal_splice: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk:
            continue
        if not chunk.startswith("    - ") or not chunk.rstrip().endswith(";"):
            sys.exit(f"metal_splice: cannot read a NETS entry of {path}: {chunk[:80]!r}")
        name = chunk.split()[1]
        if name in entries:
            sys.exit(f"metal_splice: net {name} twice in {path}")
        entries[name] = chunk
        order.append(name)
    return text[:start.start()], order, entries, text[end.start():]


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        sys.exit(f"metal_splice: {path} names no net")
    return names


def write_nets(path, head, order, entries, tail):
    with open(path, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(entries[name])
        handle.write(tail)


def pins(entry):
    first = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", first))


def layers(entry):
    found = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    found |= {"V" + via[3] for via in re.findall(r"\b(VIA\d\d)\b", entry)}
    return sorted(found)


# SPLICE
# The base DEF's text stays as it is but for the touched nets, whose entries
# come from the scratch session that routed them. New nets go at the end.
def splice(args):
    head, order, entries, tail = split_nets(args.base)
    _, _, routed, _ = split_nets(args.routed)
    for name in read_names(args.touched):
        if name not in routed:
            sys.exit(f"metal_splice: touched net {name} is not in {args.routed}")
        if name not in entries:
            order.append(name)
        entries[name] = routed[name]
    write_nets(args.out, head, order, entries, tail)


# COMPARE
# Outside the touched nets, the final DEF must equal the base byte for byte:
# components, pins, special nets and every other net's wiring.
def compare(args):
    touched = set(read_names(args.touched))
    base_head, base_order, base, base_tail = split_nets(args.base)
    head, order, final, tail = split_nets(args.final)
    faults = []
    if head != base_head:
        faults.append("the sections ahead of NETS differ")
    if tail != base_tail:
        faults.append("the sections after NETS differ")
    for name in base_order:
        if name in touched:
            continue
        if name not in final:
            faults.append(f"net {name} is missing")
        elif final[name] != base[name]:
            faults.append(f"net {name} differs")
    for name in order:
        if name not in base and name not in touched:
            faults.append(f"net {name} is new but not touched")
    missing = sorted(touched - set(final))
    if missing:
        faults.append(f"touched nets missing: {' '.join(missing)}")

    with open(args.report, "w") as handle:
        handle.write(f"nets in base {len(base_order)}, in the ECO {len(order)}, touched {len(touched)}\n")
        handle.write("net                          pins before  pins after  layers\n")
        for name in sorted(touched & set(final)):
            before = len(pins(base[name])) if name in base else 0
            handle.write(f"{name:28s} {before:11d} {len(pins(final[name])):11d}  {' '.join(layers(final[name])) or '-'}\n")
        used = sorted(set().union(*(layers(final[name]) for name in touched & set(final))))
        handle.write(f"layers of the touched nets: {' '.join(used)}\n")
        handle.write(f"other nets differing: {len(faults)}\n")
        for fault in faults[:50]:
            handle.write(f"fault {fault}\n")
    if faults:
        sys.exit(f"metal_splice: {len(faults)} differences outside the touched nets, first: {faults[0]}")
    print(f"metal_splice: {len(base_order) - len(touched & set(base))} other nets equal the base, touched nets on {' '.join(used)}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--base", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--touched", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("compare")
command.add_argument("--base", required=True)
command.add_argument("--final", required=True)
command.add_argument("--touched", required=True)
command.add_argument("--report", required=True)
args = parser.parse_args()
{"splice": splice, "compare": compare}[args.command](args)
