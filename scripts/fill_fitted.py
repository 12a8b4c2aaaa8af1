import argparse
import json
import math
import sys
import time

import klayout.db as db

# Kit datatypes of a metal layer that count as drawn metal for the keep-out
# (drawing and pin), and the layer's no-fill marker.
DRAWN = (0, 2)
NO_FILL = 23
BOUNDARY = (189, 4)
# Fill edges lie on a 10 nm grid, twice the kit's manufacturing grid, so that
# every piece has an even size in database units. The copy written for the
# extraction turns each piece into a special wire, which needs that.
GRID = 0.01


def fail(message):
    sys.exit(f"FITTED FILL FAIL: {message}")


def square_open(region, width):
    half = width // 2
    return region.sized(-half, -half, 2).sized(half, half, 2).merged()


def grow(region, distance):
    return region.sized(distance, distance, 5)


# CUTS

# Bands across the layer's preferred direction, so that every strip of free
# metal between two wires is broken into pieces no longer than the largest
# fill shape.
def band_cuts(box, pitch, space, along_x):
    cuts = db.Region()
    if along_x:
        for x in range(box.left + pitch - space, box.right, pitch):
            cuts.insert(db.Box(x, box.bottom, x + space, box.top))
    else:
        for y in range(box.bottom + pitch - space, box.top, pitch):
            cuts.insert(db.Box(box.left, y, box.right, y + space))
    return cuts


# A piece still wider than the largest shape is split into equal parts, each
# at least as wide as the largest shape allows, with the fill space between.
def width_cuts(region, largest, space, grid, along_x):
    cuts = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        extent = box.height() if along_x else box.width()
        if extent <= largest:
            continue
        count = math.ceil((extent + space) / (largest + space))
        part = (extent - (count - 1) * space) / count
        start = box.bottom if along_x else box.left
        for index in range(1, count):
            low = start + index * part + (index - 1) * space
            low = int(math.floor(low / grid)) * grid
            if along_x:
                cuts.insert(db.Box(box.left, low, box.right, low + space))
            else:
                cuts.insert(db.Box(low, box.bottom, low + space, box.top))
    return cuts


def fit_layer(layout, top, name, rules, exclude, chip, log, damage):
    dbu = layout.dbu
    to_dbu = lambda value: int(round(value / dbu))
    grid = to_dbu(GRID)
    entry = rules["layers"][name]
    shapes = entry["non-opc"]
    smallest = to_dbu(min(min(shapes["width"]), min(shapes["height"])))
    largest = to_dbu(max(max(shapes["width"]), max(shapes["height"])))
    space = to_dbu(shapes["space_to_fill"])
    keep = to_dbu(shapes["space_to_non_fill"])
    margin = to_dbu(entry["space_to_outline"])
    along_x = rules["fitted"][name] == "horizontal"
    number = entry["layer"]

    # BLOCKED AREA

    metal = db.Region()
    for datatype in DRAWN + (NO_FILL,):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes_iterator = top.begin_shapes_rec(index)
        for cell_name in exclude:
            shapes_iterator.unselect_cells(cell_name)
        metal.insert(shapes_iterator)
    metal.merge()
    blocked = grow(metal, keep) + grow(exclude_region(layout, top, exclude), keep)

    # The outline margin keeps a partition's fill as far from the shapes
    # beside it in the parent as from its own.
    area = chip.sized(-margin, -margin, 2)
    free = (area - blocked).sized(-grid // 2, -grid // 2, 2).snapped(grid, grid).merged()
    room = square_open(free, smallest)

    # PIECES

    along = room - band_cuts(area.bbox(), largest + space, space, along_x)
    along = square_open(along, smallest)
    pieces = along if damage else along - width_cuts(along, largest, space, grid, along_x)
    pieces = square_open(pieces, smallest).merged()

    # A piece pinched between two corners of the free area, or two pieces
    # that meet only at a corner, would break the fill's width or space rule.
    # Such a piece is cut down to the largest rectangle of its own that keeps
    # the least shape size.
    flagged = pieces.width_check(smallest, False, db.Region.Euclidian).polygons(1)
    flagged += pieces.space_check(space, False, db.Region.Euclidian).polygons(1)
    pinched = pieces.interacting(flagged)
    pieces -= pinched
    replaced = db.Region()
    for polygon in pinched.each():
        boxes = [part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids if along_x else db.Polygon.TD_vtrapezoids)]
        boxes = [box for box in boxes if box.width() >= smallest and box.height() >= smallest]
        if boxes:
            replaced.insert(max(boxes, key=lambda box: box.area()))
    flagged = replaced.width_check(smallest, False, db.Region.Euclidian).polygons(1)
    flagged += replaced.space_check(space, False, db.Region.Euclidian).polygons(1)
    flagged += replaced.separation_check(pieces, space, False, db.Region.Euclidian).polygons(1)
    replaced -= replaced.interacting(flagged)
    pieces = (pieces + replaced).merged()
    oversize = db.Region([polygon for polygon in pieces.each() if max(polygon.bbox().width(), polygon.bbox().height()) > largest])
    if not damage:
        pieces -= oversize

    # The keep-out holds by construction, and is measured once more on what
    # will be written.
    near = metal.separation_check(pieces, keep, False, db.Region.Euclidian)
    if near.count():
        fail(f"{near.count()} fill shapes on {name} closer than {shapes['space_to_non_fill']} um to metal")
    if pieces.width_check(smallest, False, db.Region.Euclidian).count() or pieces.space_check(space, False, db.Region.Euclidian).count():
        fail(f"fill on {name} left with a width or space error")

    rectangles = []
    for polygon in pieces.each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_vtrapezoids if along_x else db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if part.area() != box.area():
                fail(f"a fill piece on {name} is not Manhattan at {box.to_dtype(dbu)}")
            if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
                fail(f"a fill piece on {name} is off the {GRID} um grid at {box.to_dtype(dbu)}")
            rectangles.append(box)

    total = chip.area()
    log(f"{name}: free after the keep-out {100.0 * free.area() / total:.2f} %, room for a {smallest * dbu:.2f} um shape "
        f"{100.0 * room.area() / total:.2f} %, fill {100.0 * pieces.area() / total:.2f} % in {pieces.count()} shapes "
        f"({len(rectangles)} rectangles), {pinched.count()} pinched shapes cut to {replaced.count()} rectangles "
        f"({100.0 * pinched.area() / total:.2f} to {100.0 * replaced.area() / total:.2f} %), {oversize.count()} oversize shapes "
        f"{'kept' if damage else 'dropped'}")
    return rectangles


