#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib

import repeater_plan

LANE_LEF = "build/flow_top/lane_views/warp_lane.lef"
TOP_DEF = "build/flow_top/results/ihp-sg13g2/warp_top/base/6_final.def"
FUNC_SDC = "constraints/warp_lane_func.sdc"
SHIFT_SDC = "constraints/warp_lane_shift.sdc"
LANE_TOML = "signoff/warp_lane.toml"

# FLOORPLAN

LANE_ORIGINS = {"u_lane0": (4.80, 3.78), "u_lane1": (982.08, 3.78), "u_lane2": (1959.36, 3.78), "u_lane3": (2936.64, 3.78)}

# A source register drives the first repeater of each way and its scan
# successor, all in its region of 24 rows, but the placer may put them a
# region's width apart. A head register also drives the buffer that takes its
# loads outside the bus and the region. The first stage climbs from the
# region to the run's row, and the last drops from that row to the lane pin on
# Metal4. Each figure is the largest on the runs to the farthest lanes of the
# routed top of release 1.1 (run warp_top-27), as scripts/budget_figures.py
# measures them, rounded up to 50 um. The fill runs of lanes 0 to 2 stand
# higher there, but their whole way from the station is shorter than lane 3's.
SOURCE_NET = {"fill": 150, "command": 250, "weights": 250}     # um
RISE = {"fill": 300, "command": 200, "weights": 100}           # um
DROP = {"fill": 350, "command": 100, "weights": 250}           # um
SPLIT = {"command": "sg13g2_buf_4"}

# The largest input capacitance of the lane's pins, by bus, in the slow timing
# view of the lane of release 1.1 (run warp_lane-18), rounded up to 1 fF. Most
# of it was the lane's own wire to its first cell.
LANE_PIN = {"fill": 228, "command": 162, "weights": 55}        # fF

# TIMING

SETUP_UNCERTAINTY = 0.22
SKEW = 0.3              # ns between the levels' clocks
CLOCK_SLEW = 0.15       # ns at a source register's clock pin

# The flow makes every source register an sg13g2_sdfrbp_2 after the scan
# stitch. In run warp_top-26 global placement sized 153 of the 347 back to
# sg13g2_sdfrbp_1 (every head register and 62 of the 64 weight registers),
# and with that cell the command and the weights come to 2.5 ns.
SOURCE_FLOP = "sg13g2_sdfrbp_2"

SHIFT_BUDGET = 8.0      # ns, the engine's ports in shift mode
OVER_CEILING = 3        # exit status when a derived budget is over the ceiling

# Budgets that the bus plan does not derive: the largest delay that the
# routed top of run warp_top-26 gave any lane with the data nets' coupling
# counted twice (run bus-plan-7 on the parasitics of run crosstalk-bound-5),
# and 0.3 ns for the top's movement between layouts. A budget never drops
# below its release 1.0 value, so that a later top keeps at least the room
# that the earlier layouts had.
MEASURED = {
    ("reset", "func"): 2.567,
    ("result", "func"): 0.696,
    ("scan_in", "func"): 5.158,
    ("scan_out", "func"): 4.657,
    ("scan_in", "shift"): 9.558,
    ("scan_out", "shift"): 9.757,
}
FLOOR = {
    ("reset", "func"): 3.1,
    ("result", "func"): 0.8,
    ("scan_in", "func"): 5.2,
    ("scan_out", "func"): 4.6,
    ("scan_in", "shift"): 9.6,
    ("scan_out", "shift"): 9.7,
}
MEASURED_MARGIN = 0.3

BUSES = {
    "fill": ["fill_*"],
    "command": ["cmd_pixel", "cmd_bank_*", "cmd_offset*"],
    "weights": ["cmd_weight*"],
    "reset": ["rst_n"],
    "result": ["res_data*"],
    "scan_in": ["scan_in*"],
    "scan_out": ["scan_out*"],
}
DIRECTION = {"result": "output", "scan_out": "output"}


def fail(message):
    print(f"LANE BUDGETS FAIL: {message}")
    sys.exit(1)


def round_up(value):
    return math.ceil(round(value * 10, 6)) / 10


