#!/usr/bin/env python3
"""Check one level's hand-off views against its routed layout."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("fast", "typ", "slow")
MODES = ("func", "shift")
EDGE_TOLERANCE = 0.005  # um
COUPLING_LIMIT = 0.001  # pF
PORTS = re.compile(r"get_ports (?:\{([^}]+)\}|([^\s\]]+))")
PHYSICAL_ONLY = re.compile(r"sg13g2_(antenna|fill|decap)")
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Unchecked(Exception):
    pass


def fail(failures, text):
    failures.append(text)
    print("FAIL", text)


# DEF

def read_def(path):
    layout = {"pins": {}, "layers": set(), "physical": set(), "left_out": set(), "nets": {}}
    section = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = numbers
            elif words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-" and PHYSICAL_ONLY.match(words[2]):
                    layout["physical"].add(words[1])
                if words[0] == "-" and LEFT_OUT.match(words[2]):
                    layout["left_out"].add(words[1])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layers": [], "use": "SIGNAL", "placed": None}
                    layout["pins"][words[1]] = pin
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    index = words.index("LAYER")
                    numbers = [float(word) for word in words[index + 1:] if re.fullmatch(r"-?\d+", word)]
                    pin["layers"].append((words[index + 1], numbers[:4]))
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        index = words.index(keyword)
                        pin["placed"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            elif section == "NETS" and words[0] == "-":
                net = layout["nets"].setdefault(words[1], [])
                net.extend(re.findall(r"\( (\S+) (\S+) \)", line))
            elif section == "NETS" and not {"ROUTED", "NEW", "+"} & set(words):
                net.extend(re.findall(r"\( (\S+) (\S+) \)", line))
            if section in ("NETS", "SPECIALNETS"):
                for keyword in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    if keyword in words:
                        layout["layers"].add(words[words.index(keyword) + 1])
    # An input that reaches only physical-only cells is read by no logic.
    layout["unread"] = set()
    for connections in layout["nets"].values():
        pins = [pin for instance, pin in connections if instance == "PIN"]
        logic = [instance for instance, _ in connections if instance != "PIN" and instance not in layout["physical"]]
        if len(pins) == 1 and not logic:
            layout["unread"].add(pins[0])
    if "die" not in layout or "units" not in layout:
        raise Unchecked(f"{path}: no DIEAREA or UNITS")
    return layout


def pin_rectangle(shape, placed, units):
    x0, y0, x1, y1 = shape
    x, y, orientation = placed
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0)}
    if orientation not in turns:
        raise Unchecked(f"pin orientation {orientation} is not handled")
    a, b, c, d = turns[orientation]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
    xs = sorted(corner[0] + x for corner in corners)
    ys = sorted(corner[1] + y for corner in corners)
    return [xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units]


# LEF

def read_lef(path, level):
    lef = {"pins": {}, "obstructions": set()}
    inside = False
    pin = None
    block = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", level]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                lef["pins"][words[1]] = pin
                block = "PIN"
            elif words[0] == "OBS":
                block = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] == level:
                break
            elif words[0] == "END" and block == "PIN" and pin and len(words) > 1 and words[1] == pin["name"]:
                block = None
            elif words[0] == "END" and block == "OBS" and len(words) == 1:
                block = None
            elif words[0] == "DIRECTION" and block == "PIN":
                pin["direction"] = words[1]
            elif words[0] == "USE" and block == "PIN":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if block == "OBS":
                    lef["obstructions"].add(layer)
            elif words[0] == "RECT" and block == "PIN":
                pin["shapes"].append((layer, [float(word) for word in words[1:5]]))
    if "size" not in lef:
        raise Unchecked(f"{path}: no MACRO {level} with a SIZE")
    return lef


def check_abstract(arguments, layout, failures):
    lef = read_lef(Path(arguments.views) / f"{arguments.level}.lef", arguments.level)
    units = layout["units"]
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    print(f"size: LEF {lef['size'][0]} x {lef['size'][1]} um, DEF die {width} x {height} um")
    if abs(lef["size"][0] - width) > EDGE_TOLERANCE or abs(lef["size"][1] - height) > EDGE_TOLERANCE:
        fail(failures, "LEF size differs from the DEF die")

    supplies = ("POWER", "GROUND")
    layout_signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in supplies}
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in supplies}
    print(f"signal pins: LEF {len(lef_signals)}, DEF {len(layout_signals)}")
    for name in sorted(set(layout_signals) - set(lef_signals)):
        fail(failures, f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_signals) - set(layout_signals)):
        fail(failures, f"pin {name} is in the LEF but not in the DEF")

    edges = {"west": 0, "east": 0, "south": 0, "north": 0}
    for name in sorted(set(layout_signals) & set(lef_signals)):
        expected = layout_signals[name]
        found = lef_signals[name]
        if expected.get("direction") != found.get("direction"):
            fail(failures, f"pin {name}: direction {found.get('direction')} in the LEF, {expected.get('direction')} in the DEF")
        if expected["placed"] is None or not expected["layers"]:
            fail(failures, f"pin {name} has no placed shape in the DEF")
            continue
        wanted = [(layer, pin_rectangle(shape, expected["placed"], units)) for layer, shape in expected["layers"]]
        for layer, rectangle in wanted:
            matched = any(layer == shape_layer and all(abs(a - b) <= EDGE_TOLERANCE for a, b in zip(rectangle, shape))
                          for shape_layer, shape in found["shapes"])
            if not matched:
                fail(failures, f"pin {name}: no LEF shape on {layer} at {rectangle}")
            side = [edge for edge, touches in (("west", rectangle[0] <= EDGE_TOLERANCE),
                                                ("east", rectangle[2] >= width - EDGE_TOLERANCE),
                                                ("south", rectangle[1] <= EDGE_TOLERANCE),
                                                ("north", rectangle[3] >= height - EDGE_TOLERANCE)) if touches]
            if not side:
                fail(failures, f"pin {name} on {layer} does not reach the die edge")
            else:
                edges[side[0]] += 1
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in edges.items()))

    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            fail(failures, f"LEF has no {use.lower()} pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"{name}: {len(pin['shapes'])} shapes on {', '.join(layers)}")
        if layers != [arguments.supply_layer]:
            fail(failures, f"{name} is on {', '.join(layers)}, not on {arguments.supply_layer} alone")

    metals = sorted(layer for layer in layout["layers"] if "Metal" in layer)
    print(f"metal in the DEF: {', '.join(metals)}; obstructions on: {', '.join(sorted(lef['obstructions']))}")
    for layer in metals:
        if layer not in lef["obstructions"] and layer != arguments.supply_layer:
            fail(failures, f"the DEF routes on {layer}, which the LEF does not obstruct")
    return lef_signals


def check_constraints(arguments, lef_signals, failures):
    for mode in MODES:
        sdc = Path(arguments.views) / f"{arguments.level}_{mode}.sdc"
        text = sdc.read_text().replace("\\\n", " ")
        outside = re.compile(r"^\s*(source|proc)\s|/opt/|at_mean_arrival|mean_clock_arrival")
        for line in text.splitlines():
            if outside.search(line) and not line.startswith("#"):
                fail(failures, f"{sdc.name} does not stand alone: {line.strip()}")
        clocks = set(name for line in text.splitlines() if line.startswith("create_clock") for name in port_names(line))
        held = case_analysis_ports(sdc)
        timed = set()
        for line in text.splitlines():
            if line.startswith(("set_input_delay", "set_output_delay", "set_max_delay", "set_false_path")):
                timed.update(port_names(line))
        budgets = sum(1 for line in text.splitlines() if line.startswith(("set_input_delay", "set_output_delay")))
        untimed = sorted(set(lef_signals) - timed - clocks - held)
        print(f"{sdc.name}: {budgets} port delays, {len(clocks)} clocks, {len(held)} ports under case analysis, "
              f"{len(untimed)} ports without a budget")
        for name in untimed:
            fail(failures, f"{sdc.name}: port {name} has no budget")


# TIMING TOOL

def run_timing(arguments, check, environment):
    log = Path(arguments.work) / f"{arguments.level}_{check}_{environment.get('CORNER', environment.get('SIDE', ''))}.log"
    command = shlex.split(arguments.timing) + [str(Path(__file__).with_name("check_views.tcl"))]
    settings = dict(os.environ, CHECK=check, LEVEL=arguments.level, **environment)
    with open(log, "w") as output:
        status = subprocess.run(command, env=settings, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = [line.split()[1:] for line in log.read_text().splitlines() if line.startswith("result ")]
    if status != 0 or not lines:
        raise Unchecked(f"the timing tool stopped ({status}) on the {check} check, see {log}")
    return lines, log


def port_names(line):
    return [name for match in PORTS.findall(line) for group in match if group for name in group.split()]


def case_analysis_ports(sdc):
    ports = set()
    for line in Path(sdc).read_text().splitlines():
        if line.startswith("set_case_analysis"):
            ports.update(port_names(line))
    return ports


def check_liberty(arguments, layout, lef_signals, failures):
    held = case_analysis_ports(Path(arguments.views) / f"{arguments.level}_func.sdc") | layout["unread"]
    for corner in CORNERS:
        liberty = Path(arguments.views) / f"{arguments.level}_{corner}.lib"
        lines, _ = run_timing(arguments, "liberty", {"LIBERTY": str(liberty), "CORNER": corner})
        pins = {words[1]: int(words[3]) for words in lines if words[0] == "pin"}
        signals = {name: count for name, count in pins.items() if name not in ("VDD", "VSS")}
        missing = sorted(name for name, count in signals.items() if count == 0 and name not in held)
        excused = sorted(name for name, count in signals.items() if count == 0 and name in held)
        print(f"{corner} Liberty: {len(signals)} pins, {sum(signals.values())} arc ends, "
              f"{len(missing)} pins without an arc"
              + (f" (unread or held by case analysis, left out: {' '.join(excused)})" if excused else ""))
        for name in missing:
            fail(failures, f"{corner} Liberty: pin {name} has no timing arc")
        for name in sorted(set(lef_signals) ^ set(signals)):
            fail(failures, f"{corner} Liberty and LEF disagree on pin {name}")


def dropped_couplings(spef, pairs):
    """Coupling capacitance (pF) beside each warned node in its net's block."""
    wanted = {net for net, _ in pairs}
    names, blocks, current, unit = {}, {}, None, None
    with open(spef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                unit = float(words[1]) * {"PF": 1.0, "FF": 0.001}[words[2]]
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            elif words[:1] == ["*D_NET"]:
                name = names.get(words[1], words[1])
                current = blocks.setdefault(name, []) if name in wanted else None
            elif words[:1] == ["*RES"] or words[:1] == ["*END"]:
                current = None
            elif current is not None and len(words) == 4:
                current.append([names.get(part.split(":")[0], part.split(":")[0]) + ":" + part.split(":")[-1]
                                if ":" in part else names.get(part, part) for part in words[1:3]] + [float(words[3])])
    if unit is None:
        raise Unchecked(f"{spef}: no capacitance unit")
    result = {}
    for net, node in pairs:
        node = node.replace("\\", "")
        lines = [line for line in blocks.get(net, []) if node in line[:2]]
        beside = [part.split(":")[0] for line in lines for part in line[:2] if part != node]
        result[(net, node)] = (unit * sum(line[2] for line in lines), bool(lines))
    return result


def check_annotation(arguments, layout, failures):
    for corner in CORNERS:
        report = Path(arguments.work) / f"{arguments.level}_annotation_{corner}.txt"
        lines, log = run_timing(arguments, "annotation", {
            "LIBS": arguments.libs, "NETLIST": str(Path(arguments.views) / f"{arguments.level}.v"),
            "SPEF": str(Path(arguments.views) / f"{arguments.level}_{corner}.spef"),
            "REPORT": str(report), "CORNER": corner})
        results = {words[0]: words[1:] for words in lines}
        if not {"nets", "open", "unannotated"} <= set(results) or "Found" not in report.read_text():
            raise Unchecked(f"{log}: the annotation check printed no counts")
        # The netlist leaves out fill and decap cells, which have no pins in the SPEF.
        # A coupling capacitance whose node the netlist does not hold is dropped
        # when read. Each net may lose at most COUPLING_LIMIT that way.
        physical, pairs, other = 0, [], []
        for line in log.read_text().splitlines():
            if "WARNING" not in line and "Warning" not in line:
                continue
            match = re.search(r"net (\S+) has no (pin|node) (\S+)\.$", line)
            if match and match.group(3).split(":")[0].replace("\\", "") in layout["left_out"]:
                physical += 1
            elif match and match.group(2) == "node":
                pairs.append((match.group(1).replace("\\", ""), match.group(3)))
            elif ".spef" in line or "SPEF" in line:
                other.append(line)
        dropped = dropped_couplings(Path(arguments.views) / f"{arguments.level}_{corner}.spef", pairs) if pairs else {}
        lost = {}
        for (net, node), (capacitance, found) in dropped.items():
            if not found:
                other.append(f"net {net}: node {node} is in no coupling capacitance of the SPEF")
            lost[net] = lost.get(net, 0.0) + capacitance
        if lost:
            worst = max(lost, key=lost.get)
            print(f"{corner} SPEF: {len(dropped)} coupling nodes not in the netlist on {len(lost)} nets, "
                  f"{1000 * sum(lost.values()):.3f} fF in all, at most {1000 * lost[worst]:.3f} fF on {worst}")
            for net, capacitance in lost.items():
                if capacitance > COUPLING_LIMIT:
                    fail(failures, f"{corner} SPEF: net {net} loses {1000 * capacitance:.3f} fF of coupling when read")
        unannotated = int(results["unannotated"][0])
        print(f"{corner} SPEF on the netlist: {results['nets'][0]} nets, {unannotated} driven nets unannotated, "
              f"{results['open'][0]} open outputs, {physical} pins of cells left out of the netlist, "
              f"{len(other)} other SPEF warnings")
        if unannotated:
            fail(failures, f"{corner} SPEF leaves {unannotated} driven nets unannotated: {' '.join(results['unannotated'][1:])}")
        for line in other[:10]:
            fail(failures, f"{corner} SPEF: {line}")


# VIEW AGAINST OWN TIMING

def compare_constraints(sdc, derates):
    kept = []
    clocks = {}
    for line in Path(sdc).read_text().replace("\\\n", " ").splitlines():
        if line.startswith(("create_clock", "set_clock_uncertainty", "set_propagated_clock",
                            "set_case_analysis", "set_load")):
            kept.append(line)
            match = re.search(r"-period (\S+)", line)
            if match:
                clocks[re.search(r"-name (\S+)", line).group(1)] = float(match.group(1))
        elif line.startswith("set_timing_derate") and derates:
            kept.append(line)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            kept.append(re.sub(r"^(\S+) \S+", r"\1 0.0000", line))
        elif line.startswith(("set_max_delay", "set_false_path", "set_multicycle_path")) \
                and "get_pins" not in line and "get_cells" not in line:
            kept.append(line)
    return "\n".join(kept) + "\n", clocks


def harness(lef_signals, level):
    buses = {}
    for name, pin in lef_signals.items():
        match = BUS_BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"].lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    ports = []
    for base, entry in sorted(buses.items()):
        direction = {"inout": "inout", "output": "output"}.get(entry["direction"], "input")
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        ports.append(f"  {direction} {width}{base}")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    return (f"module {level}_harness (\n" + ",\n".join(ports) + "\n);\n"
            f"  {level} block (\n{connections}\n  );\nendmodule\n")


def port_slacks(lines):
    slacks = {}
    for words in lines:
        if words[0] == "slack":
            values = []
            for word in words[2:4]:
                try:
                    value = float(word)
                except ValueError:
                    value = None
                values.append(value if value is not None and abs(value) < 1e6 else None)
            slacks[words[1]] = values
    return slacks


def port_clocks(sdc, periods):
    """Each port's budget clock, or the bound of a max delay from or to it, with that period or bound."""
    clocks = {}
    for line in Path(sdc).read_text().replace("\\\n", " ").splitlines():
        if line.startswith("set_max_delay") and "get_ports" in line:
            value = float(line.split()[-1])
            for name in port_names(line):
                clocks.setdefault(name, value)
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]+)\}\]", line)
        if match:
            clocks[match.group(3)] = periods[match.group(2)]
    return clocks


