"""Compare the macros of two routed DEFs: every macro of the reference must
stand in the other with the same master, placement status, origin and
orientation, and the other may hold no macro that the reference lacks.

    python3 scripts/macro_places.py REFERENCE.def OTHER.def MASTER_PATTERN

MASTER_PATTERN is a regular expression on the macro masters' names. A DEF
that cannot be read, or that holds no such macro, fails.
"""
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\b(.*?)\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


def macros(path, pattern):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL macro places: cannot read {path}: {error}")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL macro places: {path} has no COMPONENTS section")
    found = {}
    for entry in match.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            sys.exit(f"FAIL macro places: cannot parse a component of {path}: {entry.strip()[:80]}")
        name, master = head.groups()
        if not pattern.fullmatch(master):
            continue
        place = COMPONENT.match(entry)
        if not place:
            sys.exit(f"FAIL macro places: {name} in {path} is not placed")
        found[name] = (master, place.group(4), int(place.group(5)), int(place.group(6)), place.group(7))
    if not found:
        sys.exit(f"FAIL macro places: {path} holds no macro whose master matches {pattern.pattern}")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference_path, other_path, masters = sys.argv[1:]
    pattern = re.compile(masters)
    reference = macros(reference_path, pattern)
    other = macros(other_path, pattern)
    faults = []
    for name, place in sorted(reference.items()):
        if name not in other:
            faults.append(f"{name} is missing")
        elif other[name] != place:
            faults.append(f"{name}: {place[0]} {place[1]} at ({place[2]}, {place[3]}) {place[4]} in the reference, "
                          f"{other[name][0]} {other[name][1]} at ({other[name][2]}, {other[name][3]}) {other[name][4]}")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"{name} is not in the reference")
    for fault in faults:
        print(f"FAIL macro: {fault}")
    if faults:
        sys.exit(f"FAIL macro places: {len(faults)} of {len(reference)} macros differ from {reference_path}")
    print(f"PASS macro places: {len(reference)} macros as in {reference_path}")


if __name__ == "__main__":
    main()
