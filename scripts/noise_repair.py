#!/usr/bin/env python3
"""Nets of the top to split for the noise bound, from a routed layout.

The flow calls this on its own extraction of the routed top, before the
crosstalk repair. Each net that crosses into a lane, that a bus repeater
drives or that belongs to the scan enable's buffer tree is bounded as the noise bound bounds it (Devgan's metric over the
net's RC tree, with the driver's holding resistance, each aggressor's least
transition as a 0 to 100 % ramp, capped at the supply), but on the top's
parasitics alone: a lane's part of the net ends within 20 um of its pin at
the lane's port buffer, and is left out. A lane pin takes the least
standard-cell margin of the corner. Every net whose worst receiver reaches
the threshold's share of its margin is listed for a repeater partway along,
which halves the resistance that the held net shares with its far receivers
and the coupling on each half. The noise bound itself judges the result.
"""
import argparse
import collections
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import noise_bound as bound  # noqa: E402

LANE_CELL = bound.LANE_CELL


def fail(text):
    print(f"NOISE REPAIR FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    for corner in bound.CORNERS:
        parser.add_argument(f"--spef-{corner}", required=True)
        parser.add_argument(f"--transitions-{corner}", required=True)
        parser.add_argument(f"--liberty-{corner}", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--threshold", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()
    if not 0.0 < arguments.threshold <= 1.0:
        fail(f"threshold {arguments.threshold} is not within (0, 1]")

    margins = bound.read_margins(arguments.margins)
    tables = {corner: {} for corner in bound.CORNERS}
    for corner in bound.CORNERS:
        for path in getattr(arguments, f"liberty_{corner}"):
            bound.read_liberty(path, tables[corner])
    transitions = {corner: bound.read_transitions(getattr(arguments, f"transitions_{corner}"))
                   for corner in bound.CORNERS}
    spefs = bound.read_corner_spefs({corner: getattr(arguments, f"spef_{corner}") for corner in bound.CORNERS})
    nets = spefs["slow"]["nets"]

    # Each node name of a net, and each pin, to the net's index.
    net_of_node = {}
    driver_of = {}
    for index, net in enumerate(nets):
        net_of_node[net["name"]] = index
        for node, direction, cell in net["pins"]:
            net_of_node[node] = index
            if direction == "O" and cell is not None:
                driver_of[index] = (node, cell)

    def aggressor(node):
        index = net_of_node.get(node)
        if index is None:
            index = net_of_node.get(node.rsplit(":", 1)[0])
        return index

    floor = {}
    slew = {}
    for corner in bound.CORNERS:
        slews, _ = transitions[corner]
        timed = [value for value in slews.values() if value]
        if not timed:
            fail(f"no driver has a transition at {corner}")
        floor[corner] = min(timed)
        slew[corner] = {}
        for index, (node, cell) in driver_of.items():
            slew[corner][index] = slews.get(node.replace(":", "/"))
    clocks = transitions["slow"][1] | transitions["fast"][1]

    # The scan enable's buffer tree, from the port's net down through every
    # buffer. Its nets are held through every functional cycle and run the
    # length of the strip, so they are bounded too.
    output_of = {node.rsplit(":", 1)[0]: index for index, (node, cell) in driver_of.items()}
    scan_enable = {index for index, net in enumerate(nets)
                   if any(pin == "scan_en" and cell is None for pin, _, cell in net["pins"])}
    if not scan_enable:
        fail("no net of the scan_en port")
    frontier = list(scan_enable)
    while frontier:
        index = frontier.pop()
        for pin, direction, cell in nets[index]["pins"]:
            if direction != "I" or cell is None or not bound.BUFFERS.match(cell):
                continue
            following = output_of.get(pin.rsplit(":", 1)[0])
            if following is not None and following not in scan_enable:
                scan_enable.add(following)
                frontier.append(following)

    listed = []
    judged = 0
    for index, net in enumerate(nets):
        if index not in driver_of:
            continue
        node, cell = driver_of[index]
        if node.replace(":", "/") in clocks:
            continue
        crossing = any(pin_cell == LANE_CELL and direction == "I" for _, direction, pin_cell in net["pins"])
        if not crossing and not node.startswith(("bus_repeater_", "noise_repeater_")) and index not in scan_enable:
            continue
        # A lane's output is held inside the lane, and its ties hold
        # no bus.
        if cell == LANE_CELL or cell in bound.TIE_CELLS:
            continue
        judged += 1
        nodes = {}

        def node_id(name):
            if name not in nodes:
                nodes[name] = len(nodes)
            return nodes[name]

        edges = [(node_id(a), node_id(b), value) for a, b, value in net["res"]]
        for pin, direction, pin_cell in net["pins"]:
            node_id(pin)
        root = node_id(node)
        count = len(nodes)
        adjacency = [[] for _ in range(count)]
        for a, b, value in edges:
            adjacency[a].append((b, value))
            adjacency[b].append((a, value))
        order, up, up_r, seen = [root], [-1] * count, [0.0] * count, [False] * count
        seen[root] = True
        for item in order:
            for other, value in adjacency[item]:
                if not seen[other]:
                    seen[other], up[other], up_r[other] = True, item, value
                    order.append(other)
        loops = len(edges) - (len(order) - 1)
        for item in range(count):
            if not seen[item]:
                seen[item], up[item] = True, root
                order.append(item)
        receivers = [(pin, pin_cell) for pin, direction, pin_cell in net["pins"]
                     if direction == "I" and pin_cell not in bound.DIODES]
        worst = None
        for corner, settings in bound.CORNERS.items():
            supply = settings["supply"]
            current = np.zeros(count)
            for a, other, value in net["cc"]:
                victim = aggressor(other)
                if victim == index:
                    continue
                ramp = slew[corner].get(victim) if victim is not None else None
                ramp = (ramp or floor[corner]) * bound.SLEW_TO_RAMP
                current[nodes.get(a, root)] += value * spefs[corner]["c_scale"] * supply / ramp
            if loops > 0:
                voltage = bound.solve_network(count, edges, root, current)
            else:
                downstream = current.copy()
                for item in reversed(order):
                    if up[item] >= 0:
                        downstream[up[item]] += downstream[item]
                voltage = np.zeros(count)
                for item in order[1:]:
                    voltage[item] = voltage[up[item]] + up_r[item] * downstream[item] * 1e-3
            total = float(current.sum())
            for state in ("low", "high"):
                resistance = bound.holding_resistance(tables[corner], cell, node.rsplit(":", 1)[1], state)
                if resistance is None:
                    fail(f"no holding resistance of {cell}/{node} held {state} at {corner}")
                for pin, pin_cell in receivers:
                    glitch = min(supply, resistance * total * 1e-3 + float(voltage[nodes[pin]]))
                    if pin_cell == LANE_CELL:
                        margin = margins["least"][corner][state]
                    else:
                        found, known = bound.margin_of(margins, pin_cell, pin.rsplit(":", 1)[1], corner)
                        if not known or found is None:
                            margin = margins["least"][corner][state]
                        else:
                            margin = found[0] if state == "low" else found[1]
                    ratio = glitch / margin
                    if worst is None or ratio > worst[0]:
                        worst = (ratio, corner, state, pin, glitch, margin)
        if worst and worst[0] >= arguments.threshold:
            listed.append((net["name"], node, worst))

    listed.sort(key=lambda item: -item[2][0])
    with open(arguments.out, "w") as file:
        file.write(f"# generated by scripts/noise_repair.py: nets of the top at or over {arguments.threshold} "
                   f"of their margin, worst first\n")
        for name, node, (ratio, corner, state, pin, glitch, margin) in listed:
            file.write(f"net {name} driver {node.replace(':', '/')} ratio {ratio:.3f} corner {corner} "
                       f"held {state} receiver {pin.replace(':', '/')} glitch {glitch:.3f} margin {margin:.3f}\n")
    print(f"NOISE REPAIR: {len(scan_enable)} nets in the scan enable's tree")
    print(f"NOISE REPAIR: {judged} nets bounded on the top's parasitics, {len(listed)} at or over "
          f"{arguments.threshold} of their margin ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
