import re
import sys

import klayout.db as db

FORBIDDEN = ["M8", "M9", "V7", "V8", "V9"]


def layer_numbers(tech_file):
    """Layer numbers of the forbidden layers, read from the kit's layer map."""
    with open(tech_file) as source:
        text = source.read()
    numbers = {}
    for name, layer in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/\d+'", text):
        if name in FORBIDDEN:
            numbers.setdefault(name, set()).add(int(layer))
    return numbers


def main():
    if len(sys.argv) != 3:
        print("usage: gds_layers.py LAYOUT.gds KIT.lyt")
        return 1
    gds_file, tech_file = sys.argv[1:]
    try:
        numbers = layer_numbers(tech_file)
    except OSError as error:
        print("FAIL GDS layers: cannot read the layer map: %s" % error)
        return 1
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        print("FAIL GDS layers: the layer map names no %s" % ", ".join(missing))
        return 1

    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        print("FAIL GDS layers: cannot read %s: %s" % (gds_file, error))
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print("FAIL GDS layers: %d top cells in %s" % (len(tops), gds_file))
        return 1
    top = tops[0]

    # Every datatype of each forbidden layer number counts, in the whole hierarchy.
    faults = 0
    for name in FORBIDDEN:
        count = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers[name]:
                count += sum(1 for _ in top.begin_shapes_rec(index))
        verdict = "PASS" if count == 0 else "FAIL"
        faults += count > 0
        print("%s %s (layer %s): %d shapes" % (verdict, name, "/".join(str(n) for n in sorted(numbers[name])), count))
    if all(top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        print("FAIL GDS layers: %s holds no shapes" % gds_file)
        return 1
    print("%s GDS layers: top cell %s, %d layers" % ("FAILED:" if faults else "PASS", top.name, len(layout.layer_indexes())))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
