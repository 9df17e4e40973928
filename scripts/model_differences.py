"""Per-port differences between a timing model and flat timing.

Reads the figure files that make check-timing-models leaves in its folder
(figures_CORNER_flat.txt and figures_CORNER_model.txt at SS and FF) and
prints, for each port group and corner, the port whose model figure is most
optimistic against flat timing and the one most pessimistic, over the setup
slack, the hold slack and the latest clock-to-output arrival of every port.
Optimistic means more slack, or an earlier output, in the model than flat.
The check itself compares each group's worst figure only; this goes port by
port. A folder given as LABEL=FOLDER is printed under that label.

Usage: python3 scripts/model_differences.py LABEL=CHECK_DIR [LABEL=CHECK_DIR ...]
"""
import fnmatch
import pathlib
import sys

GROUPS = [
    ("west", ["rast_*", "be_*"]),
    ("east", ["tex_*"]),
    ("north", ["l2_*"]),
    ("south", ["reg_*"]),
    ("scan/reset", ["scan_*", "rst_n"]),
]
CORNERS = ["SS", "FF"]
FIGURES = [("setup", 4, 1), ("hold", 5, 1), ("clock-to-output", 6, -1)]


def group_of(port):
    base = port.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatch(base, p) for p in patterns):
            return name
    raise SystemExit(f"FAIL model differences: port {port} is in no group")


def read_figures(path):
    if not path.is_file():
        raise SystemExit(f"FAIL model differences: cannot read {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"FAIL model differences: {path} is cut short")
    ports = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "latency":
            continue
        if words[0] != "port" or len(words) != 7:
            raise SystemExit(f"FAIL model differences: cannot parse '{line}' in {path}")
        ports[words[1]] = words
    return ports


def differences(folder, corner):
    flat = read_figures(folder / f"figures_{corner}_flat.txt")
    model = read_figures(folder / f"figures_{corner}_model.txt")
    if set(flat) != set(model):
        raise SystemExit(f"FAIL model differences: {folder} lists other ports flat and in the model at {corner}")
    found = {}
    for port, words in flat.items():
        for figure, column, sign in FIGURES:
            a, b = words[column], model[port][column]
            if a == "-" and b == "-":
                continue
            if a == "-" or b == "-":
                raise SystemExit(f"FAIL model differences: {port} {figure} at {corner} is timed on one side only")
            found.setdefault(group_of(port), []).append((sign * (float(b) - float(a)), port, figure))
    return found


def main(arguments):
    if not arguments:
        raise SystemExit(__doc__)
    print(f"{'views':<14} {'group':<11} {'corner':<6} {'most optimistic (ps)':>21}  {'port, figure':<34} {'most pessimistic (ps)':>22}  port, figure")
    for argument in arguments:
        label, _, folder = argument.partition("=")
        folder = pathlib.Path(folder)
        for corner in CORNERS:
            found = differences(folder, corner)
            for name, _ in GROUPS:
                entries = found.get(name)
                if not entries:
                    raise SystemExit(f"FAIL model differences: no port of group {name} at {corner} in {folder}")
                high = max(entries)
                low = min(entries)
                print(f"{label:<14} {name:<11} {corner:<6} {high[0]:>+21.2f}  {high[1] + ', ' + high[2]:<34} {low[0]:>+22.2f}  {low[1]}, {low[2]}")


if __name__ == "__main__":
    main(sys.argv[1:])
