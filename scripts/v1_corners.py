import sys

import klayout.db as db

# The kit deck's V1 corner rules, on the whole die. The router's rules hold V1
# cuts 18 nm apart only, and sign-off runs the deck on a sample of windows.
M2, V1 = 20, 21
UNCAPPED_NM = 30   # both cuts without an M2 end cap
MIXED_NM = 27      # one cut with, one without
CAP_NM = 5


def region(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    if len(sys.argv) != 2:
        print("usage: v1_corners.py LAYOUT.gds")
        return 1
    layout = db.Layout()
    try:
        layout.read(sys.argv[1])
    except RuntimeError as error:
        print("FAIL V1 corners: cannot read %s: %s" % (sys.argv[1], error))
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print("FAIL V1 corners: %d top cells in %s" % (len(tops), sys.argv[1]))
        return 1
    nm = round(0.001 / layout.dbu)
    m2 = region(layout, tops[0], M2)
    cuts = region(layout, tops[0], V1)
    if cuts.is_empty():
        print("FAIL V1 corners: %s holds no V1 cut" % sys.argv[1])
        return 1

    # An end cap is M2 at least 5 nm past the cut, as the deck measures it: the
    # ring of M2 around the cut, opened by half that width from each side.
    ring = (m2 & cuts.sized(CAP_NM * nm + 2)) - cuts
    caps = ring.sized(-CAP_NM * nm // 2).sized(CAP_NM * nm // 2)
    capped = cuts.edges() & caps
    uncapped = cuts.edges().not_interacting(caps)
    metrics = db.Metrics.Euclidian
    faults = {
        "uncapped pairs under %d nm" % UNCAPPED_NM: uncapped.space_check(UNCAPPED_NM * nm, False, metrics),
        "mixed pairs under %d nm" % MIXED_NM: capped.separation_check(uncapped, MIXED_NM * nm, False, metrics),
    }
    total = 0
    for name, pairs in faults.items():
        count = pairs.count()
        total += count
        print("%s V1 %s: %d" % ("FAIL" if count else "PASS", name, count))
        for pair in list(pairs.each())[:5]:
            box = pair.bbox().to_dtype(layout.dbu)
            print("  at (%.3f, %.3f)" % (box.center().x, box.center().y))
    print("%s V1 corners: %d cuts" % ("FAILED:" if total else "PASS", cuts.count()))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
