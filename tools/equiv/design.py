#!/usr/bin/env python3
import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "clocks"):
    sys.exit("usage: design.py DESIGN.json files|clocks")

with open(sys.argv[1]) as source:
    design = json.load(source)

if sys.argv[2] == "files":
    words = design["files"]
else:
    words = [clock["port"] for clock in design["clocks"]]

if not words:
    sys.exit(f"design.py: {sys.argv[1]} lists no {sys.argv[2]}")
print(" ".join(words))
