#!/usr/bin/env python3
import argparse
import glob
import json
import math
import os
import re
import sys

import lane_budgets

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
CELL_LEFS = [os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"),
             *sorted(glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))]

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PLANNED = ("fill", "command", "weights")

# The runs to the farthest lanes, as the physical design notes take them:
# lane 3 for the fill, lanes 0 and 3 for the buses that the head register
# and the footprint unit's register drive from the middle of the strip.
FARTHEST = {"fill": ["u_lane3"], "command": ["u_lane0", "u_lane3"], "weights": ["u_lane0", "u_lane3"]}

WIRE_STEP = 50.0        # um, the layout figures are rounded up to this
CAP_STEP = 1.0          # fF, the lane pins' load

REPEATER = "bus_repeater_"


def fail(message):
    print(f"BUDGET FIGURES FAIL: {message}")
    sys.exit(1)


def round_up(value, step):
    return math.ceil(round(value / step, 6)) * step


# CELL PINS

def read_lef(path, masters, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    found = 0
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1[ \t]*$", text, re.M | re.S):
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1[ \t]*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            if not direction:
                fail(f"{path}: pin {pin} of {name} has no direction")
            rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)
            centre = None
            if rect:
                x0, y0, x1, y1 = map(float, rect.groups())
                centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            pins[pin] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "centre": centre}
        masters[name] = pins
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        found += 1
    if not found:
        fail(f"{path} holds no macro")


def is_register(pins):
    return "CLK" in pins and any(pin in pins for pin in ("Q", "Q_N"))


def is_buffer(pins):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    inputs = [name for name, pin in signal.items() if pin["direction"] == "INPUT"]
    outputs = [name for name, pin in signal.items() if pin["direction"] == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not is_register(pins)


# THE TOP'S DEF

def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"the top's DEF {path} could not be read: {error}")
    dbu = None
    components = {}
    ports = {}
    nets = {}
    terminal_net = {}
    section = None
    statement = []
    ended = set()
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    dbu = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    fail(f"{path}:{number}: {section} ends inside a statement")
                ended.add(section)
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, components, path, number)
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET \S+ .*?\+ DIRECTION (\w+)", " ".join(statement))
                if not match:
                    fail(f"{path}:{number}: unparsed pin: {' '.join(statement)[:120]}")
                ports[match.group(1)] = match.group(2)
            elif section == "NETS":
                read_net(statement, nets, terminal_net, path, number)
            statement = []
    if section is not None:
        fail(f"{path}: the file ends inside its {section} section")
    missing = {"COMPONENTS", "PINS", "NETS"} - ended
    if dbu is None or missing:
        fail(f"{path}: no {' and no '.join(sorted(missing | ({'UNITS'} if dbu is None else set())))}")
    for net in nets.values():
        net["length"] /= dbu
    return {"dbu": dbu, "components": components, "ports": ports, "nets": nets, "terminal_net": terminal_net}


def read_component(words, components, path, number):
    if len(words) < 4 or words[0] != "-":
        fail(f"{path}:{number}: unparsed component: {' '.join(words)[:120]}")
    name, master = words[1], words[2]
    place = None
    status = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                fail(f"{path}:{number}: unparsed placement of {name}")
            status = word
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    components[name] = {"master": master, "status": status, "place": place}


# A net's length is the sum of its routed segments. Vias, patches and
# virtual jumps add none.
def read_net(words, nets, terminal_net, path, number):
    if words[0] != "-" or len(words) < 3:
        fail(f"{path}:{number}: unparsed net: {' '.join(words)[:120]}")
    name = words[1]
    terminals = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            fail(f"{path}:{number}: unparsed connection of net {name}")
        terminals.append((words[index + 1], words[index + 2]))
        index += 4
    length = 0
    point = None
    virtual = False
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"):
            point = None
            index += 1
        elif word == "RECT":
            index += 6
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{path}:{number}: unparsed point in net {name}")
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed point in net {name}")
            if point is not None and not virtual:
                length += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            virtual = False
            index = close + 1
        else:
            index += 1
    nets[name] = {"terminals": terminals, "length": length}
    for terminal in terminals:
        terminal_net[terminal] = name


# THE LANE'S TIMING VIEW

def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"the lane's Liberty view {path} could not be read: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() not in ("pf", "ff"):
        fail(f"{path}: no capacitive_load_unit in pF or fF")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)

    pins = {}
    stack = []
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);", text):
        if token.group(1):
            stack.append((token.group(1), token.group(2).strip().strip('"'), {}))
        elif token.group(0) == "}":
            if not stack:
                fail(f"{path}: unbalanced braces at character {token.start()}")
            group, name, attributes = stack.pop()
            if group == "pin" and stack and stack[-1][0] in ("cell", "bus"):
                pins[name] = attributes
        elif stack:
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
    if stack:
        fail(f"{path}: the file ends inside group {stack[-1][0]}")

    loads = {}
    for name, attributes in pins.items():
        if attributes.get("direction") != "input":
            continue
        values = [attributes[key] for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in attributes]
        if not values:
            fail(f"{path}: input {name} has no capacitance")
        try:
            loads[name] = max(float(value) for value in values) * scale
        except ValueError:
            fail(f"{path}: unparsed capacitance of {name}")
    if not loads:
        fail(f"{path} gives no input pin")
    return loads


