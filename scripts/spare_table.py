#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

ROLES = ("tie_low", "tie_high", "tie_reset", "inv_a", "inv_b", "nand", "nor", "mux", "buffer", "flop")
SPARE = re.compile(r"^(spare_.+)_(" + "|".join(ROLES) + r")$")
# Cells that are no logic of their own, as the layout checks count them
NOT_LOGIC = re.compile(r"fill|decap|antenna|tie|_buf_|dlygate")
NOT_REACHED = re.compile(r"fill|decap")
TURNED = {"W", "E", "FW", "FE"}


def read_def(path):
    """Design name, database units per micron and the spare components of a DEF."""
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not (design and units and section):
        raise ValueError(f"{path} has no DESIGN, UNITS or COMPONENTS section")
    scale = int(units.group(1))

    spares = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise ValueError(f"spare cell {name} belongs to no cluster")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise ValueError(f"spare cell {name} is not placed")
        status, x, y, orientation = place.groups()
        spares.append({
            "cluster": match.group(1),
            "instance": name,
            "cell": words[2],
            "x_um": int(x) / scale,
            "y_um": int(y) / scale,
            "orientation": orientation,
            "status": status,
        })
    return design.group(1), spares


def read_lefs(paths):
    """Class and size in um of every macro of the LEFs."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and len(words) >= 2 and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_components(path):
    """Every placed component of a DEF as name, master and box in um."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not (units and section):
        raise ValueError(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise ValueError(f"component {words[1]} is not placed")
        components.append((words[1].replace("\\", ""), words[2], int(place.group(2)) / scale,
                           int(place.group(3)) / scale, place.group(4)))
    return components


def check(def_file, lefs, share_range, reach, skip_clusters):
    """Spare cells against the logic cells, and the farthest cell from a cluster's centre.

    Returns the lines to print and the number of failures."""
    masters = read_lefs(lefs)
    clusters = {}
    cells = []
    spare_cells = 0
    logic_cells = 0
    for name, master, x, y, orientation in read_components(def_file):
        if master not in masters or masters[master]["size"] is None:
            raise ValueError(f"no LEF size for {master} ({name})")
        if masters[master]["class"] != "CORE":
            continue
        width, height = masters[master]["size"]
        if orientation in TURNED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        match = SPARE.match(name)
        if match:
            if match.group(1) in skip_clusters:
                continue
            cluster = clusters.setdefault(match.group(1), list(box))
            cluster[:] = [min(cluster[0], box[0]), min(cluster[1], box[1]), max(cluster[2], box[2]), max(cluster[3], box[3])]
            if "tie" not in master:
                spare_cells += 1
        elif not name.startswith("spare_"):
            if not NOT_LOGIC.search(master):
                logic_cells += 1
            if not NOT_REACHED.search(master):
                cells.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    lines = []
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        lines.append(f"{'pass' if ok else 'FAIL'}  {text}")
        failures += 0 if ok else 1

    share = 100.0 * spare_cells / logic_cells if logic_cells else 0.0
    verdict(share_range[0] <= share <= share_range[1],
            f"spare cells {share:.2f} % of {logic_cells} logic cells ({share_range[0]:.2f} to {share_range[1]:.2f})")
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in clusters.values()]
    if not centres or not cells:
        verdict(False, "farthest cell from a spare cluster: no cluster or no cell to measure")
        return lines, failures
    farthest, farthest_cell = 0.0, ""
    for name, x, y in cells:
        nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centres)
        if nearest > farthest:
            farthest, farthest_cell = nearest, name
    verdict(farthest <= reach, f"farthest cell from a spare cluster: {farthest:.1f} um, {farthest_cell} (at most {reach:.0f})")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="List every spare cell of a level with its cell and place.")
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("table", help="CSV file to write")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the level's cells and macros, for the share and reach checks")
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="check the spare cells against the logic cells, in percent")
    parser.add_argument("--reach", type=float, help="check that no cell stands farther from a cluster's centre, in um")
    parser.add_argument("--damage", choices=["every-other-cluster"],
                        help="judge the level as if every other cluster were missing, which must fail")
    arguments = parser.parse_args()

    try:
        design, spares = read_def(arguments.def_file)
    except (OSError, ValueError) as fault:
        sys.exit(f"spare table: {fault}")
    if not spares:
        sys.exit(f"spare table: {arguments.def_file} holds no spare cells")

    spares.sort(key=lambda spare: (spare["cluster"], spare["y_um"], spare["x_um"]))
    clusters = sorted({spare["cluster"] for spare in spares})
    with open(arguments.table, "w", newline="") as table:
        table.write(f"# Generated by scripts/spare_table.py (make spare-tables) from the final DEF of {design}; do not edit.\n")
        table.write("# Places are the lower left corner of each cell in the level's own coordinates, in um.\n")
        writer = csv.DictWriter(table, fieldnames=list(spares[0].keys()), lineterminator="\n")
        writer.writeheader()
        for spare in spares:
            writer.writerow({**spare, "x_um": f"{spare['x_um']:.2f}", "y_um": f"{spare['y_um']:.2f}"})
    print(f"{design}: {len(spares)} spare cells in {len(clusters)} clusters written to {arguments.table}")

    if arguments.share or arguments.reach is not None:
        if not (arguments.share and arguments.reach is not None and arguments.lef):
            sys.exit("spare table: the checks need --share, --reach and the LEFs")
        skipped = set(clusters[1::2]) if arguments.damage else set()
        if skipped:
            print(f"damage: {len(skipped)} of {len(clusters)} clusters left out")
        try:
            lines, failures = check(arguments.def_file, arguments.lef, arguments.share, arguments.reach, skipped)
        except (OSError, ValueError) as fault:
            sys.exit(f"spare table: {fault}")
        print("\n".join(lines))
        print(f"SPARE CELLS {'FAIL' if failures else 'PASS'} {design}")
        sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
