#!/usr/bin/env python3
"""Write a short excerpt of a sign-off run's report for runs/.

Usage: signoff_excerpts.py [--root CHECKOUT] REPORT_JSON TITLE COMMAND > runs/LEVEL-signoff-excerpts.txt

Takes the verdict, the figures and a fixed choice of items from the run's
report.json: every item that did not pass, and the items of the timing,
clock, electrical, drop, routing, antenna, DRC, LVS and level checks, and
of the frozen and goal checks where the run has them. Fails if the report
lacks a verdict or one of the first set of checks.

Every path is written relative to CHECKOUT (by default the one holding this
script), and a path in its build folder as build/..., wherever that folder
really is. Fails on a path outside both.
"""

import json
import os
import re
import sys

CHECKS = {
    "size": None,
    "slack": ["recovery/func/slow", "setup/func/slow", "output_setup/func/slow",
              "removal/func/slow", "hold/func/fast", "setup/shift/slow", "hold/shift/fast"],
    "clocks": ["tree/func", "port_skew/func/slow", "slew/func/typ"],
    "electrical": ["slew/func/slow", "capacitance/func/slow", "fanout/func/slow"],
    "ir": None,
    "routing": None,
    "antenna": None,
    "drc": None,
    "lvs": None,
    "levels": None,
}

# Taken where the configuration has them, as an ECO's does.
OPTIONAL = {
    "frozen": None,
    "goals": None,
}


ABSOLUTE = re.compile(r"(?<![^\s(=\"'])/[^\s,;()\"']+")


def relative(text, root):
    bases = []
    for base, name in ((os.path.join(root, "build"), "build"), (root, "")):
        bases += [(os.path.realpath(base), name), (os.path.abspath(base), name)]

    def replace(match):
        path = match.group(0).rstrip(".")
        for candidate in (os.path.normpath(path), os.path.realpath(path)):
            for base, name in bases:
                if candidate == base or candidate.startswith(base + os.sep):
                    inside = os.path.relpath(candidate, base)
                    return os.path.normpath(os.path.join(name, inside)) + match.group(0)[len(path):]
        sys.exit(f"{path}: not inside {root} or its build folder")

    return ABSOLUTE.sub(replace, text)


def main():
    args = sys.argv[1:]
    root = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
    if args[:1] == ["--root"] and len(args) > 1:
        root = os.path.abspath(args[1])
        args = args[2:]
    if len(args) != 3:
        sys.exit(__doc__)
    path, title, command = args
    with open(path) as handle:
        report = json.load(handle)
    if "verdict" not in report or "checks" not in report:
        sys.exit(f"{path}: no verdict or no checks")
    out = [f"{title}", f"{command}",
           f"(written by scripts/signoff_excerpts.py from {os.path.abspath(path)})", ""]
    figures = " ".join(f"{k}={v:.5g}" if isinstance(v, float) else f"{k}={v}"
                       for k, v in report.get("figures", {}).items())
    verdict = report["verdict"]
    out += ["summary", f"  figures: {figures}", f"  verdict: {json.dumps(verdict)}", ""]
    for name, wanted in CHECKS.items():
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"{path}: no check '{name}'")
        out.append(name)
        for item in check.get("items", []):
            keep = wanted is None or item["status"] != "pass" or any(
                item["name"].startswith(prefix) for prefix in wanted)
            if keep:
                out.append(f"  {item['status']:5s} {item['name']}: {item['text']}")
        out.append("")
    for name, wanted in OPTIONAL.items():
        check = report["checks"].get(name)
        if check is None or not check.get("items"):
            continue
        out.append(name)
        for item in check["items"]:
            out.append(f"  {item['status']:5s} {item['name']}: {item['text']}")
        out.append("")
    failed = [name for name, check in report["checks"].items()
              if check.get("status") not in ("pass", "n/a", "na", "skip")
              and name not in CHECKS and name not in OPTIONAL]
    for name in failed:
        out.append(f"{name} ({report['checks'][name].get('status')})")
        for item in report["checks"][name].get("items", []):
            if item["status"] != "pass":
                out.append(f"  {item['status']:5s} {item['name']}: {item['text']}")
        out.append("")
    sys.stdout.write(relative("\n".join(out), root))


if __name__ == "__main__":
    main()
