#!/usr/bin/env python3
import argparse
import json
import os
import sys

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(KLAYOUT_TECH, "sg13g2.map")
RULES = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(1)


def topmetal2_layers():
    """GDS layer and datatype of drawn and pin TopMetal2, without fill and obstructions."""
    if not os.path.isfile(LAYER_MAP):
        fail(f"no layer map {LAYER_MAP}")
    found = set()
    with open(LAYER_MAP) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "TopMetal2" and {"NET", "PIN"} & set(fields[1].split(",")):
                found.add((int(fields[2]), int(fields[3])))
    if not found:
        fail(f"{LAYER_MAP} has no TopMetal2 drawing or pin layer")
    return sorted(found)


def rule():
    """TM2.bR as the kit gives it: space, width and parallel run in um."""
    if not os.path.isfile(RULES):
        fail(f"no rule values {RULES}")
    with open(RULES) as stream:
        rules = json.load(stream)["drc_rules"]
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        fail(f"{RULES} has no {missing}")


def write_bad_layout(path, layers):
    """Two 6 um lines 4 um apart over 100 um, beside pairs that keep the rule."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_bad")
    layer = layout.layer(*layers[0])
    for box in [(0, 0, 6, 100), (10, 0, 16, 100),          # too close
                (100, 0, 106, 100), (112, 0, 118, 100),    # 6 um apart
                (200, 0, 205, 100), (207, 0, 212, 100),    # not wider than 5 um
                (300, 0, 306, 40), (310, 0, 316, 40)]:     # run of 40 um
        cell.shapes(layer).insert(db.DBox(*box))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    layout.write(path)


def measure(pair):
    """Space, run direction and the run as a range along it, in database units."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return abs(first.y1 - second.y1), "x", low, high
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return abs(first.x1 - second.x1), "y", low, high
    return pair.distance(), None, 0, min(first.length(), second.length())


def longest_open_run(gap, metal, axis, low, high):
    """Longest stretch of the run with no metal anywhere across the gap."""
    blocked = []
    for polygon in (gap & metal).each():
        box = polygon.bbox()
        blocked.append((box.left, box.right) if axis == "x" else (box.bottom, box.top))
    longest = 0
    start = low
    for begin, end in sorted(blocked):
        longest = max(longest, min(begin, high) - start)
        start = max(start, end)
    return max(longest, high - start)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 space beside wide lines (TM2.bR) in a GDS.")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--cell", help="top cell, if the file has several")
    parser.add_argument("--inject", metavar="GDS",
                        help="write a small layout with two wide lines too close together to GDS and check it")
    args = parser.parse_args()

    layers = topmetal2_layers()
    if args.inject:
        write_bad_layout(args.inject, layers)
        args.gds = args.inject
    if not args.gds:
        fail("no GDS given")
    if not os.path.isfile(args.gds):
        fail(f"no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if args.cell:
        if not layout.has_cell(args.cell):
            fail(f"{args.gds} has no cell {args.cell}")
        top = layout.cell(args.cell)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells; name one with --cell")
        top = tops[0]

    # TOPMETAL2 SHAPES
    # Pin shapes count as metal, since a pin may stand alone on its datatype.
    metal = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    print(f"{args.gds}, cell {top.name}: {metal.count()} merged TopMetal2 shapes")
    if metal.is_empty():
        fail(f"no TopMetal2 in {args.gds}, so nothing was checked")

    # WIDE PARTS
    # Shrinking by half the width and growing back keeps what is wider than
    # the width, so a line of exactly 5 um is not wide.
    space, width, run = rule()
    dbu = layout.dbu
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    widths = sorted({min(box.width(), box.height()) for box in (p.bbox() for p in metal.each())})
    print(f"rule: {space:g} um beside lines wider than {width:g} um over a run of more than {run:g} um")
    print(f"{wide.count()} wide parts; shapes have bounding boxes {widths[0] * dbu:g} to {widths[-1] * dbu:g} um on the narrow side")

    # SIDE BY SIDE
    # The wide parts lie inside the metal, and with shielding on the metal
    # hides every pair of wide lines from each other, so two wide lines are
    # never compared. Shielding is turned off and each pair's open run is
    # measured instead, between the metal that crosses its gap.
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Projection, None,
                                   round(run / dbu) + 1, None, False)
    seen = set()
    violations = []
    shielded = 0
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key in seen:
            continue
        seen.add(key)
        gap, axis, low, high = measure(pair)
        if axis is None:
            violations.append((box, gap, high, "not parallel to an axis"))
            continue
        between = db.Region(pair.polygon(0)).sized(-1)
        length = longest_open_run(between, metal, axis, low, high)
        if length * dbu <= run:
            shielded += 1
            continue
        violations.append((box, gap, length, ""))
    for box, gap, length, note in sorted(violations, key=lambda item: (item[0].left, item[0].bottom)):
        print(f"TM2.bR ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}):"
              f" space {gap * dbu:.3f} um over {length * dbu:.3f} um {note}".rstrip())
    print(f"{len(seen)} close pairs, {shielded} shielded by metal between, {len(violations)} violations")

    if violations:
        fail(f"{len(violations)} TM2.bR violations")
    print("TM2 SPACING PASS")


if __name__ == "__main__":
    main()
