#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some output ports made into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", required=True, dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # PORT LIST

    header = re.compile(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")

    names = [name.strip() for name in match.group(1).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"remove_ports: {args.top} has no port {port}")
    kept = [name for name in names if name not in args.ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # DECLARATIONS

    # The port's driver stays on a plain wire, so no cell of the netlist changes.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
