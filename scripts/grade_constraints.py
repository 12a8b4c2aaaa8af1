#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# RULES

# The functional clock's period and the crossings' bound are the only lines
# that a grade changes. Each rule names how often it must match in a file of
# the given mode, so a release file that has lost or gained one of these lines
# stops the run instead of giving a grade file that still holds the old value.
PERIOD_LINE = re.compile(r"^(create_clock -name clk -period )(\S+)( \[get_ports clk\])$")
BOUND_LINE = re.compile(r"^(set_max_delay )(\S+)( -ignore_clock_latency .*)$")
BOUND_NOTE = re.compile(r"^(# .*at most )(\S+)( ns.*)$")


def convert(text, mode, level, period, bound, release_period, release_bound):
    lines = text.splitlines(keepends=True)
    counts = {"period": 0, "bound": 0}
    output = []
    for line in lines:
        body = line.rstrip("\n")
        match = PERIOD_LINE.match(body)
        if match and mode == "func":
            if float(match.group(2)) != release_period:
                raise ValueError(f"clk period {match.group(2)} where {release_period} was expected")
            body = match.group(1) + f"{period:.4f}" + match.group(3)
            counts["period"] += 1
        match = BOUND_LINE.match(body)
        if match:
            if float(match.group(2)) != release_bound:
                raise ValueError(f"crossing bound {match.group(2)} where {release_bound} was expected")
            body = match.group(1) + f"{bound:.1f}" + match.group(3)
            counts["bound"] += 1
        match = BOUND_NOTE.match(body)
        if match and float(match.group(2)) == release_bound:
            body = match.group(1) + f"{bound:.1f}" + match.group(3)
        output.append(body + ("\n" if line.endswith("\n") else ""))
    wanted_period = 1 if mode == "func" else 0
    if counts["period"] != wanted_period:
        raise ValueError(f"{counts['period']} clk period lines changed, {wanted_period} expected")
    if level == "top" and counts["bound"] == 0:
        raise ValueError("no crossing bound found in a top constraint file")
    if level == "lane" and counts["bound"] != 0:
        raise ValueError("a crossing bound in a lane constraint file")
    return "".join(output), counts


def main():
    parser = argparse.ArgumentParser(description="Write a speed grade's constraints from the released ones.")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade, ns")
    parser.add_argument("--bound", type=float, required=True, help="crossings' set_max_delay of the grade, ns")
    parser.add_argument("--release-period", type=float, default=7.2727)
    parser.add_argument("--release-bound", type=float, default=7.0)
    parser.add_argument("--output", required=True, help="folder for the grade's files")
    parser.add_argument("sdc", nargs="+", help="released files, named LEVEL_MODE.sdc")
    args = parser.parse_args()

    if not args.bound < args.period:
        sys.exit(f"GRADE CONSTRAINTS FAIL: the crossings' bound {args.bound} ns is not below the period {args.period} ns")

    folder = pathlib.Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    for name in args.sdc:
        source = pathlib.Path(name)
        match = re.fullmatch(r"warp_(lane|top)_(func|shift)\.sdc", source.name)
        if not match:
            sys.exit(f"GRADE CONSTRAINTS FAIL: {name} is not named warp_LEVEL_MODE.sdc")
        level, mode = match.groups()
        try:
            text, counts = convert(source.read_text(), mode, level, args.period, args.bound,
                                   args.release_period, args.release_bound)
        except ValueError as error:
            sys.exit(f"GRADE CONSTRAINTS FAIL: {name}: {error}")
        (folder / source.name).write_text(text)
        print(f"{folder / source.name}: {counts['period']} period and {counts['bound']} bound lines changed")


if __name__ == "__main__":
    main()
