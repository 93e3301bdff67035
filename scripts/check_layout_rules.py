"""Measure the kit's via enclosure and short-edge spacing rules over a whole GDS.

The flow's KLayout deck measures these rules with the projection metric and
with edge filters that pass some layouts which break the design rule manual
(ASAP7 design rule manual, sections 3.14 to 3.19): a via whose enclosure is
short on two adjacent sides, and two shapes whose facing edges are short and
do not overlap in projection. We measure each rule as the manual states it:

- enclosure on at least two opposite sides: a cut passes when the metal
  covers the cut grown by the value left and right, or grown by the value
  above and below;
- spacing between two edges by their lengths (M8 and M9): 40 nm when both
  edges are 80 nm or longer, 43 nm when one of them is shorter, 46 nm when
  both are, measured edge to edge in any direction (euclidean);
- tip spacing on M4 to M7: a line end (an edge across the layer's routing
  direction, shorter than twice the minimum width) keeps the manual's
  tip-to-tip value to every other shape in any direction.

The whole layout is read, every cell flattened. A missing file or layer
table, an unknown top cell or an empty metal layer is an error, never a
pass. The exit code is 1 when any rule has a marker, 2 when the check
cannot run.
"""

import argparse
import json
import sys

try:
    import klayout.db as db
except ImportError as err:
    print(f"layout_rules: ERROR no KLayout module in {sys.executable}: {err}")
    sys.exit(2)

# GDS layer numbers of the platform's layer map
LAYERS = {
    "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
    "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
    "M9": 90, "V9": 95, "PAD": 96,
}

# Enclosure on at least two opposite sides, in nm: rule, cut, metal, value.
ENCLOSURE = [
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V4.M5.EN.2", "V4", "M5", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V5.M6.EN.2", "V5", "M6", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V6.M7.EN.2", "V6", "M7", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
    ("V7.M8.EN.2", "V7", "M8", 11),
    ("V8.M8.EN.1", "V8", "M8", 20),
    ("V8.M9.EN.2", "V8", "M9", 20),
]

# Spacing by edge length, in nm (M1-M3 section, applied to M2 and M3):
# edges facing each other with a common projection need 18 nm when both are
# longer than 36 nm, 25 nm tip to side, 27 nm when both are 24 to 36 nm,
# 31 nm when either is shorter than 24 nm and the other at most 36 nm;
# corners that face no edge need 20 nm.
M1_SPACING = ["M2", "M3"]

# Spacing by edge length on M8 and M9, in nm: short edge, long-long,
# long-short, short-short.
LENGTH_SPACING = {"M8": (80, 40, 43, 46), "M9": (80, 40, 43, 46)}

# Tip to tip on adjacent tracks, M4 to M7 (S.3): two shapes on neighbouring
# tracks that share no parallel run keep their facing tips this far apart
# along the routing direction. Layer, routing direction, minimum width,
# track pitch, value, in nm.
TIP_SPACING = [
    ("M4", "h", 24, 48, 40),
    ("M5", "v", 24, 48, 40),
    ("M6", "h", 32, 64, 40),
    ("M7", "v", 32, 64, 40),
]

PLACES = 20


def region(layout, cell, name):
    layer = layout.find_layer(LAYERS[name], 0)
    if layer is None:
        return db.Region()
    reg = db.Region(cell.begin_shapes_rec(layer))
    reg.merge()
    return reg


def place(box, dbu):
    c = box.center()
    return [round(c.x * dbu, 3), round(c.y * dbu, 3)]


def enclosure(cuts, metal, value):
    """Cuts whose enclosure by metal is short on both axes.

    What the metal leaves uncovered of a cut grown along one axis lies
    within the value of that cut's edge; grown back by the value along the
    same axis it reaches its own cut and no other, since cuts stand at
    least 45 nm (V4 to V7) or 57 nm (V8) apart, more than twice the value.
    """
    short_x = (cuts.sized(value, 0, 2) - metal).sized(value, 0, 2)
    short_y = (cuts.sized(0, value, 2) - metal).sized(0, value, 2)
    return cuts.interacting(short_x) & cuts.interacting(short_y)