# WALK BACK FROM THE LANE PINS

def centre(component, sizes, dbu):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    return (x / dbu + width / 2, y / dbu + height / 2)


def driver(net_name, layout, masters):
    drivers = []
    unknown = []
    for instance, pin in layout["nets"][net_name]["terminals"]:
        if instance == "PIN":
            if layout["ports"].get(pin) == "INPUT":
                drivers.append((instance, pin))
            continue
        master = layout["components"][instance]["master"]
        if master not in masters or pin not in masters[master]:
            unknown.append(f"{instance}/{pin}")
        elif masters[master][pin]["direction"] == "OUTPUT":
            drivers.append((instance, pin))
    if len(drivers) != 1:
        fail(f"net {net_name} has {len(drivers)} drivers" + (f" (pins of no known cell: {', '.join(unknown)})" if unknown else ""))
    return drivers[0]


def walk(lane, pin, layout, masters):
    net = layout["terminal_net"].get((lane, pin))
    if net is None:
        fail(f"{lane}/{pin} is on no net")
    pin_net = net
    chain = []
    while True:
        instance, output = driver(net, layout, masters)
        if instance == "PIN":
            fail(f"{lane}/{pin} is driven from the top's port {output} with no register")
        master = layout["components"][instance]["master"]
        if is_register(masters[master]):
            break
        if not is_buffer(masters[master]) or len(chain) > 64:
            fail(f"the walk back from {lane}/{pin} stops at {instance} ({master}), neither a buffer nor a register")
        chain.append(instance)
        source_pin = next(name for name, entry in masters[master].items()
                          if entry["direction"] == "INPUT" and entry["use"] not in ("POWER", "GROUND"))
        net = layout["terminal_net"].get((instance, source_pin))
        if net is None:
            fail(f"{instance}/{source_pin} on the way to {lane}/{pin} is on no net")
    chain.reverse()
    return {"source": instance, "source_net": net, "chain": chain, "pin_net": pin_net}


def output_net(instance, layout, masters):
    pins = masters[layout["components"][instance]["master"]]
    output = next(name for name, entry in pins.items() if entry["direction"] == "OUTPUT" and name != "Q_N")
    return layout["terminal_net"][(instance, output)]


# The climb runs from the way's first repeater, which stands beside the
# register in the source's region, to the first repeater in the run's row;
# the drop from the last repeater in the row to the lane pin. A way of a
# single step has no row, so it gives neither.
def measure(lane, pin, layout, masters, sizes, lane_pins):
    way = walk(lane, pin, layout, masters)
    dbu = layout["dbu"]
    components = layout["components"]
    repeaters = [name for name in way["chain"] if name.startswith(REPEATER)]
    row = [name for name in repeaters if components[name]["status"] == "FIXED"]
    first = next((name for name in repeaters if components[name]["status"] != "FIXED"), way["source"])
    x, y, orientation = components[lane]["place"]
    if orientation != "N":
        fail(f"{lane} stands {orientation}, the pins are taken for N only")
    pin_y = y / dbu + lane_pins[pin]["centre"][1]
    figures = {"lane": lane, "pin": pin, "source": way["source"], "source_net": way["source_net"],
               "source_length": layout["nets"][way["source_net"]]["length"], "repeaters": len(repeaters),
               "climb": None, "climb_net": None, "drop": None, "drop_net": None}
    if row:
        figures["climb"] = abs(centre(components[row[0]], sizes, dbu)[1] - centre(components[first], sizes, dbu)[1])
        figures["climb_net"] = output_net(first, layout, masters)
        figures["drop"] = abs(centre(components[row[-1]], sizes, dbu)[1] - pin_y)
        figures["drop_net"] = output_net(row[-1], layout, masters)
    return figures


# REPORT

def largest(rows, key):
    rows = [row for row in rows if row[key] is not None]
    return max(rows, key=lambda row: row[key]) if rows else None


