#!/usr/bin/env python3
"""Write the lane's port budgets into its timing views as pin limits.

The input transition budget comes from the lane constraints' set_max_transition
on its input ports, the output load budget from their set_load on all outputs.
Each input pin of the view named there gets that max_transition. Each output
pin gets a max_capacitance of its own capacitance in the view (the lane's wire
from its driver to the pin) plus the load budget, which is what the top may add.
The top's repair and its sign-off then hold the top to the budgets. The view is
rewritten in place.
"""
import re
import sys


def fail(message):
    print(f"LANE VIEW BUDGETS FAIL: {message}")
    sys.exit(1)


def read_budgets(sdc_path):
    text = open(sdc_path).read()
    transition = re.findall(r"^set_max_transition\s+([0-9.]+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)
    load = re.findall(r"^set_load\s+([0-9.]+)\s+\[all_outputs\]", text, re.M)
    if len(transition) != 1:
        fail(f"{sdc_path} has {len(transition)} set_max_transition lines on input ports, not one")
    if len(load) != 1:
        fail(f"{sdc_path} has {len(load)} set_load lines on all outputs, not one")
    patterns = transition[0][1].split()
    return float(transition[0][0]), patterns, float(load[0])


def matches(name, patterns):
    base = name.split("[")[0]
    for pattern in patterns:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, name) or re.match(regex, base):
            return True
    return False


def rewrite(lib_path, transition, patterns, load):
    lines = open(lib_path).read().split("\n")
    pin_re = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
    inputs = outputs = 0
    pin = None
    direction = None
    depth = 0
    out = []
    for line in lines:
        match = pin_re.match(line)
        if match and pin is None:
            pin = match.group(1)
            direction = None
            own = None
            depth = 0
        if pin is not None:
            direction_match = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if direction_match and depth == 1:
                direction = direction_match.group(1)
            if depth == 1 and direction == "input" and matches(pin, patterns) \
                    and re.match(r"^\s*max_transition\s*:", line):
                line = re.sub(r":\s*[0-9.eE+-]+\s*;", f": {transition:.4f};", line)
                inputs += 1
            own_match = re.match(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
            if own_match and depth == 1:
                own = float(own_match.group(1))
            if depth == 1 and direction == "output" and re.match(r"^\s*max_capacitance\s*:", line):
                if own is None:
                    fail(f"{lib_path}: output pin {pin} has no capacitance before its max_capacitance")
                line = re.sub(r":\s*[0-9.eE+-]+\s*;", f": {own + load:.4f};", line)
                outputs += 1
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                pin = None
        out.append(line)
    return "\n".join(out), inputs, outputs


def main():
    if len(sys.argv) < 3:
        fail("usage: lane_view_budgets.py LANE_SDC VIEW.lib [VIEW.lib ...]")
    transition, patterns, load = read_budgets(sys.argv[1])
    for lib_path in sys.argv[2:]:
        text, inputs, outputs = rewrite(lib_path, transition, patterns, load)
        pins = re.findall(r'pin\("?([^")]+)"?\)\s*\{\s*direction\s*:\s*(\w+)', open(lib_path).read())
        want_inputs = sum(1 for name, way in pins if way == "input" and name != "clk")
        want_outputs = sum(1 for name, way in pins if way == "output")
        if inputs != want_inputs or outputs != want_outputs or inputs == 0 or outputs == 0:
            fail(f"{lib_path}: {inputs} of {want_inputs} inputs but the clock and "
                 f"{outputs} of {want_outputs} outputs took a budget")
        open(lib_path, "w").write(text)
        print(f"{lib_path}: max_transition {transition} ns on {inputs} input pins, "
              f"max_capacitance of their own capacitance and {load} pF on {outputs} output pins")


if __name__ == "__main__":
    main()