# A third of the functional period. It bounds each bus's derived sum, before
# the sum is rounded up to its budget: at 6.734 ns the command's 2.223 ns is
# within 2.245 ns, and only its rounded budget of 2.3 ns is above.
def ceiling_of(period):
    return round(period / 3, 3)


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


# CLOCK PERIODS

def clock_period(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    periods = re.findall(r"^create_clock -name clk -period (\S+) \[get_ports clk\]\s*$", text, re.M)
    if len(periods) != 1:
        fail(f"{path} gives {len(periods)} clk periods, not one")
    try:
        return float(periods[0])
    except ValueError:
        fail(f"{path}: clk period '{periods[0]}' is no number")


# Layout figures measured by scripts/budget_figures.py, in place of the ones above.
def use_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"the layout figures {path} could not be read: {error}")
    for name, table in (("SOURCE_NET", SOURCE_NET), ("RISE", RISE), ("DROP", DROP), ("LANE_PIN", LANE_PIN)):
        values = figures.get(name) if isinstance(figures, dict) else None
        if not isinstance(values, dict) or sorted(values) != sorted(table):
            fail(f"{path}: {name} does not give {', '.join(sorted(table))}")
        for bus, value in values.items():
            if isinstance(value, bool) or not isinstance(value, (int, float)) or value < 0:
                fail(f"{path}: {name} of {bus} is '{value}'")
        table.update(values)


# LAYOUT

def lane_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"the lane's LEF {path} could not be read: {error}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"PORT\s+LAYER \S+ ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not rect:
            fail(f"lane pin {name} has no shape in {path}")
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        fail(f"{path} holds no signal pin")
    return pins