def clock_insertion(liberty, level):
    """The max_clock_tree_path of each clock pin of the block, at the least input transition."""
    text = Path(liberty).read_text()
    insertion = {}
    for match in re.finditer(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        body = text[match.end():]
        following = re.search(r"\bpin\s*\(", body)
        body = body[:following.start()] if following else body
        arc = body.find("timing_type : max_clock_tree_path")
        if arc < 0:
            continue
        end = body.find("timing()", arc)
        # The harness drives the clock pin with an ideal edge, the tables' first column.
        values = [float(group.split(",")[0]) for group in re.findall(r'values\("([^"]*)"\)', body[arc:end if end > 0 else None])]
        if not values:
            raise Unchecked(f"{liberty}: the max_clock_tree_path arc of {match.group(1)} has no values")
        insertion[match.group(1)] = max(values)
    if not insertion:
        raise Unchecked(f"{liberty}: no clock pin of {level} has a max_clock_tree_path arc")
    return insertion


def latency_ignored(sdc):
    """Ports under a max delay that ignores clock latency."""
    ports = set()
    for line in Path(sdc).read_text().replace("\\\n", " ").splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports.update(port_names(line))
    return ports


def check_own_timing(arguments, lef_signals, failures):
    work = Path(arguments.work)
    sdc = Path(arguments.views) / f"{arguments.level}_func.sdc"
    # The block's timing model holds no derate on its delay arcs, so the
    # integrator's derates apply to them as they do to any cell.
    own_sdc, periods = compare_constraints(sdc, derates=True)
    model_sdc, _ = compare_constraints(sdc, derates=True)
    (work / "compare_own.sdc").write_text(own_sdc)
    (work / "compare_view.sdc").write_text(model_sdc)

    # A check arc of the model counts from the block's clock pin. Under a
    # bound that ignores clock latency, the block's own insertion delay must
    # be taken off the view's slack.
    insertion = clock_insertion(Path(arguments.views) / f"{arguments.level}_slow.lib", arguments.level)
    offset_ports = latency_ignored(sdc)
    offset = max(insertion.values())
    if offset_ports:
        print(f"clock insertion in the slow view: " + ", ".join(f"{pin} {value:.3f} ns" for pin, value in sorted(insertion.items()))
              + f"; taken off the view's setup slack at {' '.join(sorted(offset_ports))}")
    (work / "harness.v").write_text(harness(lef_signals, arguments.level))

    own_lines, _ = run_timing(arguments, "slack", {
        "LIBS": arguments.libs, "DATABASE": arguments.database, "SIDE": "own",
        "SPEF": str(Path(arguments.views) / f"{arguments.level}_slow.spef"), "SDC": str(work / "compare_own.sdc")})
    view_lines, _ = run_timing(arguments, "slack", {
        "LIBS": str(Path(arguments.views) / f"{arguments.level}_slow.lib"), "SIDE": "view",
        "NETLIST": str(work / "harness.v"), "HARNESS": f"{arguments.level}_harness", "SDC": str(work / "compare_view.sdc")})
    own = port_slacks(own_lines)
    view = port_slacks(view_lines)
    for name in offset_ports & set(view):
        if view[name][0] is not None:
            view[name][0] -= offset
    clocks = port_clocks(sdc, periods)

    rows = []
    for name in sorted(clocks):
        period = clocks[name]
        if name not in own or name not in view:
            fail(failures, f"port {name} is missing from the {'own' if name not in own else 'view'} timing")
            continue
        for index, check in enumerate(("setup", "hold")):
            mine, theirs = own[name][index], view[name][index]
            if mine is None and theirs is None:
                continue
            if mine is None or theirs is None:
                fail(failures, f"port {name} {check}: constrained on one side only ({mine}, {theirs})")
                continue
            # Setup is judged against the port path's own time, the period less its slack.
            scale = period - mine if check == "setup" else max(abs(mine), 0.1)
            difference = abs(mine - theirs)
            if name in offset_ports and check == "setup":
                # The largest insertion of the tree stands in for that of the
                # registers behind the port, so only an optimistic view counts.
                print(f"{name}: own {mine:.3f} ns, view less the insertion {theirs:.3f} ns, "
                      f"{mine - theirs:+.3f} ns pessimistic")
                difference = max(0.0, theirs - mine)
            rows.append((difference / scale, name, check, mine, theirs))
    table = work / f"{arguments.level}_view_against_own.tsv"
    with open(table, "w") as file:
        file.write("port\tcheck\town_ns\tview_ns\tdifference_ns\trelative\n")
        for relative, name, check, mine, theirs in sorted(rows, reverse=True):
            file.write(f"{name}\t{check}\t{mine:.4f}\t{theirs:.4f}\t{theirs - mine:+.4f}\t{relative:.4f}\n")
    for check in ("setup", "hold"):
        chosen = [row for row in rows if row[2] == check]
        if not chosen:
            fail(failures, f"no port has a {check} slack on both sides")
            continue
        worst = max(chosen)
        over = [row for row in chosen if row[0] > arguments.tolerance]
        print(f"{check} at {len(chosen)} port paths, view against own timing (slow): worst {worst[1]} "
              f"own {worst[3]:.3f} ns, view {worst[4]:.3f} ns ({100 * worst[0]:.1f} %), "
              f"{len(over)} beyond {100 * arguments.tolerance:.0f} %; table in {table}")
        for relative, name, _, mine, theirs in sorted(over, reverse=True)[:10]:
            fail(failures, f"{check} at {name}: own {mine:.3f} ns, view {theirs:.3f} ns ({100 * relative:.1f} %)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("views", help="folder of the level's views")
    parser.add_argument("layout", help="the level's final DEF")
    parser.add_argument("--supply-layer", required=True, help="layer of the LEF's supply pins")
    parser.add_argument("--timing", required=True, help="command that runs a Tcl script in the timing tool")
    parser.add_argument("--libs", required=True, help="slow Liberty files of the level's cells and macros")
    parser.add_argument("--database", help="the routed database, to compare the view with the level's own timing")
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        layout = read_def(arguments.layout)
        lef_signals = check_abstract(arguments, layout, failures)
        check_constraints(arguments, lef_signals, failures)
        check_liberty(arguments, layout, lef_signals, failures)
        check_annotation(arguments, layout, failures)
        if arguments.database:
            check_own_timing(arguments, lef_signals, failures)
    except (Unchecked, OSError) as error:
        print(f"UNCHECKED {arguments.level}: {error}")
        return 2
    if failures:
        print(f"FAILED {arguments.level}: {len(failures)} faults")
        return 1
    print(f"PASSED {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
