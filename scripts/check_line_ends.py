"""Spacing at short edges on M2 and M3, over the whole of a GDS.

usage: check_line_ends.py GDS REPORT

The ASAP7 design rule manual (table of M1-M3 design rules) sets the space
between two edges of M1, M2 or M3 by their lengths:

  S.1  side to side, both edges over 36 nm                          18 nm
  S.2  tip to side, one edge 36 nm or shorter, the other longer     25 nm
  S.3  tip to tip, both edges from 24 to 36 nm                      27 nm
  S.4  tip to tip, both edges under 24 nm                           31 nm
  S.5  tip to tip, one edge from 24 to 36 nm, the other under 24    31 nm
  S.6  corner to corner                                             20 nm

The flow's KLayout deck drops each marker of S.1 to S.5 that touches an edge
of the wrong length, and a marker between facing edges always touches the
edges beside them, so a short edge passes that deck at any gap. This check
measures S.2 to S.5 between facing edges (projection metric) and S.6 at
every corner of a short edge (Euclidean), and fails on any gap under the
rule.

M1 is left out: it holds the kit's cells, whose own M1 breaks these rules in
every block, and the rails drawn over their supply pins.
"""
import sys

import klayout.db as db

# drawing and pin datatypes of each metal, as the platform streams them
LAYERS = {"M2": (20, (0, 251)), "M3": (30, (0, 251))}

SHORT_NM = 36
TINY_NM = 24
# (rule, first class, second class, least space in nm, metric)
RULES = [
    ("S.2", "short", "long", 25, db.Metrics.Projection),
    ("S.3", "middle", "middle", 27, db.Metrics.Projection),
    ("S.4", "tiny", "tiny", 31, db.Metrics.Projection),
    ("S.5", "tiny", "middle", 31, db.Metrics.Projection),
    ("S.6", "short", "all", 20, db.Metrics.Euclidian),
]
MARKERS_SHOWN = 20


def edge_classes(region, dbu):
    edges = region.edges()
    short = int(round(SHORT_NM / 1000 / dbu))
    tiny = int(round(TINY_NM / 1000 / dbu))
    # lengths from the first bound up to, but not including, the second
    beyond = 10**9
    return {
        "all": edges,
        "long": edges.with_length(short + 1, beyond, False),
        "short": edges.with_length(0, short + 1, False),
        "middle": edges.with_length(tiny, short + 1, False),
        "tiny": edges.with_length(0, tiny, False),
    }


def check_layer(layout, top, name, number, datatypes):
    dbu = layout.dbu
    store = db.DeepShapeStore()
    parts = [db.Region(top.begin_shapes_rec(index), store)
             for index in (layout.find_layer(number, datatype) for datatype in datatypes) if index is not None]
    if not parts:
        return None, []
    region = parts[0]
    for part in parts[1:]:
        region += part
    region.merge()
    if region.is_empty():
        return None, []
    classes = edge_classes(region, dbu)
    found = []
    for rule, first, second, space_nm, metric in RULES:
        distance = int(round(space_nm / 1000 / dbu))
        if first == second:
            pairs = classes[first].space_check(distance, False, metric)
        else:
            pairs = classes[first].separation_check(classes[second], distance, False, metric)
        for pair in pairs.each():
            found.append((f"{name}.{rule}", space_nm, pair.distance() * dbu * 1000, pair.bbox().to_dtype(dbu)))
    return region.count(), found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gds, report = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"LINE END CHECK FAILED: {gds} has {len(tops)} top cells")
        sys.exit(1)
    top = tops[0]

    lines = []
    failed = False
    total = 0
    for name, (number, datatypes) in LAYERS.items():
        shapes, found = check_layer(layout, top, name, number, datatypes)
        if shapes is None:
            lines.append(f"{name}: no shapes, so nothing could be measured")
            failed = True
            continue
        lines.append(f"{name}: {shapes} merged shapes, {len(found)} gaps under the rule at a short edge")
        for rule, space_nm, gap_nm, box in sorted(found, key=lambda each: (each[0], each[3].left, each[3].bottom))[:MARKERS_SHOWN]:
            lines.append(f"  {rule} {gap_nm:.1f} nm < {space_nm} nm at "
                         f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")
        if len(found) > MARKERS_SHOWN:
            lines.append(f"  ... and {len(found) - MARKERS_SHOWN} more")
        total += len(found)

    if total:
        failed = True
    verdict = "FAILED" if failed else "PASSED"
    lines.append(f"LINE END CHECK {verdict}: {top.name} in {gds}, {total} gaps")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as out:
        out.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