def facing(pair):
    """Length of the common projection of two parallel edges, else 0."""
    a, b = pair.first, pair.second
    if a.dx() * b.dy() != a.dy() * b.dx():
        return 0
    if a.dy() == 0:
        lo = max(min(a.p1.x, a.p2.x), min(b.p1.x, b.p2.x))
        hi = min(max(a.p1.x, a.p2.x), max(b.p1.x, b.p2.x))
    elif a.dx() == 0:
        lo = max(min(a.p1.y, a.p2.y), min(b.p1.y, b.p2.y))
        hi = min(max(a.p1.y, a.p2.y), max(b.p1.y, b.p2.y))
    else:
        return 0
    return max(hi - lo, 0)


def edge_pairs(metal, distance):
    pairs = metal.space_check(distance, True, db.Metrics.Euclidian,
                              None, None, None, False)
    pairs += metal.notch_check(distance, True, db.Metrics.Euclidian)
    return pairs


def m1_spacing(metal, nm):
    """Edge pairs closer than the M1-M3 section's value for their lengths."""
    found = []
    for pair in edge_pairs(metal, 31 * nm).each():
        if not facing(pair):
            need = 20
        else:
            a, b = sorted((pair.first.length(), pair.second.length()))
            if a > 36 * nm:
                need = 18
            elif b > 36 * nm:
                need = 25
            elif a >= 24 * nm:
                need = 27
            else:
                need = 31
        if pair.distance() < need * nm:
            found.append((pair, need))
    return found


def length_spacing(metal, nm, short, long_long, long_short, short_short):
    """Facing edge pairs closer than the manual's value for their lengths."""
    found = []
    for pair in edge_pairs(metal, short_short * nm).each():
        if not facing(pair):
            continue
        a, b = pair.first.length(), pair.second.length()
        if a >= short * nm and b >= short * nm:
            need = long_long
        elif a < short * nm and b < short * nm:
            need = short_short
        else:
            need = long_short
        if pair.distance() < need * nm:
            found.append((pair, need))
    return found


