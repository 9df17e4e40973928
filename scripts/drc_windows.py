import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import numpy as np

# The sign-off's ASAP7 deck splits the die evenly into ceil(size / 10 um)
# windows each way, and cuts each drawn window into a clip of its own with
# every shape that touches the window grown by a margin, plus the one tap cell
# nearest to it. On the release 1.0 clips the shapes reach 10.83 x 10.92 um
# around windows of 9.63 x 9.72 um, so the margin is 0.6 um.
WINDOW_UM = 10.0
MARGIN_UM = 0.6
TAP_UM = 0.5         # a tap cell is 0.108 x 0.27 um with its rails
TOUCH_UM = 0.001
SAMPLE = re.compile(r"ran on (\d+) of the die's (\d+) windows")


class Fault(Exception):
    pass


# CONFIGURATION
def layout_def(config):
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault("cannot read %s: %s" % (config, error))
    names = {**os.environ, **settings.get("vars", {})}

    def expand(text):
        return re.sub(r"\$\{?(\w+)\}?", lambda match: str(names.get(match.group(1), match.group(0))), text)

    path = settings.get("files", {}).get("def")
    if not path:
        raise Fault("%s names no files.def" % config)
    return expand(path)


def sha256(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Fault("cannot read the layout %s: %s" % (path, error))


def die_outline(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Fault("cannot read the layout %s: %s" % (path, error))
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not area:
        raise Fault("%s has no UNITS or DIEAREA statement" % path)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) < 2:
        raise Fault("cannot read the DIEAREA of %s" % path)
    scale = int(units.group(1))
    xs, ys = [x / scale for x, _ in points], [y / scale for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# WINDOW GRID
class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil(round((die[2] - die[0]) / WINDOW_UM, 6))
        self.rows = math.ceil(round((die[3] - die[1]) / WINDOW_UM, 6))
        self.width = (die[2] - die[0]) / self.columns
        self.height = (die[3] - die[1]) / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def window(self, column, row):
        left, bottom = self.die[0] + column * self.width, self.die[1] + row * self.height
        return left, bottom, left + self.width, bottom + self.height


# REQUIRED WINDOWS
def required_windows(path, grid):
    """Each window that a listed wire shape overlaps, with the nets found there."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault("cannot read the wire list %s: %s" % (path, error))
    windows = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            net, _layer, left, bottom, right, top = fields[0], fields[1], *map(float, fields[2:6])
            if len(fields) != 6:
                raise ValueError
        except ValueError:
            raise Fault("%s line %d is not a net, a layer and a box: %s" % (path, number, line))
        if left < grid.die[0] or bottom < grid.die[1] or right > grid.die[2] or top > grid.die[3]:
            raise Fault("%s line %d lies outside the die: %s" % (path, number, line))
        first = int((left - grid.die[0]) // grid.width)
        last = min(int((right - grid.die[0]) // grid.width), grid.columns - 1)
        low = int((bottom - grid.die[1]) // grid.height)
        high = min(int((top - grid.die[1]) // grid.height), grid.rows - 1)
        for column in range(first, last + 1):
            for row in range(low, high + 1):
                windows.setdefault((column, row), set()).add(net)
    if not windows:
        raise Fault("the wire list %s is empty" % path)
    return windows


# CLIPS
def clip_boxes(path, die):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Fault("cannot read the clip %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault("the clip %s has %d top cells" % (path, len(tops)))
    top = tops[0]
    if top.child_instances():
        layout.flatten(top.cell_index(), -1, True)
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if not shape.is_text():
                box = shape.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
    boxes = np.array(boxes, float).reshape(-1, 4) * layout.dbu

    # The DIEAREA outline comes whole with every clip.
    outline = np.all(np.abs(boxes - np.array(die)) < TOUCH_UM, axis=1)
    return boxes[~outline]


def place(path, grid):
    """The clip's extent and its window, or the reason that it has none."""
    boxes = clip_boxes(path, grid.die)
    if not len(boxes):
        raise Fault("the clip %s holds no shapes" % path)

    # Count the shapes that touch each window's zone, columns against rows.
    lefts = grid.die[0] + np.arange(grid.columns) * grid.width - MARGIN_UM - TOUCH_UM
    bottoms = grid.die[1] + np.arange(grid.rows) * grid.height - MARGIN_UM - TOUCH_UM
    across = (boxes[:, 0] <= lefts[:, None] + grid.width + 2 * (MARGIN_UM + TOUCH_UM)) & (boxes[:, 2] >= lefts[:, None])
    up = (boxes[:, 1] <= bottoms[:, None] + grid.height + 2 * (MARGIN_UM + TOUCH_UM)) & (boxes[:, 3] >= bottoms[:, None])
    touching = across.astype(np.float32) @ up.T.astype(np.float32)
    best = touching.max()
    fits = np.argwhere(touching == best)
    if len(fits) > 1:
        raise Fault("the clip %s fits %d windows equally, first (%d, %d)" % (path, len(fits), *fits[0]))
    column, row = (int(value) for value in fits[0])

    inside = across[column] & up[row]
    off = boxes[~inside]
    if len(off):
        spread = off[:, 2:].max(axis=0) - off[:, :2].min(axis=0)
        if spread.max() > TAP_UM:
            raise Fault("the clip %s is off the window grid: %d of its %d shapes miss window (%d, %d) grown by %.1f um, "
                        "over %.2f x %.2f um" % (path, len(off), len(boxes), column, row, MARGIN_UM, *spread))

    # The extent is the box that every kept shape touches.
    kept = boxes[inside]
    extent = kept[:, 2].min(), kept[:, 3].min(), kept[:, 0].max(), kept[:, 1].max()
    return extent, (column, row), len(off)


def placed_or_fault(path, grid):
    try:
        return place(path, grid)
    except Fault as fault:
        return fault


def place_all(paths, grid, jobs):
    if jobs <= 1 or len(paths) <= 1:
        return [placed_or_fault(path, grid) for path in paths]
    with concurrent.futures.ProcessPoolExecutor(jobs) as pool:
        return list(pool.map(placed_or_fault, paths, [grid] * len(paths)))


# RUN FOLDERS
def read_report(folder, layout, checksum):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        drc = report["checks"]["drc"]
        status = drc["status"]
        recorded = report["inputs"].get(layout)
    except (OSError, ValueError) as error:
        raise Fault("cannot read %s: %s" % (path, error))
    except (KeyError, TypeError, AttributeError):
        raise Fault("%s holds no drc check" % path)
    if recorded is None:
        raise Fault("%s does not name the layout %s among its inputs" % (path, layout))
    if recorded != checksum:
        raise Fault("%s was run on another layout: %s had sha256 %s, now %s" % (folder, layout, recorded[:12], checksum[:12]))
    return status, drc.get("notes", [])


def clips_of(folder):
    paths = list((Path(folder) / "drc").glob("window*.gds"))
    numbered = [path for path in paths if re.fullmatch(r"window\d+", path.stem)]
    return sorted(numbered, key=lambda path: int(path.stem[6:]))


def observe_folder(seed, folder, layout, checksum, grid, jobs):
    """What a run folder drew, in the form of its record."""
    status, notes = read_report(folder, layout, checksum)

    # The sample's size is only in the note; with no note every window ran.
    sample = [match for match in map(SAMPLE.search, notes) if match]
    drawn_count, total = (int(sample[0].group(1)), int(sample[0].group(2))) if sample else (grid.count, grid.count)

    paths = clips_of(folder)
    clips = []
    for path, result in zip(paths, place_all(paths, grid, jobs)):
        if isinstance(result, Fault):
            clips.append({"clip": str(path), "fault": str(result)})
            continue
        extent, window, off = result
        clips.append({"clip": str(path), "column": window[0], "row": window[1],
                      "extent_um": [round(float(value), 4) for value in extent], "off_shapes": int(off)})
    return {"seed": seed, "run": str(folder), "layout": layout, "layout_sha256": checksum, "drc": status,
            "sample": drawn_count, "windows": total,
            "grid": {"columns": grid.columns, "rows": grid.rows, "margin_um": MARGIN_UM}, "clips": clips}


# RECORDS
# A record holds what one run drew, so that its folder can be deleted. It is
# judged again on every count, as its folder would be.
RECORD_FIELDS = {"seed": int, "run": str, "layout": str, "layout_sha256": str, "drc": str, "sample": int,
                 "windows": int, "grid": dict, "clips": list, "faults": list, "verdict": str}
RECORD_ROUNDING_UM = 0.0001


def is_record(path):
    return Path(path).suffix == ".json" and not Path(path).is_dir()


def read_record(path, checksum, seed=None):
    try:
        record = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Fault("cannot read the record %s: %s" % (path, error))
    if not isinstance(record, dict):
        raise Fault("the record %s is not a drc window record" % path)
    for name, kind in RECORD_FIELDS.items():
        if not isinstance(record.get(name), kind) or isinstance(record.get(name), bool):
            raise Fault("the record %s is not a drc window record: %s is missing or not %s" % (path, name, kind.__name__))
    grid = record["grid"]
    if not all(isinstance(grid.get(name), int) for name in ("columns", "rows")) or not isinstance(grid.get("margin_um"), (int, float)):
        raise Fault("the record %s is not a drc window record: its grid has no columns, rows and margin" % path)
    for clip in record["clips"]:
        placed = (isinstance(clip, dict) and isinstance(clip.get("clip"), str)
                  and all(isinstance(clip.get(name), int) for name in ("column", "row", "off_shapes"))
                  and isinstance(clip.get("extent_um"), list) and len(clip["extent_um"]) == 4
                  and all(isinstance(value, (int, float)) for value in clip["extent_um"]))
        failed = isinstance(clip, dict) and isinstance(clip.get("clip"), str) and isinstance(clip.get("fault"), str)
        if not placed and not failed:
            raise Fault("the record %s is not a drc window record: clip %s has neither a window nor a fault" % (path, clip))
    if not all(isinstance(fault, str) for fault in record["faults"]):
        raise Fault("the record %s is not a drc window record: its faults are not text" % path)
    if record["layout_sha256"] != checksum:
        raise Fault("%s was run on another layout: %s had sha256 %s, now %s"
                    % (path, record["layout"], record["layout_sha256"][:12], checksum[:12]))
    if seed is not None and record["seed"] != seed:
        raise Fault("%s is the record of seed %d" % (path, record["seed"]))
    return record


def judge(record, grid):
    """The faults of one run, and each clip that it placed with its window."""
    faults, placed, drawn = [], [], {}
    if record["drc"] != "pass":
        faults.append("the drc check is %s" % record["drc"])
    if record["windows"] != grid.count:
        faults.append("the report counts %d windows on the die, the grid %d" % (record["windows"], grid.count))
    if (record["grid"]["columns"], record["grid"]["rows"]) != (grid.columns, grid.rows) or record["grid"]["margin_um"] != MARGIN_UM:
        faults.append("the window grid was %d x %d with a %g um margin, now %d x %d with %g um"
                      % (record["grid"]["columns"], record["grid"]["rows"], record["grid"]["margin_um"],
                         grid.columns, grid.rows, MARGIN_UM))
    if len(record["clips"]) != record["sample"]:
        faults.append("%d clips in %s/drc, the report ran the deck on %d" % (len(record["clips"]), record["run"], record["sample"]))

    reach = MARGIN_UM + TOUCH_UM + RECORD_ROUNDING_UM
    for clip in record["clips"]:
        name = Path(clip["clip"]).name
        if "fault" in clip:
            faults.append(clip["fault"])
            continue
        window = clip["column"], clip["row"]
        if not (0 <= window[0] < grid.columns and 0 <= window[1] < grid.rows):
            faults.append("the clip %s on window (%d, %d) is off the window grid of %d x %d" % (clip["clip"], *window, grid.columns, grid.rows))
            continue
        left, bottom, right, top = grid.window(*window)
        extent = clip["extent_um"]
        if extent[0] < left - reach or extent[1] < bottom - reach or extent[2] > right + reach or extent[3] > top + reach:
            faults.append("the clip %s is off the window grid: its extent %s misses window (%d, %d) grown by %.1f um"
                          % (clip["clip"], " ".join("%.3f" % value for value in extent), *window, MARGIN_UM))
            continue
        if window in drawn:
            faults.append("%s and %s are both on window (%d, %d)" % (Path(drawn[window]["clip"]).name, name, *window))
        drawn[window] = clip
        placed.append((window, clip))

    # A fault found when the record was written stands, even where the record no longer shows its cause.
    faults += [fault for fault in record.get("faults", []) if fault not in faults]
    if record.get("verdict", "pass") != "pass" and not faults:
        faults.append("the record's verdict is %s" % record["verdict"])
    return faults, placed


def write_record(path, record):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    partial.write_text(json.dumps(record, indent=1) + "\n")
    os.replace(partial, path)


def parse_runs(texts):
    runs, seeds = [], set()
    for text in texts:
        seed, _, folder = text.partition("=")
        if not seed.isdigit() or not folder:
            raise Fault("a run is SEED=FOLDER or SEED=RECORD, not %r" % text)
        if int(seed) in seeds:
            raise Fault("seed %s is given twice" % seed)
        seeds.add(int(seed))
        runs.append((int(seed), folder))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Windows of the die drawn by seeded drc runs of the sign-off.")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the layout")
    parser.add_argument("--goal", type=float, default=0.0, help="least share of the windows drawn, in percent")
    parser.add_argument("--table", help="write each clip's extent and window to this TSV file")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--done", metavar="RUN", help="only tell whether RUN (a folder or a record) holds a drc run on this layout")
    parser.add_argument("--record", metavar="FILE", help="write what the one run folder given drew to FILE, as JSON")
    parser.add_argument("--require", metavar="SHAPES",
                        help="a list of wire shapes (net, layer and box in um a line) whose windows must all be drawn")
    parser.add_argument("runs", nargs="*", metavar="SEED=RUN", help="a run folder or its record, under its seed")
    args = parser.parse_args()

    # With --done, 1 says that the folder needs a run, 2 that none can be made.
    try:
        layout = layout_def(args.config)
        checksum = sha256(layout)
    except Fault as fault:
        print("FAIL drc windows: %s" % fault)
        return 2 if args.done or args.record else 1
    if args.done:
        try:
            if is_record(args.done):
                read_record(args.done, checksum)
            else:
                read_report(args.done, layout, checksum)
        except Fault as fault:
            print("no drc run of this layout: %s" % fault)
            return 1
        print("%s holds a drc run on %s" % (args.done, layout))
        return 0

    try:
        runs = parse_runs(args.runs)
        if not runs:
            raise Fault("no run folders given")
        if args.record and (len(runs) != 1 or is_record(runs[0][1])):
            raise Fault("--record takes one SEED=FOLDER")
        grid = Grid(die_outline(layout))
        required = required_windows(args.require, grid) if args.require else {}
    except Fault as fault:
        print("FAIL drc windows: %s" % fault)
        return 2 if args.record else 1

    # RECORD ONE RUN
    # A run that failed is recorded with its faults, and no record is written
    # where the report can't be read, so that the seed is drawn again.
    if args.record:
        seed, folder = runs[0]
        try:
            record = observe_folder(seed, folder, layout, checksum, grid, args.jobs)
        except Fault as fault:
            print("FAIL seed %d: %s; no record written" % (seed, fault))
            return 2
        faults, placed = judge(record, grid)
        record.update(faults=faults, verdict="fail" if faults else "pass")
        write_record(args.record, record)
        for fault in faults:
            print("FAIL seed %d: %s" % (seed, fault))
        print("%s seed %d: drc %s, %d clips on %d windows, recorded in %s"
              % ("FAILED:" if faults else "PASS", seed, record["drc"], len(record["clips"]), len({window for window, _ in placed}), args.record))
        return 1 if faults else 0

    print("layout %s, sha256 %s" % (layout, checksum[:12]))
    print("die %.3f x %.3f um: %d columns x %d rows = %d windows of %.3f x %.3f um"
          % (grid.die[2] - grid.die[0], grid.die[3] - grid.die[1], grid.columns, grid.rows, grid.count, grid.width, grid.height))

    # COUNT
    faults, covered, table = [], set(), []
    print("%6s  %-8s %6s %6s %8s %9s" % ("seed", "drc", "drawn", "new", "covered", "coverage"))
    for seed, run in runs:
        try:
            if is_record(run):
                record = read_record(run, checksum, seed)
            else:
                record = observe_folder(seed, run, layout, checksum, grid, args.jobs)
        except Fault as fault:
            faults.append("seed %d: %s" % (seed, fault))
            print("%6d  %-8s %6s %6s %8d %8.1f%%" % (seed, "unread", "-", "-", len(covered), 100 * len(covered) / grid.count))
            continue
        found, placed = judge(record, grid)
        faults += ["seed %d: %s" % (seed, fault) for fault in found]
        drawn = {window for window, _ in placed}
        for window, clip in placed:
            table.append((seed, clip["clip"], clip["extent_um"], window, grid.window(*window), clip["off_shapes"]))

        # A window counts once a run that passed drc, with every clip placed, has drawn it.
        new = drawn - covered
        if not found:
            covered |= new
        print("%6d  %-8s %6d %6d %8d %8.1f%%" % (seed, record["drc"], len(drawn), len(new), len(covered), 100 * len(covered) / grid.count))

    if args.table:
        with open(args.table, "w") as out:
            out.write("seed\tclip\textent_um\tcolumn\trow\twindow_um\toff_shapes\n")
            for seed, path, extent, window, box, off in table:
                out.write("%d\t%s\t%s\t%d\t%d\t%s\t%d\n" % (seed, path, " ".join("%.3f" % value for value in extent),
                                                           *window, " ".join("%.3f" % value for value in box), off))

    # Map of the die, top row first
    print("windows drawn (#) and not (.), column 0 on the left, row 0 at the bottom:")
    for row in reversed(range(grid.rows)):
        print("  %2d %s" % (row, "".join("#" if (column, row) in covered else "." for column in range(grid.columns))))
    missing = sorted(set(np.ndindex(grid.columns, grid.rows)) - covered, key=lambda window: (window[1], window[0]))
    if 0 < len(missing) <= 40:
        print("not drawn (column, row): %s" % " ".join("(%d, %d)" % window for window in missing))
    if args.require:
        left = sorted(set(required) - covered, key=lambda window: (window[1], window[0]))
        print("windows that hold a listed wire: %d, drawn %d" % (len(required), len(required) - len(left)))
        for window in left:
            faults.append("window (%d, %d) holds %s and was not drawn" % (*window, ", ".join(sorted(required[window]))))
    share = 100 * len(covered) / grid.count
    if share < args.goal:
        faults.append("coverage %.1f%% is under the goal of %g%%" % (share, args.goal))
    for fault in faults:
        print("FAIL %s" % fault)
    print("%s drc windows: %d of %d drawn (%.1f%%), runs %d, goal %g%%"
          % ("FAILED:" if faults else "PASS", len(covered), grid.count, share, len(runs), args.goal))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
