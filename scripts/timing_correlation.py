#!/usr/bin/env python3
"""Compare the flow's slack with sign-off's, endpoint by endpoint.

select: write the worst endpoints of one mode from a sign-off run's timing
        tables (setup at the slow corner, hold at the fast one).
compare: read the flow's slack of the same endpoints and print both with
         their difference; with --tolerance, fail where one differs by more.
"""
import argparse
import glob
import sys


def fail(message):
    print(f"TIMING CORRELATION FAIL: {message}")
    sys.exit(1)


def signoff_slacks(signoff_dir, mode, corner, delay):
    paths = glob.glob(f"{signoff_dir}/timing/{mode}/{corner}_*/sta.tsv")
    if len(paths) != 1:
        fail(f"{len(paths)} timing tables for mode {mode} at corner {corner} in {signoff_dir}")
    slacks = {}
    for line in open(paths[0]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        if len(fields) < 7:
            fail(f"unparsed line in {paths[0]}: {line.strip()}")
        value = float(fields[4])
        endpoint = fields[5]
        if endpoint not in slacks or value < slacks[endpoint][0]:
            slacks[endpoint] = (value, fields[2], fields[6])
    if not slacks:
        fail(f"no {delay} slack in {paths[0]}")
    return slacks


def select(args):
    with open(args.out, "w") as out:
        for corner, delay in (("slow", "max"), ("fast", "min")):
            slacks = signoff_slacks(args.signoff, args.mode, corner, delay)
            for endpoint, _ in sorted(slacks.items(), key=lambda item: item[1][0])[:args.count]:
                out.write(f"{delay} {{{endpoint}}}\n")


def compare(args):
    flow = {}
    for line in open(args.flow):
        delay, endpoint, slack, startpoint = line.rstrip("\n").split("\t")
        flow[(delay, endpoint)] = float(slack)
    worst = {}
    print(f"{'check':5} {'sign-off':>9} {'flow':>9} {'flow - sign-off':>16}  endpoint")
    for corner, delay in (("slow", "max"), ("fast", "min")):
        slacks = signoff_slacks(args.signoff, args.mode, corner, delay)
        chosen = sorted(slacks.items(), key=lambda item: item[1][0])[:args.count]
        worst[delay] = 0.0
        for endpoint, (value, check, startpoint) in chosen:
            if (delay, endpoint) not in flow:
                fail(f"the flow's report has no {delay} slack for {endpoint}")
            difference = flow[(delay, endpoint)] - value
            worst[delay] = max(worst[delay], abs(difference))
            print(f"{check[:5]:5} {value:9.3f} {flow[(delay, endpoint)]:9.3f} {difference:16.3f}  {endpoint}")
    print(f"mode {args.mode}: largest difference {worst['max']:.3f} ns on the {args.count} worst setup "
          f"endpoints, {worst['min']:.3f} ns on the {args.count} worst hold endpoints")
    if args.tolerance is not None and max(worst.values()) > args.tolerance:
        fail(f"mode {args.mode} differs by more than {args.tolerance} ns")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("select")
    one.add_argument("signoff")
    one.add_argument("mode")
    one.add_argument("out")
    one.add_argument("--count", type=int, default=20)
    two = sub.add_parser("compare")
    two.add_argument("signoff")
    two.add_argument("mode")
    two.add_argument("flow")
    two.add_argument("--count", type=int, default=20)
    two.add_argument("--tolerance", type=float)
    args = parser.parse_args()
    select(args) if args.command == "select" else compare(args)


if __name__ == "__main__":
    main()