# The fill port's pins and the lane instances, from the top's DEF. Only the
# part up to the pins is read.
def top_layout(path):
    lanes = {}
    ports = {}
    dbu = None
    section = None
    port = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"the top's DEF {path} could not be read: {error}")
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif section == "components":
                match = re.match(r"\s*- (u_lane\d) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    lanes[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu, match.group(4))
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    port = match.group(1)
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port and port.startswith("fs_fill_"):
                    ports[port] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
    if dbu is None or len(lanes) != 4 or not ports:
        fail(f"{path} gives {len(lanes)} lanes and {len(ports)} fill port pins")
    for lane, (x, y, orientation) in lanes.items():
        planned = LANE_ORIGINS[lane]
        if abs(x - planned[0]) > 0.005 or abs(y - planned[1]) > 0.005 or orientation != "N":
            fail(f"{lane} stands at ({x}, {y}) {orientation} in {path}, not at {planned} R0")
    return ports


# DISTANCES

def farthest_from_centre(pins, names):
    """Each register stands at the centre of the lane pins that it drives."""
    points = [(lane, name, origin[0] + pins[name][0]) for lane, origin in LANE_ORIGINS.items() for name in names]
    centre = sum(point[2] for point in points) / len(points)
    far = max(points, key=lambda point: abs(point[2] - centre))
    # other lanes' branches that leave the run on its way to the farthest pin
    side = 1 if far[2] > centre else -1
    taps = [side * (origin[0] + pins[far[1]][0] - centre) for lane, origin in LANE_ORIGINS.items()
            if lane != far[0] and 0 < side * (origin[0] + pins[far[1]][0] - centre) < side * (far[2] - centre)]
    return {"source": centre, "across": abs(far[2] - centre), "pin": f"{far[0]}/{far[1]}", "taps": sorted(taps),
            "ways": 2 if any(side * (point[2] - centre) < 0 for point in points) else 1}


def farthest_fill(pins, ports):
    """Each lane's fill station stands midway between the port registers at the west edge and its own pins."""
    names = sorted(name for name in pins if name.startswith("fill_"))
    west = min(x for x, y in ports.values())
    worst = None
    for lane, origin in LANE_ORIGINS.items():
        xs = {name: origin[0] + pins[name][0] for name in names}
        station = (west + sum(xs.values()) / len(xs)) / 2
        for name, x in xs.items():
            if worst is None or abs(x - station) > worst["across"]:
                worst = {"source": station, "across": abs(x - station), "pin": f"{lane}/{name}", "taps": [],
                         "ways": 2 if min(xs.values()) < station < max(xs.values()) else 1}
    return worst


# PATH

# The flow steps a run as it places it: the climb to the run's row, the run
# and the drop to the farthest pin, in equal steps of at most a pitch. A
# branch to another lane leaves at the last repeater before it.
def path(bus, reach, site, pitch, cells, ohms_per_um, cap_per_um):
    """Launch and stages to the farthest pin at the worse edge."""
    flop = cells[SOURCE_FLOP]
    way = RISE[bus] + reach["across"] + DROP[bus]
    count = max(1, math.ceil(round(way / pitch, 6)))
    step = way / count
    worst = None
    for edge in ("rise", "fall"):
        repeater = 1e3 * site.input_cap(edge)
        others = (reach["ways"] - 1) * repeater + 1e3 * flop.input_cap(edge, "SCD")
        if bus in SPLIT:
            others += 1e3 * cells[SPLIT[bus]].input_cap(edge)
        launch, slew, _ = repeater_plan.drive(flop, "CLK", edge, CLOCK_SLEW, SOURCE_NET[bus], ohms_per_um, cap_per_um,
                                              repeater, others)
        delay = launch
        stages = []
        for index in range(count):
            end = LANE_PIN[bus] if index == count - 1 else repeater
            taps = sum(1 for tap in reach["taps"] if min(count - 1, int((tap + RISE[bus]) // step)) == index)
            side = taps * (cap_per_um * DROP[bus] + LANE_PIN[bus])
            figures = repeater_plan.site_drive(site, edge, slew, step, ohms_per_um, cap_per_um, end, side)
            delay += figures["delay"]
            slew = figures["slew"]
            stages.append(round(step))
        if worst is None or delay > worst["delay"]:
            worst = {"delay": delay, "launch": launch, "slew": slew, "stages": stages}
    return worst


# DERIVATION

def derive(lane_lef=LANE_LEF, top_def=TOP_DEF, periods=None):
    plan = repeater_plan.plan()
    choice = plan["choice"]
    row = choice["row"]
    site = row["site"]
    routed = choice["routed"]
    cells = repeater_plan.read_cells(repeater_plan.LIBERTY, [SOURCE_FLOP, *SPLIT.values()])

    pins = lane_pins(lane_lef)
    ports = top_layout(top_def)
    names = {bus: sorted(name for name in pins if matches(name, patterns)) for bus, patterns in BUSES.items()}
    for name in pins:
        if name != "clk" and name != "scan_en" and not any(name in group for group in names.values()):
            fail(f"lane pin {name} belongs to no bus")
    # cmd_offset and cmd_pixel stand at the lanes' east end, so their
    # register takes a centre of its own.
    east = [name for name in names["command"] if name.startswith("cmd_offset") or name == "cmd_pixel"]
    reaches = {
        "fill": farthest_fill(pins, ports),
        "command": max(farthest_from_centre(pins, [name for name in names["command"] if name not in east]),
                       farthest_from_centre(pins, east), key=lambda reach: reach["across"]),
        "weights": farthest_from_centre(pins, names["weights"]),
    }

    rows = []
    for bus, reach in reaches.items():
        nominal = path(bus, reach, site, row["pitch"], cells, plan["ohms_per_um"], routed["wire"]["total"])
        bound = path(bus, reach, site, row["pitch"], cells, plan["ohms_per_um"], routed["wire"]["bound"])
        crosstalk = bound["delay"] - nominal["delay"]
        total = nominal["delay"] + SKEW + crosstalk
        rows.append({"bus": bus, "mode": "func", "direction": "input", "reach": reach, "stages": nominal["stages"],
                     "clock_to_output": nominal["launch"], "wire": nominal["delay"] - nominal["launch"], "skew": SKEW,
                     "crosstalk": crosstalk, "total": total, "budget": round_up(total),
                     "slew": (nominal["slew"], bound["slew"])})
    for (bus, mode), delay in MEASURED.items():
        total = delay + MEASURED_MARGIN
        rows.append({"bus": bus, "mode": mode, "direction": DIRECTION.get(bus, "input"), "measured": delay,
                     "total": total, "floor": FLOOR[(bus, mode)], "budget": max(round_up(total), FLOOR[(bus, mode)])})
    for bus in ("fill", "command", "weights", "reset", "result"):
        rows.append({"bus": bus, "mode": "shift", "direction": DIRECTION.get(bus, "input"), "tester": SHIFT_BUDGET,
                     "total": SHIFT_BUDGET, "budget": SHIFT_BUDGET})
    periods = periods or {"func": clock_period(FUNC_SDC), "shift": clock_period(SHIFT_SDC)}
    return {"plan": plan, "site": site, "pitch": row["pitch"], "spacing": choice["spacing"], "routed": routed,
            "nominal": row[choice["spacing"]]["nominal"], "bound": row[choice["spacing"]]["bound"],
            "rows": rows, "pins": sorted(pins), "periods": periods, "ceiling": ceiling_of(periods["func"])}


# What the budget leaves the lane of its clock period.
def left(result, row):
    return result["periods"][row["mode"]] - SETUP_UNCERTAINTY - row["budget"]


def print_derivation(result):
    site, nominal, bound, routed = result["site"], result["nominal"], result["bound"], result["routed"]
    print(f"Repeaters: {site.name} every {result['pitch']} um on {result['spacing']} spacing, "
          f"{nominal['ns_per_mm']:.3f} ns/mm at slow on the rules' worst context ({bound['ns_per_mm']:.3f} with "
          f"coupling counted twice), {routed['nominal']['ns_per_mm']:.3f} ns/mm on the routed runs' wire "
          f"({routed['bound']['ns_per_mm']:.3f})")
    print(f"Wire of the budgets: {routed['wire']['total']:.3f} fF/um at slow, {routed['wire']['bound']:.3f} with coupling "
          f"counted twice, {result['plan']['ohms_per_um']:.3f} ohm/um")
    print()
    print(f"{'bus':<9} {'mode':<5} {'farthest pin':<24} {'source x':>8} {'across':>6} {'stages um':<11} {'taps':>4} "
          f"{'clk-Q':>6} {'wire':>6} {'skew':>5} {'xtalk':>6} {'sum':>6} {'budget':>6} {'lane':>6} {'slew':>9}")
    for row in result["rows"]:
        if "reach" in row:
            reach = row["reach"]
            print(f"{row['bus']:<9} {row['mode']:<5} {reach['pin']:<24} {reach['source']:8.1f} {reach['across']:6.0f} "
                  f"{'+'.join(str(length) for length in row['stages']):<11} {len(reach['taps']):4d} "
                  f"{row['clock_to_output']:6.3f} {row['wire']:6.3f} {row['skew']:5.2f} {row['crosstalk']:6.3f} "
                  f"{row['total']:6.3f} {row['budget']:6.1f} {left(result, row):6.2f} {row['slew'][0]:4.2f} {row['slew'][1]:4.2f}")
        elif "measured" in row:
            print(f"{row['bus']:<9} {row['mode']:<5} {'top bounded, bus-plan-7':<24} {'':>8} {'':>6} {'':<11} {'':>4} "
                  f"{'':>6} {row['measured']:6.3f} {MEASURED_MARGIN:5.2f} {'':>6} {row['total']:6.3f} {row['budget']:6.1f} "
                  f"{left(result, row):6.2f}")
        else:
            print(f"{row['bus']:<9} {row['mode']:<5} {'engine port in shift':<24} {'':>8} {'':>6} {'':<11} {'':>4} "
                  f"{'':>6} {'':>6} {'':>5} {'':>6} {row['total']:6.3f} {row['budget']:6.1f} {left(result, row):6.2f}")
    print()
    print("across: um from the source register, or the fill station midway from the west edge, to the farthest pin along")
    print("the run. stages: the climb to the run's row, the run and the drop to the pin in equal steps, as the flow")
    print(f"places them. clk-Q: {SOURCE_FLOP} at slow, derated, on its own net of "
          f"{', '.join(f'{bus} {um} um' for bus, um in SOURCE_NET.items())},")
    print("with a repeater input for each way, its scan successor and, for the "
          f"{' and '.join(SPLIT)}, a {' and '.join(sorted(set(SPLIT.values())))} for its other loads.")
    print("slew: at the lane pin, coupling once and twice. lane: what the budget leaves the lane of the period, setup")
    print("uncertainty taken off")
    for row in result["rows"]:
        if "floor" in row and row["budget"] > round_up(row["total"]):
            print(f"note: {row['bus']} in {row['mode']} mode comes to {round_up(row['total']):.1f} ns and keeps its "
                  f"release 1.0 budget of {row['floor']:.1f} ns")
    for row in result["rows"]:
        if "slew" in row and row["slew"][0] > repeater_plan.LANE_SLEW_LIMIT:
            print(f"note: the {row['bus']} reaches its farthest pin with {row['slew'][0]:.2f} ns of slew, over the lane's "
                  f"limit of {repeater_plan.LANE_SLEW_LIMIT} ns, which sign-off holds the top to")
    over = [row for row in result["rows"] if row["bus"] in ("fill", "command", "weights") and row["mode"] == "func"
            and row["total"] > result["ceiling"]]
    for row in over:
        print(f"OVER CEILING {row['bus']}: derived {row['total']:.3f} ns against {result['ceiling']:.3f} ns")
    return not over


# CHECK OF THE CONSTRAINTS AND THE SIGN-OFF CONFIGURATION

def bus_of(name):
    for bus, patterns in BUSES.items():
        if matches(name, patterns):
            return bus
    return None


def sdc_budgets(path, mode, pins):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    groups = {name: listed or single for name, listed, single
              in re.findall(r"^set (\w+) \[get_ports (?:\{([^}]*)\}|(\S+))\]\s*$", text, re.M)}
    found = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$outside -(max|min) ([0-9.]+) "
                             r"(?:\$(\w+)|\[get_ports (?:\{([^}]*)\}|(\S+))\])", line.strip())
        if not match:
            fail(f"unparsed budget in {path}: {line.strip()}")
        direction, side, value, variable, listed, single = match.groups()
        if variable and variable not in groups:
            fail(f"{path}: ${variable} is no set of ports")
        patterns = (groups[variable] if variable else listed or single).split()
        covered = [name for name in pins if matches(name, patterns)]
        if not covered:
            fail(f"{path}: {line.strip()} matches no lane pin")
        for name in covered:
            found.setdefault((bus_of(name), mode, side), set()).add(float(value))
    return found


# The first entry that names a pin in a mode binds it.
def toml_budgets(path, pins):
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("port", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} could not be read: {error}")
    found = {}
    for name in pins:
        key = "output_ns" if DIRECTION.get(bus_of(name)) == "output" else "input_ns"
        for mode in ("func", "shift"):
            entry = next((entry for entry in entries if mode in entry.get("modes", [])
                          and key in entry and matches(name, entry["name"])), None)
            if entry is None:
                continue
            low, high = entry[key]
            found.setdefault((bus_of(name), mode, "max"), set()).add(float(high))
            found.setdefault((bus_of(name), mode, "min"), set()).add(float(low))
    return found


def check(result, func_sdc, shift_sdc, lane_toml):
    pins = [name for name in result["pins"] if bus_of(name)]
    sources = {func_sdc: sdc_budgets(func_sdc, "func", pins), shift_sdc: sdc_budgets(shift_sdc, "shift", pins),
               lane_toml: toml_budgets(lane_toml, pins)}
    wrong = []
    for row in result["rows"]:
        for path, found in sources.items():
            if path == func_sdc and row["mode"] != "func" or path == shift_sdc and row["mode"] != "shift":
                continue
            for side, wanted in (("max", row["budget"]), ("min", 0.0)):
                values = found.get((row["bus"], row["mode"], side))
                if values != {wanted}:
                    shown = ", ".join(f"{value:g}" for value in sorted(values)) if values else "missing"
                    wrong.append(f"{path}: {row['bus']} in {row['mode']}, -{side} {shown}, derived {wanted:g}")
    for line in wrong:
        print(f"  {line}")
    if wrong:
        fail(f"{len(wrong)} budgets in the constraints or the sign-off configuration differ from the derivation")
    print(f"LANE BUDGETS CHECK PASS: {func_sdc}, {shift_sdc} and {lane_toml} carry the derived budgets")


# Budgets as Tcl, for the bus plan's report.
def write_tcl(result, path):
    with open(path, "w") as handle:
        for row in result["rows"]:
            figures = {"budget": row["budget"], "total": round(row["total"], 3)}
            if "reach" in row:
                figures.update({"across_um": round(row["reach"]["across"], 1), "pin": row["reach"]["pin"],
                                "clock_to_output": round(row["clock_to_output"], 3), "wire": round(row["wire"], 3),
                                "skew": row["skew"], "crosstalk": round(row["crosstalk"], 3)})
            elif "measured" in row:
                figures.update({"measured": row["measured"], "margin": MEASURED_MARGIN, "floor": row["floor"]})
            else:
                figures.update({"tester": row["tester"]})
            pairs = " ".join(f"{key} {{{value}}}" for key, value in figures.items())
            handle.write(f"set ::derived({row['mode']},{row['bus']}) [dict create {pairs}]\n")
        handle.write(f"set ::derived(ceiling) {result['ceiling']}\n")
        handle.write(f"set ::derived(repeater) [dict create cell {{{result['site'].name}}} pitch {result['pitch']} "
                     f"spacing {result['spacing']} ns_per_mm {result['nominal']['ns_per_mm']:.3f} "
                     f"bound_ns_per_mm {result['bound']['ns_per_mm']:.3f} "
                     f"routed_ns_per_mm {result['routed']['nominal']['ns_per_mm']:.3f} "
                     f"routed_bound_ns_per_mm {result['routed']['bound']['ns_per_mm']:.3f}]\n")


# Each planned bus against the functional period: the way to its farthest
# pin, the delay per mm of that way's stages, and what the launch and wire,
# the whole sum and the budget take of the period.
def print_shares(result):
    period = result["periods"]["func"]
    print()
    print(f"Shares of the {period:g} ns period, func mode, setup at slow. A third of the period is {period / 3:.3f} ns, "
          f"and the ceiling {result['ceiling']} ns.")
    print(f"{'bus':<9} {'farthest pin':<24} {'way mm':>6} {'ns/mm':>6} {'clk-Q+wire':>10} {'share':>6} "
          f"{'sum':>6} {'share':>6} {'budget':>6} {'share':>6}  ceiling")
    for row in result["rows"]:
        if "reach" not in row:
            continue
        way = (RISE[row["bus"]] + row["reach"]["across"] + DROP[row["bus"]]) / 1000
        launched = row["clock_to_output"] + row["wire"]
        verdict = "within" if row["total"] <= result["ceiling"] + 1e-9 else "over"
        print(f"{row['bus']:<9} {row['reach']['pin']:<24} {way:6.3f} {row['wire'] / way:6.3f} {launched:10.3f} "
              f"{100 * launched / period:5.1f}% {row['total']:6.3f} {100 * row['total'] / period:5.1f}% "
              f"{row['budget']:6.1f} {100 * row['budget'] / period:5.1f}%  {verdict}")


def main():
    parser = argparse.ArgumentParser(description="The lane's port budgets from the bus plan.")
    parser.add_argument("--lane-lef", default=LANE_LEF)
    parser.add_argument("--top-def", default=TOP_DEF, help="the top's DEF, for its fill port pins")
    parser.add_argument("--check", action="store_true", help="fail unless the constraints and sign-off carry these budgets")
    parser.add_argument("--func-sdc", default=FUNC_SDC)
    parser.add_argument("--shift-sdc", default=SHIFT_SDC)
    parser.add_argument("--toml", default=LANE_TOML)
    parser.add_argument("--tcl", help="also write the derivation as Tcl to this file")
    parser.add_argument("--period", type=float, help="clk period in func mode, ns (default: from --func-sdc)")
    parser.add_argument("--figures", help="layout figures as budget_figures.py --write gives them")
    parser.add_argument("--shares", action="store_true", help="also print each bus's share of the period")
    arguments = parser.parse_args()
    if arguments.figures:
        use_figures(arguments.figures)
    periods = {"func": clock_period(arguments.func_sdc) if arguments.period is None else arguments.period,
               "shift": clock_period(arguments.shift_sdc)}
    if periods["func"] <= 0:
        fail(f"a clk period of {periods['func']} ns")
    result = derive(arguments.lane_lef, arguments.top_def, periods)
    if arguments.figures:
        print(f"Layout figures: {arguments.figures}")
    within = print_derivation(result)
    if arguments.shares:
        print_shares(result)
    if arguments.tcl:
        write_tcl(result, arguments.tcl)
    if arguments.check:
        check(result, arguments.func_sdc, arguments.shift_sdc, arguments.toml)
    if not within:
        sys.exit(OVER_CEILING)


if __name__ == "__main__":
    main()
