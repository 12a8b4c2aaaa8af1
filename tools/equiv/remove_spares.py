#!/usr/bin/env python3
import argparse
import re
import sys

# An instance of the flat netlist, from its cell to the closing parenthesis.
INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\\?\S+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(.*?);", re.M | re.S)
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_LO", "L_HI"}


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist without its spare cells; what their outputs drove is tied low. "
                    "Spare gates that an ECO has put to use are kept, with the spare cells that feed them.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instances = {}
    drivers = {}
    readers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = PIN.findall(match.group(3))
        instances[name] = (match, pins)
        for pin, net in pins:
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                readers.setdefault(net, []).append(name)
    assigned = set()
    for statement in ASSIGN.findall(text):
        assigned.update(re.findall(r"\\\S+|[\w.\[\]]+", statement))

    spares = {name for name in instances if name.startswith(args.prefix)}
    if not spares:
        sys.exit(f"remove_spares: no instance named {args.prefix}* in {args.netlist}")

    # A spare gate is in use when a cell other than a spare, or an assign,
    # reads its output. A spare flop's output reaches the next flop's scan
    # input in every build, so a flop is never taken as in use on its own.
    used = []
    for name in sorted(spares):
        pins = instances[name][1]
        if any(pin == "CLK" for pin, net in pins):
            continue
        for pin, net in pins:
            if pin in OUTPUTS and net and (net in assigned or any(reader not in spares for reader in readers.get(net, []))):
                used.append(name)
                break
    kept = set(used)
    pending = list(used)
    while pending:
        for pin, net in instances[pending.pop()][1]:
            source = drivers.get(net)
            if pin not in OUTPUTS and source in spares and source not in kept:
                kept.add(source)
                pending.append(source)

    removed = 0
    driven = set()
    pieces = []
    last = 0
    for name in sorted(spares - kept, key=lambda name: instances[name][0].start()):
        match, pins = instances[name]
        for pin, net in pins:
            if pin in OUTPUTS and net:
                driven.add(net)
        pieces.append(text[last:match.start()])
        last = match.end()
        removed += 1
    pieces.append(text[last:])
    text = "".join(pieces)

    # A spare flop's output still reaches the next flop's scan input, which
    # scan_en = 0 holds unread; it is tied low. Nets left with no reader stay
    # as plain wires.
    tied = []
    for net in sorted(driven):
        reader = re.compile(r"\(\s*" + re.escape(net) + r"\s*\)")
        if reader.search(text):
            tied.append(net)
    if tied:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(f" assign {net} = 1'b0;\n" for net in tied) + text[end:]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"remove_spares: {removed} spare cells taken out, {len(tied)} nets they drove tied low, "
          f"{len(kept)} kept in use ({len(used)} read outside the spares)")
    for name in sorted(kept):
        print(f"kept {name} ({instances[name][0].group(1)})")


if __name__ == "__main__":
    main()
