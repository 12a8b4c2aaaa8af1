#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

import numpy as np

CORNERS = {
    "slow": {"supply": 1.08, "temperature": 125, "models": "mos_ss"},
    "fast": {"supply": 1.32, "temperature": -40, "models": "mos_ff"},
}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LANE_CELL = "warp_lane"
# Liberty slews run from 20 to 80 %, so a full ramp is 1 / 0.6 times longer.
SLEW_TO_RAMP = 1.0 / 0.6
SRAM_JUDGED_PINS = re.compile(r"^[AB]_(BIST_)?(CLK|MEN|WEN|REN|EN)$")
RESET_PINS = {"RESET_B", "SET_B"}
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
DIODES = {"sg13g2_antennanp"}
TIE_CELLS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
CLASSES = ("clock", "reset", "sram", "scan_en", "test_mode", "crossing")


def fail(text):
    print(f"NOISE BOUND FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# PARASITICS

def read_spef(path):
    """Nets of a SPEF file: pins, resistors and coupling capacitors (C_UNIT pF)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no parasitics '{path}'")
    with open(path) as file:
        lines = file.read().split("\n")
    names = {}
    units = {}
    ports = {}
    nets = []
    net = None
    section = None
    unparsed = []
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        tokens = line.split()
        head = tokens[0]
        if head == "*D_NET":
            net = {"name": tokens[1], "pins": [], "res": [], "cc": []}
            section = None
            continue
        if head == "*END":
            if net is not None:
                nets.append(net)
            net = None
            section = None
            continue
        if head in ("*CONN", "*CAP", "*RES"):
            section = head
            continue
        if net is not None:
            if section == "*CONN":
                if head == "*P" and len(tokens) >= 3:
                    net["pins"].append((tokens[1], tokens[2], None))
                elif head == "*I" and len(tokens) >= 5 and tokens[3] == "*D":
                    net["pins"].append((tokens[1], tokens[2], tokens[4]))
                elif head in ("*C", "*L", "*S") or head.startswith("*C"):
                    continue
                else:
                    unparsed.append(f"{number}: {line[:80]}")
            elif section == "*CAP":
                if len(tokens) == 3:
                    continue
                if len(tokens) == 4:
                    value = float(tokens[3])
                    if value > 0.0:
                        net["cc"].append((tokens[1], tokens[2], value))
                else:
                    unparsed.append(f"{number}: {line[:80]}")
            elif section == "*RES":
                if len(tokens) == 4:
                    net["res"].append((tokens[1], tokens[2], float(tokens[3])))
                else:
                    unparsed.append(f"{number}: {line[:80]}")
            else:
                unparsed.append(f"{number}: {line[:80]}")
            continue
        if section == "*NAME_MAP" and head.startswith("*") and len(tokens) == 2:
            names[head] = tokens[1]
        elif section == "*PORTS" and len(tokens) >= 2:
            ports[tokens[0]] = tokens[1]
        elif head in ("*NAME_MAP", "*PORTS"):
            section = head
        elif head in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*L_UNIT"):
            units[head] = (float(tokens[1]), tokens[2].upper())
        elif head.startswith("*") or head.startswith("//"):
            continue
        else:
            unparsed.append(f"{number}: {line[:80]}")
    if unparsed:
        fail(f"{path}: {len(unparsed)} lines not understood, for example {unparsed[:2]}")
    if units.get("*R_UNIT") != (1.0, "OHM") or "*C_UNIT" not in units:
        fail(f"{path}: units {units} are not understood")
    scale, unit = units["*C_UNIT"]
    scale *= {"PF": 1.0, "FF": 1e-3}.get(unit, float("nan"))
    if scale != scale:
        fail(f"{path}: capacitance unit {unit} is not understood")
    if not nets:
        fail(f"{path} holds no net")

    def resolve(token):
        if token.startswith("*"):
            key, _, rest = token.partition(":")
            if key not in names:
                fail(f"{path}: name {key} is not in the name map")
            return names[key] + (":" + rest if rest else "")
        return token

    for item in nets:
        item["name"] = plain(resolve(item["name"]))
        item["pins"] = [(plain(resolve(node)), direction, cell) for node, direction, cell in item["pins"]]
        item["res"] = [(plain(resolve(a)), plain(resolve(b)), value) for a, b, value in item["res"]]
        item["cc"] = [(plain(resolve(a)), plain(resolve(b)), value) for a, b, value in item["cc"]]
    return {"nets": nets, "c_scale": scale, "ports": {plain(resolve(name)): kind for name, kind in ports.items()}}


def read_corner_spefs(paths):
    """The sign-off extraction writes the corners with one body and another
    C_UNIT, so a body that was parsed once is reused with its own scale."""
    parsed = {}
    by_body = {}
    for corner, path in paths.items():
        if not os.path.isfile(path):
            fail(f"no parasitics '{path}'")
        with open(path, "rb") as file:
            data = file.read()
        body = re.sub(rb"\*C_UNIT[^\n]*\n", b"", re.sub(rb"\*DATE[^\n]*\n", b"", data))
        digest = hashlib.sha256(body).hexdigest()
        del data, body
        if digest in by_body:
            first = by_body[digest]
            copy = dict(first)
            with open(path) as file:
                for line in file:
                    if line.startswith("*C_UNIT"):
                        value, unit = line.split()[1:3]
                        copy["c_scale"] = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                        break
            parsed[corner] = copy
        else:
            parsed[corner] = read_spef(path)
            by_body[digest] = parsed[corner]
    return parsed


# LIBERTY

def read_liberty(path, tables):
    """Delay tables of every output, as (cell, pin) -> list of (kind, slews, loads, values)."""
    if not os.path.isfile(path):
        fail(f"no Liberty file '{path}'")
    templates = {}
    stack = []
    depth = 0
    collecting = None
    directions = {}
    text = open(path).read()
    for unit, pattern in (("pf", r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)"), ("1ns", r"time_unit\s*:\s*\"?(\w+)\"?")):
        match = re.search(pattern, text)
        if not match or match.group(1).lower() != unit:
            fail(f"{path}: the unit {pattern.split(chr(92))[0]} is not {unit}")
    for line in text.split("\n"):
        opening = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opening:
            stack.append((opening.group(1), opening.group(2).strip(), depth))
            if opening.group(1) in ("cell_rise", "cell_fall"):
                collecting = []
            elif opening.group(1) == "lu_table_template":
                collecting = []
        if collecting is not None:
            collecting.append(line)
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and stack:
            directions[tuple(item[:2] for item in stack)] = match.group(1)
        depth += line.count("{") - line.count("}")
        while stack and depth <= stack[-1][2]:
            group, name, _ = stack.pop()
            if group == "lu_table_template":
                body = " ".join(collecting)
                templates[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
                collecting = None
            elif group in ("cell_rise", "cell_fall"):
                body = " ".join(collecting).replace("\\", " ")
                collecting = None
                cell = next((item[1] for item in stack if item[0] == "cell"), None)
                owner = next((item for item in reversed(stack) if item[0] in ("pin", "bus")), None)
                if cell is None or owner is None:
                    continue
                variables = templates.get(name, [])
                index = [list(map(float, re.sub(r"[\"\s]", "", values).split(",")))
                         for values in re.findall(r"index_\d\s*\(\s*(\"[^)]*)\)", body)]
                values = [list(map(float, row.split(","))) for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
                pin = re.sub(r"\[.*$", "", owner[1])
                tables.setdefault((cell, pin), []).append((group, variables, index, values))
    return tables


def holding_resistance(tables, cell, pin, state):
    """Largest slope of delay against load, at the smallest input slew, of
    the arcs that drive the held level (falling for low, rising for high)."""
    kind = "cell_fall" if state == "low" else "cell_rise"
    slopes = []
    for group, variables, index, values in tables.get((cell, re.sub(r"\[.*$", "", pin)), []):
        if group != kind:
            continue
        matrix = np.array(values, dtype=float)
        if len(variables) == 2 and len(index) == 2 and matrix.shape == (len(index[0]), len(index[1])):
            if "capacitance" in variables[1]:
                loads, delays = index[1], matrix[int(np.argmin(index[0])), :]
            elif "capacitance" in variables[0]:
                loads, delays = index[0], matrix[:, int(np.argmin(index[1]))]
            else:
                continue
        elif len(variables) == 1 and len(index) == 1 and "capacitance" in variables[0]:
            loads, delays = index[0], matrix.reshape(-1)
        else:
            continue
        steps = np.diff(delays) / np.diff(loads)
        if len(steps):
            slopes.append(float(np.max(steps)) * 1000.0)
    if not slopes:
        return None
    return max(slopes)


# TIE CELLS

def tie_resistances(spice, spiceinit, work, margins):
    """Holding resistance of the tie cells from a DC sweep: a current is
    forced into the output and the voltage read. The chord resistance at the
    corner's least margin is taken, since the output device leaves its linear
    region as the voltage rises and a glitch below the margin sees no more."""
    results = {}
    for corner, settings in CORNERS.items():
        folder = os.path.join(work, "tie", corner)
        os.makedirs(folder, exist_ok=True)
        shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
        supply = settings["supply"]
        deck = [f"tie cell holding resistance at {corner}", f".lib cornerMOSlv.lib {settings['models']}",
                f".include {spice}", f".temp {settings['temperature']}", f"VSUPPLY vdd 0 {supply}",
                "XLOW low vdd 0 sg13g2_tielo", "XHIGH high vdd 0 sg13g2_tiehi",
                "ILOW 0 low 0", "IHIGH high 0 0", ".control",
                "dc ILOW 0 2m 2u", "set filetype=ascii", "write low.raw v(low)",
                "dc IHIGH 0 2m 2u", "write high.raw v(high)", "quit", ".endc", ".end"]
        with open(os.path.join(folder, "tie.sp"), "w") as file:
            file.write("\n".join(deck) + "\n")
        with open(os.path.join(folder, "ngspice.log"), "w") as log:
            status = subprocess.run(["ngspice", "-b", "tie.sp"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, PDK="ihp-sg13g2"), timeout=300).returncode
        for cell, (pin, state) in TIE_CELLS.items():
            raw = os.path.join(folder, f"{state}.raw")
            if status != 0 or not os.path.isfile(raw):
                fail(f"the tie cell sweep at {corner} failed (see {folder}/ngspice.log)")
            text = open(raw).read().split("Values:", 1)[1].split()
            points = np.array(text, dtype=float).reshape(-1, 3)
            current, voltage = points[:, 1], points[:, 2]
            if state == "low":
                shift = voltage
                margin = margins["least"][corner]["low"]
            else:
                shift = supply - voltage
                margin = margins["least"][corner]["high"]
            current = np.abs(current)
            small = shift[1] / current[1]
            if shift[-1] < margin:
                fail(f"{cell} at {corner} moves only {shift[-1]:.3f} V at 2 mA, so its chord at the margin is unknown")
            at_margin = float(np.interp(margin, shift, current))
            chord = margin / at_margin
            results[(cell, pin, state, corner)] = max(small, chord)
            results[("figures", cell, corner)] = (small, chord, margin)
    return results


# MARGINS

def read_margins(path):
    if not os.path.isfile(path):
        fail(f"no noise margin table '{path}' (make noise-margins writes it)")
    rows = {}
    least = {corner: {"low": 9.0, "high": 9.0} for corner in CORNERS}
    with open(path) as file:
        first = file.readline()
        if not first.startswith("# generated"):
            fail(f"{path} does not say that it is generated")
        header = file.readline().strip().split(",")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split(",")))
            if row["corner"] not in CORNERS:
                fail(f"{path}: corner {row['corner']} is not understood")
            if not row["nml"]:
                rows[(row["cell"], row["pin"], row["corner"])] = None
                continue
            low, high = float(row["nml"]), float(row["nmh"])
            rows[(row["cell"], row["pin"], row["corner"])] = (low, high)
            if not row["cell"].startswith("RM_"):
                least[row["corner"]]["low"] = min(least[row["corner"]]["low"], low)
                least[row["corner"]]["high"] = min(least[row["corner"]]["high"], high)
    return {"rows": rows, "least": least}


def margin_of(margins, cell, pin, corner):
    """(NML, NMH) of a receiving pin; a bus bit may share its bus's row."""
    rows = margins["rows"]
    for key in ((cell, pin, corner), (cell, re.sub(r"\[\d+\]$", "[*]", pin), corner)):
        if key in rows:
            return rows[key], True
    return None, False


# TRANSITIONS

def read_transitions(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no transitions '{path}' (the timing run writes them)")
    slews = {}
    clocks = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#"):
                continue
            tokens = line.split()
            if len(tokens) != 4 or tokens[0] not in ("port", "pin") or tokens[3] not in ("clock", "data"):
                fail(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            name = plain(tokens[1])
            if tokens[2] != "-":
                slews[name] = float(tokens[2])
            else:
                slews[name] = None
            if tokens[3] == "clock":
                clocks.add(name)
    if not slews:
        fail(f"{path} holds no driver")
    return slews, clocks


def sdc_driving_cell(path):
    text = open(path).read() if os.path.isfile(path) else fail(f"no constraints '{path}'")
    match = re.search(r"^set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", text, re.M)
    if not match:
        fail(f"{path} sets no driving cell on all inputs, so the input ports have no holding resistance")
    return match.group(1), match.group(2)


# FLAT NETS

class Part:
    __slots__ = ("level", "lane", "net", "key")

    def __init__(self, level, lane, net):
        self.level, self.lane, self.net = level, lane, net
        self.key = (level, lane, net["name"])


def main():
    parser = argparse.ArgumentParser()
    for level in ("top", "lane"):
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--transitions-{corner}", required=True)
        parser.add_argument(f"--liberty-{corner}", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cells-spice", required=True)
    parser.add_argument("--spiceinit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--damage", default="")
    arguments = parser.parse_args()
    started = time.time()
    if arguments.damage not in ("", "reset-coupling"):
        fail(f"unknown damage '{arguments.damage}'")
    if shutil.which("ngspice") is None:
        fail("ngspice is not on the path")
    os.makedirs(arguments.work, exist_ok=True)

    # INPUTS
    margins = read_margins(arguments.margins)
    port_cell, port_pin = sdc_driving_cell(arguments.sdc)
    tables = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        for path in getattr(arguments, f"liberty_{corner}"):
            read_liberty(path, tables[corner])
    transitions = {corner: read_transitions(getattr(arguments, f"transitions_{corner}")) for corner in CORNERS}
    ties = tie_resistances(arguments.cells_spice, arguments.spiceinit, arguments.work, margins)
    top = read_corner_spefs({corner: getattr(arguments, f"top_spef_{corner}") for corner in CORNERS})
    lane = read_corner_spefs({corner: getattr(arguments, f"lane_spef_{corner}") for corner in CORNERS})
    print(f"parasitics read: top {len(top['slow']['nets'])} nets, lane {len(lane['slow']['nets'])} nets "
          f"({time.time() - started:.0f} s)")

    if arguments.damage == "reset-coupling":
        top = damage_reset_coupling(arguments, top)

    report = evaluate(arguments, top, lane, tables, transitions, ties, margins, port_cell, port_pin, started)
    sys.exit(report)


def damage_reset_coupling(arguments, top):
    """A copy of the top's parasitics in which the reset net with the most
    coupling has it raised 30 times; the bound must fail on it."""
    best = None
    for net in top["slow"]["nets"]:
        if any(pin.split(":")[-1] in RESET_PINS for pin, direction, cell in net["pins"] if cell):
            coupling = sum(value for _, _, value in net["cc"])
            if best is None or coupling > best[0]:
                best = (coupling, net["name"])
    if best is None:
        fail("no reset net was found to damage")
    paths = {}
    for corner in CORNERS:
        source = getattr(arguments, f"top_spef_{corner}")
        target = os.path.join(arguments.work, f"damaged_top_{corner}.spef")
        names = {}
        inside = False
        raised = 0
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                tokens = line.split()
                if len(tokens) == 2 and tokens[0].startswith("*") and tokens[0][1:].isdigit():
                    names[tokens[0]] = tokens[1]
                if line.startswith("*D_NET"):
                    inside = plain(names.get(tokens[1], tokens[1])) == best[1]
                elif line.startswith("*END"):
                    inside = False
                elif inside and len(tokens) == 4 and tokens[0].isdigit() and not line.startswith("*"):
                    try:
                        value = float(tokens[3])
                        if tokens[2].startswith("*") or ":" in tokens[2] or not tokens[2][0].isdigit():
                            line = f"{tokens[0]} {tokens[1]} {tokens[2]} {value * 30:g}\n"
                            raised += 1
                    except ValueError:
                        pass
                writer.write(line)
        if not raised:
            fail(f"no coupling of {best[1]} was found to raise")
        paths[corner] = target
    print(f"DAMAGE reset-coupling: coupling of {best[1]} ({best[0] * 1000:.2f} fF in C_UNIT) raised 30 times in a copy")
    return read_corner_spefs(paths)


def evaluate(arguments, top, lane, tables, transitions, ties, margins, port_cell, port_pin, started):
    # PARTS AND JOINS
    top_nets = top["slow"]["nets"]
    lane_nets = lane["slow"]["nets"]
    lane_instances = set()
    for net in top_nets:
        for node, direction, cell in net["pins"]:
            if cell == LANE_CELL:
                lane_instances.add(node.rsplit(":", 1)[0])
    if lane_instances != set(LANES):
        fail(f"the top's parasitics show lane instances {sorted(lane_instances)}, not {list(LANES)}")
    lane_port_net = {}
    for index, net in enumerate(lane_nets):
        for node, direction, cell in net["pins"]:
            if cell is None:
                lane_port_net[node] = index

    parent = {}

    def find(key):
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    joins = []
    for index, net in enumerate(top_nets):
        for node, direction, cell in net["pins"]:
            if cell == LANE_CELL:
                instance, port = node.rsplit(":", 1)
                if port not in lane_port_net:
                    fail(f"lane pin {node} of top net {net['name']} has no net in the lane's parasitics")
                join(("top", None, index), ("lane", instance, lane_port_net[port]))
                joins.append((("top", None, index), node, ("lane", instance, lane_port_net[port]), port))
    groups = collections.defaultdict(list)
    for index in range(len(top_nets)):
        groups[find(("top", None, index))].append(("top", None, index))
    port_parts = set()
    for instance in LANES:
        for index in set(lane_port_net.values()):
            key = ("lane", instance, index)
            groups[find(key)].append(key)
            port_parts.add(index)
    for index in range(len(lane_nets)):
        if index not in port_parts:
            groups[("lane", "*", index)].append(("lane", "*", index))
    flats = list(groups.values())
    join_at = collections.defaultdict(list)
    for top_key, top_node, lane_key, port in joins:
        join_at[find(top_key)].append((f"top|{top_node}", f"{lane_key[1]}|{port}"))

    def net_of(key):
        level, instance, index = key
        return top_nets[index] if level == "top" else lane_nets[index]

    def prefix(key):
        return "top|" if key[0] == "top" else f"{key[1]}|"

    def hierarchical(key, node):
        """Name of a pin or node in the flat design, as the timer names it."""
        name = node.replace(":", "/")
        return name if key[0] == "top" or key[1] == "*" else f"{key[1]}/{name}"

    # DRIVERS, RECEIVERS AND TRANSITIONS
    problems = []
    flat_info = []
    for flat in flats:
        drivers = []
        receivers = []
        for key in flat:
            net = net_of(key)
            for node, direction, cell in net["pins"]:
                if cell is None:
                    if key[0] == "top":
                        if direction == "I":
                            drivers.append((prefix(key) + node, "port", node, port_cell, port_pin))
                        elif direction == "O":
                            receivers.append((prefix(key) + node, "port", node))
                        else:
                            problems.append(f"top port {node} of direction {direction}")
                    continue
                if cell == LANE_CELL:
                    continue
                if direction == "O":
                    drivers.append((prefix(key) + node, cell, hierarchical(key, node), cell, node.rsplit(":", 1)[1]))
                elif direction == "I":
                    if cell not in DIODES:
                        receivers.append((prefix(key) + node, cell, hierarchical(key, node)))
                else:
                    problems.append(f"pin {node} of direction {direction}")
        flat_info.append({"parts": flat, "drivers": drivers, "receivers": receivers})
    if problems:
        fail(f"{len(problems)} pins are not understood, for example {problems[:3]}")

    def least_slew(corner, driver_name, lane_key):
        slews = transitions[corner][0]
        if lane_key == "*":
            found = [slews.get(f"{instance}/{driver_name}") for instance in LANES]
            if any(name not in slews for name in (f"{instance}/{driver_name}" for instance in LANES)):
                return "missing"
            found = [value for value in found if value is not None]
            return min(found) if found else None
        if driver_name not in slews:
            return "missing"
        return slews[driver_name]

    slew_of = {corner: {} for corner in CORNERS}
    missing = []
    for number, info in enumerate(flat_info):
        for corner in CORNERS:
            if len(info["drivers"]) != 1:
                slew_of[corner][number] = None
                continue
            driver = info["drivers"][0]
            lane_key = info["parts"][0][1] if info["parts"][0][0] == "lane" else None
            name = driver[2]
            if lane_key == "*":
                name = driver[2]
            value = least_slew(corner, name, lane_key)
            if value == "missing":
                missing.append(name)
                value = None
            slew_of[corner][number] = value
    if missing:
        fail(f"{len(missing)} drivers are not in the timing run's transitions, for example {missing[:3]}")
    floor = {}
    for corner in CORNERS:
        timed = [value for value in slew_of[corner].values() if value]
        if not timed:
            fail(f"no net has a transition at {corner}")
        floor[corner] = min(timed)

    # aggressor lookup: each part's net index to its flat net
    flat_of = {}
    for number, info in enumerate(flat_info):
        for key in info["parts"]:
            flat_of[key] = number
    lane_flats = collections.defaultdict(list)
    for key, number in flat_of.items():
        if key[0] == "lane":
            lane_flats[key[2]].append(number)
    top_pin_net = {}
    for index, net in enumerate(top_nets):
        top_pin_net[net["name"]] = index
        for node, direction, cell in net["pins"]:
            top_pin_net[node] = index
    lane_pin_net = {}
    for index, net in enumerate(lane_nets):
        lane_pin_net[net["name"]] = index
        for node, direction, cell in net["pins"]:
            lane_pin_net[node] = index

    def aggressor_flats(level, node):
        table = top_pin_net if level == "top" else lane_pin_net
        index = table.get(node)
        if index is None:
            index = table.get(node.rsplit(":", 1)[0])
        if index is None:
            return None
        if level == "top":
            return [flat_of[("top", None, index)]]
        return lane_flats[index]

    # CLASSES
    clocks = transitions["slow"][1] | transitions["fast"][1]
    classes = collections.defaultdict(set)
    driver_flat = {}
    for number, info in enumerate(flat_info):
        for driver in info["drivers"]:
            driver_flat[driver[0]] = number
            if driver[1] == "port":
                if driver[2] in clocks:
                    classes[number].add("clock")
                if driver[2] in ("scan_en", "test_mode"):
                    classes[number].add(driver[2])
            elif driver[2] in clocks or (info["parts"][0][1] == "*" and any(f"{lane_name}/{driver[2]}" in clocks for lane_name in LANES)):
                classes[number].add("clock")
        for receiver in info["receivers"]:
            if receiver[1] == "port":
                continue
            pin = receiver[0].rsplit(":", 1)[1]
            if pin in RESET_PINS:
                classes[number].add("reset")
            if receiver[1].startswith("RM_IHPSG13") and SRAM_JUDGED_PINS.match(pin):
                classes[number].add("sram")
        if len(info["parts"]) > 1:
            classes[number].add("crossing")

    # buffer trees: resets upstream to their source, scan_en and test_mode downstream
    receivers_by_flat = {number: info["receivers"] for number, info in enumerate(flat_info)}
    buffer_output = {}
    for number, info in enumerate(flat_info):
        for driver in info["drivers"]:
            if driver[1] != "port" and BUFFERS.match(driver[1]):
                instance = driver[0].rsplit(":", 1)[0]
                buffer_output[instance] = number
    buffer_input = {}
    for number, info in enumerate(flat_info):
        for receiver in info["receivers"]:
            if BUFFERS.match(receiver[1]):
                buffer_input[receiver[0].rsplit(":", 1)[0]] = number
    for name in ("scan_en", "test_mode"):
        frontier = [number for number, found in classes.items() if name in found]
        while frontier:
            number = frontier.pop()
            for receiver in receivers_by_flat[number]:
                instance = receiver[0].rsplit(":", 1)[0]
                if BUFFERS.match(receiver[1]) and instance in buffer_output:
                    following = buffer_output[instance]
                    if name not in classes[following]:
                        classes[following].add(name)
                        frontier.append(following)
    frontier = [number for number, found in classes.items() if "reset" in found]
    while frontier:
        number = frontier.pop()
        for driver in flat_info[number]["drivers"]:
            instance = driver[0].rsplit(":", 1)[0]
            if driver[1] != "port" and BUFFERS.match(driver[1]) and instance in buffer_input:
                preceding = buffer_input[instance]
                if "reset" not in classes[preceding]:
                    classes[preceding].add("reset")
                    frontier.append(preceding)
    for name in ("clock", "reset", "scan_en", "test_mode"):
        if not any(name in found for found in classes.values()):
            fail(f"no {name} net was found")

    # BOUND
    results = []
    stats = collections.Counter()
    untimed_aggressors = collections.Counter()
    self_coupling = collections.Counter()
    for number, info in enumerate(flat_info):
        judged = sorted(classes.get(number, ()))
        if not info["receivers"]:
            stats["nets without a receiver"] += 1
            continue
        if len(info["drivers"]) != 1:
            stats["nets without exactly one driver"] += 1
            if judged:
                fail(f"judged net {describe(info)} has {len(info['drivers'])} drivers")
            continue
        driver = info["drivers"][0]
        states = ["low", "high"]
        if driver[1] in TIE_CELLS:
            states = [TIE_CELLS[driver[1]][1]]

        # graph of the flat net
        nodes = {}

        def node_id(name):
            if name not in nodes:
                nodes[name] = len(nodes)
            return nodes[name]

        edges = []
        coupling = []
        for key in info["parts"]:
            net = net_of(key)
            head = prefix(key)
            for a, b, value in net["res"]:
                edges.append((node_id(head + a), node_id(head + b), value))
            level = key[0]
            for a, b, value in net["cc"]:
                coupling.append((node_id(head + a), level, b, value))
            for node, direction, cell in net["pins"]:
                node_id(head + node)
        for top_node, lane_node in join_at.get(find(info["parts"][0]), []):
            edges.append((node_id(top_node), node_id(lane_node), 0.0))
        root = node_id(driver[0])
        count = len(nodes)
        adjacency = [[] for _ in range(count)]
        for a, b, value in edges:
            adjacency[a].append((b, value))
            adjacency[b].append((a, value))
        order = [root]
        up = [-1] * count
        up_r = [0.0] * count
        seen = [False] * count
        seen[root] = True
        for node in order:
            for other, value in adjacency[node]:
                if not seen[other]:
                    seen[other] = True
                    up[other] = node
                    up_r[other] = value
                    order.append(other)
        loops = len(edges) - (len(order) - 1)
        if loops > 0:
            stats["nets with resistor loops"] += 1
        unreached = [name for name, index in nodes.items() if not seen[index]]
        receiver_nodes = [nodes[receiver[0]] for receiver in info["receivers"]]
        if any(not seen[index] for index in receiver_nodes):
            if edges:
                stats["nets with a receiver off the resistor tree"] += 1
                if judged:
                    fail(f"judged net {describe(info)} has a receiver that its resistors do not reach")
            # A net without resistors is one node.
            for index in range(count):
                if not seen[index]:
                    seen[index] = True
                    up[index] = root
                    up_r[index] = 0.0
                    order.append(index)

        for corner, settings in CORNERS.items():
            supply = settings["supply"]
            scale = {"top": top[corner]["c_scale"], "lane": lane[corner]["c_scale"]}
            current = np.zeros(count)
            sources = []
            for node, level, other, value in coupling:
                flats = aggressor_flats(level, other)
                # Coupling between two parts of the victim itself moves with
                # it, so a held net has no aggressor there.
                if flats and number in flats:
                    self_coupling[corner] += 1
                    continue
                slews = [slew_of[corner][item] for item in flats] if flats else []
                slews = [value_ for value_ in slews if value_]
                if slews:
                    slew = min(slews)
                else:
                    slew = floor[corner]
                    untimed_aggressors[corner] += 1
                amount = value * scale[level] * supply / (slew * SLEW_TO_RAMP)
                target = node if seen[node] else root
                current[target] += amount
                sources.append((target, other, amount, level))
            if loops > 0:
                voltage_tree = solve_network(count, edges, root, current)
            else:
                downstream = current.copy()
                for node in reversed(order):
                    if up[node] >= 0:
                        downstream[up[node]] += downstream[node]
                voltage_tree = np.zeros(count)
                for node in order[1:]:
                    voltage_tree[node] = voltage_tree[up[node]] + up_r[node] * downstream[node] * 1e-3
            total = float(current.sum())
            for state in states:
                if driver[1] in TIE_CELLS:
                    resistance = ties[(driver[1], driver[4], state, corner)]
                else:
                    resistance = holding_resistance(tables[corner], driver[3], driver[4], state)
                    if resistance is None:
                        fail(f"no holding resistance of {driver[3]}/{driver[4]} held {state} at {corner}")
                for receiver, index in zip(info["receivers"], receiver_nodes):
                    glitch = min(supply, resistance * total * 1e-3 + float(voltage_tree[index]))
                    if receiver[1] == "port":
                        margin = margins["least"][corner][state]
                    else:
                        found, known = margin_of(margins, receiver[1], receiver[0].rsplit(":", 1)[1], corner)
                        if not known:
                            if judged:
                                fail(f"no noise margin of {receiver[1]}/{receiver[0].rsplit(':', 1)[1]} at {corner}")
                            margin = None
                        elif found is None:
                            continue
                        else:
                            margin = found[0] if state == "low" else found[1]
                    results.append((glitch, margin, number, receiver, corner, state, resistance, judged,
                                    (sources, up, up_r, index, root)))
    seconds = time.time() - started
    stats["coupling entries within the victim's own net, left out (slow)"] = self_coupling["slow"]
    stats["coupling entries within the victim's own net, left out (fast)"] = self_coupling["fast"]
    return write_report(arguments, results, flat_info, classes, stats, untimed_aggressors, floor, ties, seconds,
                        nodes_name_lookup=None)


def solve_network(count, edges, root, current):
    conductance = np.zeros((count, count))
    for a, b, value in edges:
        g = 1.0 / max(value, 1e-3)
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    conductance[root, :] = 0.0
    conductance[root, root] = 1.0
    rhs = current * 1e-3
    rhs[root] = 0.0
    # The root is grounded here, and the holding resistance is added by the caller.
    return np.linalg.solve(conductance, rhs)


def describe(info):
    driver = info["drivers"][0][0] if info["drivers"] else "no driver"
    return f"driven from {driver.replace('|', ' ')}"


def aggressor_shares(sources, up, up_r, receiver, root, resistance):
    """Share of each aggressor in the glitch at one receiver (tree nets)."""
    path = {}
    distance = 0.0
    chain = []
    node = receiver
    while node >= 0:
        chain.append(node)
        node = up[node]
    total_r = {}
    running = 0.0
    for node in reversed(chain):
        running += up_r[node] if node != root else 0.0
        total_r[node] = running
    shares = collections.Counter()
    for target, other, amount, level in sources:
        node = target
        while node not in total_r and node >= 0:
            node = up[node]
        common = total_r.get(node, 0.0)
        shares[(level, other.rsplit(":", 1)[0])] += (resistance + common) * amount * 1e-3
    return shares


def write_report(arguments, results, flat_info, classes, stats, untimed_aggressors, floor, ties, seconds, nodes_name_lookup):
    failing = [item for item in results if item[7] and item[1] is not None and item[0] >= item[1]]
    lines = []
    lines.append("NOISE BOUND")
    lines.append("")
    lines.append("Peak glitch on held nets by Devgan's metric over each net's RC tree, against the receiver's DC margin.")
    lines.append(f"aggressor ramp = least driver slew / 0.6; coupling to a net without a timed transition takes the corner's least slew "
                 f"(slow {floor['slow']:.4f} ns, fast {floor['fast']:.4f} ns)")
    lines.append(f"coupling entries on aggressors without a timed transition: slow {untimed_aggressors['slow']}, fast {untimed_aggressors['fast']}")
    for key in sorted(stats):
        lines.append(f"{key}: {stats[key]}")
    lines.append("")
    lines.append("TIE CELLS (holding resistance, ohm: small signal, chord at the least margin)")
    for key, value in sorted((key, value) for key, value in ties.items() if key[0] == "figures"):
        small, chord, margin = value
        lines.append(f"{key[1]:14s} {key[2]:5s} {small:8.0f} {chord:8.0f} at {margin:.3f} V")
    lines.append("")

    def name_of(receiver):
        return receiver[2] if receiver[1] == "port" else receiver[2]

    def net_name(number):
        info = flat_info[number]
        driver = info["drivers"][0]
        return driver[2] if driver[1] == "port" else driver[2]

    lines.append("WORST JUDGED RECEIVER PER CLASS")
    lines.append(f"{'class':10s} {'corner':6s} {'held':5s} {'glitch V':>9s} {'margin V':>9s} {'ratio':>6s}  receiver (driver)")
    worst_rows = {}
    for item in results:
        glitch, margin, number, receiver, corner, state, resistance, judged, _ = item
        if margin is None:
            continue
        for name in judged:
            key = (name, corner)
            ratio = glitch / margin
            if key not in worst_rows or ratio > worst_rows[key][0]:
                worst_rows[key] = (ratio, item)
    for name in CLASSES:
        for corner in CORNERS:
            if (name, corner) not in worst_rows:
                lines.append(f"{name:10s} {corner:6s} no judged receiver")
                continue
            ratio, item = worst_rows[(name, corner)]
            glitch, margin, number, receiver, corner_, state, resistance, judged, _ = item
            lines.append(f"{name:10s} {corner:6s} {state:5s} {glitch:9.4f} {margin:9.4f} {ratio:6.3f}  "
                         f"{name_of(receiver)} ({net_name(number)}, {resistance:.0f} ohm)")
    lines.append("")
    counts = collections.Counter()
    for number, found in classes.items():
        for name in found:
            counts[name] += 1
    lines.append("judged nets: " + ", ".join(f"{name} {counts[name]}" for name in CLASSES))
    lines.append(f"judged receivers checked: {sum(1 for item in results if item[7])}, failing: {len(failing)}")
    lines.append("")

    lines.append("WORST 20 OTHER NETS (reported, not judged)")
    lines.append(f"{'corner':6s} {'held':5s} {'glitch V':>9s} {'margin V':>9s}  receiver (driver)")
    others = {}
    for item in results:
        if item[7]:
            continue
        key = item[2]
        ratio = item[0] / item[1] if item[1] else item[0]
        if key not in others or ratio > others[key][0]:
            others[key] = (ratio, item)
    for ratio, item in sorted(others.values(), key=lambda pair: -pair[0])[:20]:
        glitch, margin, number, receiver, corner, state, resistance, judged, _ = item
        margin_text = f"{margin:9.4f}" if margin is not None else "        -"
        lines.append(f"{corner:6s} {state:5s} {glitch:9.4f} {margin_text}  {name_of(receiver)} ({net_name(number)})")
    lines.append("")

    if failing:
        lines.append("FAILING JUDGED RECEIVERS (first 20, with the aggressors that add most)")
        for item in sorted(failing, key=lambda entry: -entry[0] / entry[1])[:20]:
            glitch, margin, number, receiver, corner, state, resistance, judged, (sources, up, up_r, index, root) = item
            lines.append(f"{'/'.join(judged)} {corner} held {state}: {name_of(receiver)} glitch {glitch:.4f} V, margin {margin:.4f} V, "
                         f"driver {net_name(number)} ({resistance:.0f} ohm)")
            shares = aggressor_shares(sources, up, up_r, index, root, resistance)
            total = sum(shares.values()) or 1.0
            for (level, other), value in shares.most_common(5):
                lines.append(f"    {level} {other}: {value:.4f} V ({100 * value / total:.0f} %)")
        lines.append("")
    # Every failing judged receiver, for sorting the causes: the holding part
    # (driver resistance times all coupled current) and the wire part.
    table = os.path.join(arguments.work, "failing.csv")
    with open(table, "w") as file:
        file.write("class,corner,held,receiver,receiver_cell,driver,driver_cell,holding_ohm,glitch_v,margin_v,"
                   "holding_part_v,wire_part_v,first_aggressor,first_share_v\n")
        for item in sorted(failing, key=lambda entry: -entry[0] / entry[1]):
            glitch, margin, number, receiver, corner, state, resistance, judged, (sources, up, up_r, index, root) = item
            shares = aggressor_shares(sources, up, up_r, index, root, resistance)
            holding = resistance * sum(amount for _, _, amount, _ in sources) * 1e-3
            first = shares.most_common(1)[0] if shares else (("-", "-"), 0.0)
            driver = flat_info[number]["drivers"][0]
            file.write(f"{'/'.join(judged)},{corner},{state},{name_of(receiver)},{receiver[1]},{net_name(number)},"
                       f"{driver[1]},{resistance:.0f},{glitch:.4f},{margin:.4f},{holding:.4f},"
                       f"{sum(shares.values()) - holding:.4f},{first[0][0]} {first[0][1]},{first[1]:.4f}\n")
    lines.append(f"every failing judged receiver: {table}")
    lines.append(f"run time {seconds:.0f} s")
    verdict = "NOISE BOUND FAIL" if failing else "NOISE BOUND PASS"
    if failing:
        verdict += f" ({len(failing)} judged receivers at or over their margin)"
    lines.append(verdict)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ") or failing))
    return 1 if failing else 0


if __name__ == "__main__":
    main()