def main():
    parser = argparse.ArgumentParser(description="Layout figures of the lane budget derivation, measured on a routed top.")
    parser.add_argument("--def", dest="top_def", required=True, help="the routed top's DEF")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--liberty", required=True, help="the lane's slow timing view")
    parser.add_argument("--lef", action="append", help="cell LEFs for pin directions (default: the kit's cells and SRAMs)")
    parser.add_argument("--run", default="", help="run name to print with the figures")
    parser.add_argument("--write", help="also write the rounded figures as JSON, for lane_budgets.py --figures")
    arguments = parser.parse_args()

    masters = {}
    sizes = {}
    for path in [*(arguments.lef or CELL_LEFS), arguments.lane_lef]:
        read_lef(path, masters, sizes)
    if "warp_lane" not in masters:
        fail(f"{arguments.lane_lef} holds no macro warp_lane")
    lane_pins = {name: pin for name, pin in masters["warp_lane"].items()
                 if pin["use"] not in ("POWER", "GROUND")}

    loads = read_liberty(arguments.liberty)
    layout = read_def(arguments.top_def)
    for lane in LANES:
        if lane not in layout["components"] or layout["components"][lane]["master"] != "warp_lane":
            fail(f"{arguments.top_def} holds no warp_lane {lane}")

    # PER BUS AND LANE
    measured = {}
    for bus in PLANNED:
        names = sorted(name for name in lane_pins if lane_budgets.matches(name, lane_budgets.BUSES[bus]))
        if not names:
            fail(f"{arguments.lane_lef} has no pin of the {bus} bus")
        missing = [name for name in names if name not in loads]
        if missing:
            fail(f"{arguments.liberty} gives no input capacitance for {', '.join(missing[:5])}")
        measured[bus] = {"pins": names, "lanes": {lane: [measure(lane, name, layout, masters, sizes, lane_pins) for name in names]
                                                  for lane in LANES}}

    run = f" of run {arguments.run}" if arguments.run else ""
    print(f"Layout figures{run}: {arguments.top_def}")
    print(f"Lane pins' load: {arguments.liberty}")
    print()
    print(f"{'bus':<8} {'lane':<8} {'bits':>4} {'in row':>6} {'own net um':>10} {'way to':<18} {'climb um':>8} "
          f"{'way to':<18} {'drop um':>7} way to")
    for bus in PLANNED:
        for lane, rows in measured[bus]["lanes"].items():
            own = largest(rows, "source_length")
            climb = largest(rows, "climb")
            drop = largest(rows, "drop")
            with_row = sum(1 for row in rows if row["climb"] is not None)
            line = f"{bus:<8} {lane:<8} {len(rows):4d} {with_row:6d} {own['source_length']:10.1f} {own['pin']:<18} "
            if climb:
                line += f"{climb['climb']:8.1f} {climb['pin']:<18} {drop['drop']:7.1f} {drop['pin']:<18}"
            else:
                line += f"{'-':>8} {'':<18} {'-':>7}"
            print(line.rstrip())
    print()
    print("own net: routed length of the source register's output net. climb: from the way's first repeater, in the")
    print("source's region, to the first repeater in the run's row. drop: from the last repeater in the row to the")
    print("lane pin. in row: bits whose way has repeaters in a run's row; a way of one step gives no climb or drop.")
    print()

    # FIGURES OF THE DERIVATION
    print(f"{'figure':<11} {'bus':<8} {'largest':>8} {'rounded':>7} {'in use':>6}  on")
    current = {"SOURCE_NET": lane_budgets.SOURCE_NET, "RISE": lane_budgets.RISE, "DROP": lane_budgets.DROP,
               "LANE_PIN": lane_budgets.LANE_PIN}
    derived = {figure: {} for figure in current}
    for bus in PLANNED:
        rows = [row for lane in FARTHEST[bus] for row in measured[bus]["lanes"][lane]]
        for figure, key in (("SOURCE_NET", "source_length"), ("RISE", "climb"), ("DROP", "drop")):
            row = largest(rows, key)
            if row is None:
                fail(f"no way of the {bus} bus to {' or '.join(FARTHEST[bus])} has a repeater in a run's row")
            net = {"SOURCE_NET": row["source_net"], "RISE": row["climb_net"], "DROP": row["drop_net"]}[figure]
            derived[figure][bus] = round_up(row[key], WIRE_STEP)
            print(f"{figure:<11} {bus:<8} {row[key]:8.1f} {derived[figure][bus]:7.0f} {current[figure][bus]:6}  "
                  f"net {net} on the way to {row['lane']}/{row['pin']}")
        pin = max(measured[bus]["pins"], key=lambda name: loads[name])
        derived["LANE_PIN"][bus] = round_up(loads[pin], CAP_STEP)
        print(f"{'LANE_PIN':<11} {bus:<8} {loads[pin]:8.1f} {derived['LANE_PIN'][bus]:7.0f} "
              f"{current['LANE_PIN'][bus]:6}  pin {pin}, fF")
    print()
    print(f"farthest lanes: {', '.join(f'{bus} ' + ' and '.join(lanes) for bus, lanes in FARTHEST.items())}. "
          f"Lengths are rounded up to {WIRE_STEP:.0f} um, loads to {CAP_STEP:.0f} fF")
    changed = [f"{figure} {bus}" for figure, values in derived.items() for bus, value in values.items()
               if value != current[figure][bus]]
    for figure, values in derived.items():
        print(f"{figure} = {{{', '.join(f'{chr(34)}{bus}{chr(34)}: {value:.0f}' for bus, value in values.items())}}}")
    if arguments.write:
        with open(arguments.write, "w") as handle:
            json.dump({figure: {bus: int(value) for bus, value in values.items()} for figure, values in derived.items()},
                      handle, indent=1)
            handle.write("\n")
    print(f"BUDGET FIGURES: {len(changed)} of 12 differ from the derivation's: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
