#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_cells(paths):
    """Output pins of each cell, and which cells hold state."""
    outputs = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                    sequential.add(cell)
    return outputs, sequential


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with two inputs of one a22oi gate swapped, in the fan-in of a register's D pin.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="register bit, as u_name.word[3]")
    parser.add_argument("--depth", type=int, default=8, help="least number of gates between the D pin and the gate")
    parser.add_argument("--lib", action="append", required=True, dest="libraries")
    args = parser.parse_args()

    outputs, sequential = read_cells(args.libraries)
    with open(args.netlist) as source:
        text = source.read()

    # INSTANCES AND DRIVERS

    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell not in outputs:
            continue
        pins = dict(PIN.findall(body))
        instances.append((cell, name, pins, match))

    driver = {}
    for instance in instances:
        cell, _, pins, _ = instance
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = instance

    # REGISTER

    wanted = "\\" + args.register
    flops = [instance for instance in instances
             if instance[0] in sequential and (instance[1] == wanted or instance[1].startswith(wanted + "$"))]
    if len(flops) != 1:
        sys.exit(f"fault: {len(flops)} registers match {args.register} in {args.netlist}")
    if "D" not in flops[0][2]:
        sys.exit(f"fault: register {flops[0][1]} has no D pin")

    # FAN-IN, BREADTH FIRST

    # Gates at the same depth are taken in order of name, so the same netlist
    # always gives the same fault.
    depth = {}
    queue = deque([(flops[0][2]["D"], 0)])
    found = []
    while queue:
        net, level = queue.popleft()
        if net in depth:
            continue
        depth[net] = level
        instance = driver.get(net)
        if instance is None or instance[0] in sequential:
            continue
        cell, name, pins, _ = instance
        if cell.startswith("sg13g2_a22oi") and level >= args.depth:
            found.append((level, name, instance))
        for pin, source_net in pins.items():
            if pin not in outputs[cell]:
                queue.append((source_net, level + 1))
    if not found:
        sys.exit(f"fault: no a22oi gate {args.depth} or more gates before {args.register}")
    level, name, instance = min(found, key=lambda item: (item[0], item[1]))
    cell, name, pins, match = instance
    if pins["A2"] == pins["B1"]:
        sys.exit(f"fault: {name} has the same net on A2 and B1")

    # SWAP A2 AND B1

    exchange = {"A2": pins["B1"], "B1": pins["A2"]}

    def swap(pin):
        if pin.group(1) not in exchange:
            return pin.group(0)
        return "." + pin.group(1) + "(" + exchange[pin.group(1)] + " )"

    swapped = PIN.sub(swap, match.group(3))
    start, end = match.span(3)
    with open(args.output, "w") as target:
        target.write(text[:start] + swapped + text[end:])
    print(f"fault: {cell} {name}, {level} gates before {args.register}: A2 {pins['A2']} and B1 {pins['B1']} swapped")


if __name__ == "__main__":
    main()
