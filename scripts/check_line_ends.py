"""Spacing at short edges on M2 and M3, over the whole of a GDS.

usage: check_line_ends.py GDS REPORT

The ASAP7 design rule manual sets the space between two M2 (or M3) edges by
their lengths: 18 nm when both are over 36 nm, 25 nm when one of them is
36 nm or shorter, 27 nm when both lie between 24 and 36 nm, and 31 nm when
both are 24 nm or shorter. The flow's KLayout deck filters its markers so
that a short edge facing a long one is judged by none of those rules. This
check measures every gap that has a short edge on at least one side, with
the same Euclidean metric as the deck. A pair of a short edge of 24 nm or
less and one between 24 and 36 nm has no value of its own in the manual, and
is held to 27 nm.

M1 is left out: it holds the kit's cells, whose own M1 breaks these rules in
every block, and the rails drawn over their supply pins.
"""
import sys

import klayout.db as db

# drawing and pin datatypes of each metal, as the platform streams them
LAYERS = {"M2": (20, (0, 251)), "M3": (30, (0, 251))}

SHORT_NM = 36
TINY_NM = 24
# (name, first class, second class, least space in nm)
RULES = [
    ("short_to_long", "short", "long", 25),
    ("middle_to_middle", "middle", "middle", 27),
    ("tiny_to_middle", "tiny", "middle", 27),
    ("tiny_to_tiny", "tiny", "tiny", 31),
]
MARKERS_SHOWN = 20


def edge_classes(region, dbu):
    edges = region.edges()
    short = int(round(SHORT_NM / 1000 / dbu))
    tiny = int(round(TINY_NM / 1000 / dbu))
    # lengths from the first bound up to, but not including, the second
    beyond = 10**9
    return {
        "long": edges.with_length(short + 1, beyond, False),
        "short": edges.with_length(0, short + 1, False),
        "middle": edges.with_length(tiny + 1, short + 1, False),
        "tiny": edges.with_length(0, tiny + 1, False),
    }


def check_layer(layout, top, name, number, datatypes):
    dbu = layout.dbu
    store = db.DeepShapeStore()
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    region.merge()
    if region.is_empty():
        return None, []
    classes = edge_classes(region, dbu)
    found = []
    for rule, first, second, space_nm in RULES:
        distance = int(round(space_nm / 1000 / dbu))
        if first == second:
            pairs = classes[first].space_check(distance, False, db.Metrics.Euclidian)
        else:
            pairs = classes[first].separation_check(classes[second], distance, False, db.Metrics.Euclidian)
        for pair in pairs.each():
            found.append((rule, space_nm, pair.distance() * dbu * 1000, pair.bbox().to_dtype(dbu)))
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
            lines.append(f"  {name} {rule} {gap_nm:.1f} nm < {space_nm} nm at "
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