def tip_spacing(metal, nm, direction, width, pitch, value):
    """Facing tips on adjacent tracks, with no common run, closer than value.

    A tip is an edge across the routing direction no longer than two
    minimum widths. For each tip that ends a shape we look for a tip that
    starts a shape further along, less than value away along the routing
    direction, whose extent across it does not overlap but lies within one
    track pitch.
    """
    along = 0 if direction == "h" else 1
    ends, starts = [], []
    for poly in metal.each():
        box = poly.bbox()
        lo = (box.left, box.bottom)[along]
        hi = (box.right, box.top)[along]
        c0 = (box.bottom, box.left)[along]
        c1 = (box.top, box.right)[along]
        if not poly.is_box() or c1 - c0 > 2 * width * nm:
            # a tip of a wider or bent shape: take its short edges across
            for edge in poly.each_edge():
                across = edge.dx() == 0 if direction == "h" else edge.dy() == 0
                if not across or edge.length() > 2 * width * nm:
                    continue
                pos = edge.p1.x if direction == "h" else edge.p1.y
                e0 = min(edge.p1.y, edge.p2.y) if direction == "h" else min(edge.p1.x, edge.p2.x)
                e1 = max(edge.p1.y, edge.p2.y) if direction == "h" else max(edge.p1.x, edge.p2.x)
                inward = (edge.dy() > 0) if direction == "h" else (edge.dx() < 0)
                (starts if inward else ends).append((pos, e0, e1))
            continue
        ends.append((hi, c0, c1))
        starts.append((lo, c0, c1))
    limit = value * nm
    grid = {}
    for pos, c0, c1 in starts:
        grid.setdefault(pos // limit, []).append((pos, c0, c1))
    found = []
    for pos, c0, c1 in ends:
        for key in (pos // limit, pos // limit + 1):
            for spos, s0, s1 in grid.get(key, ()):
                gap = spos - pos
                if gap < 0 or gap >= limit:
                    continue
                cross = max(s0 - c1, c0 - s1)
                if cross <= 0 or cross >= pitch * nm:
                    continue
                if direction == "h":
                    marker = db.Box(pos, min(c0, s0), spos, max(c1, s1))
                else:
                    marker = db.Box(min(c0, s0), pos, max(c1, s1), spos)
                found.append((marker, gap))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as err:
        print(f"layout_rules: ERROR cannot read {args.gds}: {err}")
        return 2
    cell = layout.cell(args.top)
    if cell is None:
        print(f"layout_rules: ERROR no cell {args.top} in {args.gds}")
        return 2
    dbu = layout.dbu
    nm = round(0.001 / dbu)

    regions = {name: region(layout, cell, name) for name in LAYERS}
    used = [n for n in ("M2", "M3", "M4", "M5") if regions[n].is_empty()]
    if used:
        print(f"layout_rules: ERROR no shapes on {' '.join(used)} in {args.top}")
        return 2

    results = []
    for rule, cut, metal, value in ENCLOSURE:
        cuts = regions[cut]
        bad = enclosure(cuts, regions[metal], value * nm) if not cuts.is_empty() else db.Region()
        places = [place(p.bbox(), dbu) for p in bad.each()]
        results.append({"rule": rule, "kind": "enclosure", "value_nm": value,
                        "checked": cuts.count(), "markers": len(places),
                        "places": places[:PLACES]})

    def closest(places):
        return min((p[1] for p in places), default=None)

    def pair_places(found):
        # one marker for each place: a long edge split by its neighbours
        # gives the same pair more than once
        seen = {}
        for p, need in found:
            key = tuple(place(p.bbox(), dbu))
            gap = round(p.distance() * dbu * 1000, 1)
            if key not in seen or gap < seen[key][1]:
                seen[key] = [list(key), gap, need]
        return sorted(seen.values())

    for metal in M1_SPACING:
        found = m1_spacing(regions[metal], nm)
        places = pair_places(found)
        results.append({"rule": f"{metal}.S.1-6", "kind": "spacing by edge length",
                        "value_nm": [18, 25, 27, 31, 20], "checked": regions[metal].count(),
                        "markers": len(places), "closest_nm": closest(places),
                        "places": places[:PLACES]})

    for metal, (short, ll, ls, ss) in LENGTH_SPACING.items():
        reg = regions[metal]
        found = length_spacing(reg, nm, short, ll, ls, ss) if not reg.is_empty() else []
        places = pair_places(found)
        results.append({"rule": f"{metal}.S.1-3", "kind": "spacing by edge length",
                        "value_nm": [ll, ls, ss], "checked": reg.count(),
                        "markers": len(places), "closest_nm": closest(places),
                        "places": places[:PLACES]})

    for metal, direction, width, pitch, tip in TIP_SPACING:
        reg = regions[metal]
        found = tip_spacing(reg, nm, direction, width, pitch, tip)
        places = [[place(box, dbu), round(gap * dbu * 1000, 1), tip] for box, gap in found]
        results.append({"rule": f"{metal}.S.3", "kind": "tip to tip on adjacent tracks",
                        "value_nm": tip, "checked": reg.count(),
                        "markers": len(places), "closest_nm": closest(places),
                        "places": places[:PLACES]})

    with open(args.report, "w") as out:
        json.dump({"gds": args.gds, "top": args.top, "rules": results}, out, indent=1)

    failed = 0
    for r in results:
        state = "FAIL" if r["markers"] else "pass"
        failed += bool(r["markers"])
        first = f" first at {r['places'][0]}" if r["places"] else ""
        if r.get("closest_nm") is not None:
            first += f", closest {r['closest_nm']} nm"
        print(f"layout_rules: {state} {r['rule']} ({r['kind']}): {r['markers']} markers "
              f"in {r['checked']} shapes{first}")
    print(f"layout_rules: {'FAIL' if failed else 'PASS'} {args.top}: {failed} of {len(results)} rules with markers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
