#!/usr/bin/env python3
"""Splice the wiring of some nets from one DEF into another."""

import argparse
import re
import sys


def net_blocks(text, path):
    """The NETS section's entries by name, and the section's span in the text."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"DEF SPLICE FAIL: {path} has no NETS section")
    body = text[start.end():end.start()]
    blocks = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", body, re.M | re.S):
        blocks[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if "".join(blocks[name] for name in order) != body:
        sys.exit(f"DEF SPLICE FAIL: the NETS section of {path} was not read whole")
    return blocks, order, start.end(), end.start()


def pins(block):
    head = block.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as file:
        base = file.read()
    with open(args.routed) as file:
        routed = file.read()
    with open(args.nets) as file:
        names = file.read().split()
    if not names:
        sys.exit("DEF SPLICE FAIL: no nets to splice")

    base_blocks, order, start, end = net_blocks(base, args.base)
    routed_blocks, _, _, _ = net_blocks(routed, args.routed)

    for name in names:
        if name not in base_blocks or name not in routed_blocks:
            sys.exit(f"DEF SPLICE FAIL: net {name} is missing from one of the files")
        if "ROUTED" in base_blocks[name]:
            sys.exit(f"DEF SPLICE FAIL: net {name} still has wiring in {args.base}")
        if "ROUTED" not in routed_blocks[name]:
            sys.exit(f"DEF SPLICE FAIL: net {name} has no wiring in {args.routed}")
        if pins(base_blocks[name]) != pins(routed_blocks[name]):
            sys.exit(f"DEF SPLICE FAIL: net {name} joins other pins in the two files")
        base_blocks[name] = routed_blocks[name]

    with open(args.output, "w") as file:
        file.write(base[:start])
        file.write("".join(base_blocks[name] for name in order))
        file.write(base[end:])
    print(f"spliced the wiring of {len(names)} nets into {args.output}")


if __name__ == "__main__":
    main()