def exclude_region(layout, top, exclude):
    region = db.Region()
    targets = [layout.cell(cell_name).cell_index() for cell_name in exclude]
    if not targets:
        return region
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = targets
    while not iterator.at_end():
        box = iterator.inst_cell().bbox().transformed(iterator.trans() * iterator.inst_trans())
        region.insert(box)
        iterator.next()
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layers", default="", help="layers to fill fitted, none if empty")
    parser.add_argument("--keep-free", nargs="*", default=[], help="cells whose outlines get no fill")
    parser.add_argument("--output", required=True)
    parser.add_argument("--damage", action="store_true", help="leave wide pieces uncut, which breaks MFil.a2")
    arguments = parser.parse_args()

    with open(arguments.rules) as file:
        rules = json.load(file)
    fitted = arguments.layers.split()
    unknown = [name for name in fitted if name not in rules.get("fitted", {}) or name not in rules["layers"]]
    if unknown:
        fail(f"the rules give no fitted fill for {' '.join(unknown)}")

    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
    missing = [name for name in arguments.keep_free if layout.cell(name) is None]
    if missing:
        fail(f"no cell {' '.join(missing)} in {arguments.gds}")
    exclude = arguments.keep_free
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        fail(f"{arguments.gds} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]} in {arguments.top}")
    chip = db.Region(top.shapes(boundary)).merged()
    messages = []

    def log(message):
        print(message, flush=True)
        messages.append(message)

    log(f"cells kept free of fill: {' '.join(sorted(exclude)) or 'none'}")
    if arguments.damage:
        log("damaged as asked: wide pieces left uncut")
    results = {name: fit_layer(layout, top, name, rules, exclude, chip, log, arguments.damage) for name in fitted}

    with open(arguments.output, "w") as output:
        output.write(f"# generated by scripts/fill_fitted.py from {arguments.gds} and {arguments.rules}\n")
        for message in messages:
            output.write(f"# {message}\n")
        for name in fitted:
            output.write(f"layer {name} {len(results[name])}\n")
        for name in fitted:
            for box in results[name]:
                output.write(f"rect {name} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
    print(f"fitted fill written to {arguments.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
