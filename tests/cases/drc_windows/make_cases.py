import argparse
import json
import shutil
import sys
from pathlib import Path

import klayout.db as db

# Each case is a copy of a good drc run folder with one fault, in a folder of
# its own. Clips that a case leaves alone are links to the good run's.
#
#   missing_report  no report.json
#   unread_report   report.json cut off halfway
#   no_drc_check    a report without the drc check
#   drc_failed      the drc check failed
#   other_layout    the report names another DEF checksum
#   missing_clip    the last clip left out
#   unread_clip     the fourth clip is not a GDS file
#   off_grid        the first clip's shapes moved by 5 um, about half a window, to the east
#   nudged          the first clip's shapes moved by 50 nm to the north
#   twice_drawn     the second clip is the first one again
#
# With --record, each record case is a copy of the good run's record with one
# fault, in a file of its own.
#
#   record_other_layout   another DEF checksum
#   record_drc_failed     the drc check failed
#   record_off_grid       the first clip on a column past the east edge
#   record_moved          the first clip's extent 5 um to the east of its window
#   record_missing_clip   the last clip left out
#   record_window_count   the report counted one window more on the die
#   record_grid           a grid of one column more
#   record_twice_drawn    the second clip on the first one's window
#   record_kept_fault     a placement fault with a clean clip list
#   record_no_clips       no clip list
#   record_unread         cut off halfway


def clip_paths(run):
    paths = [path for path in (run / "drc").glob("window*.gds") if path.stem[6:].isdigit()]
    return sorted(paths, key=lambda path: int(path.stem[6:]))


def copy_run(run, out, name, report=True, leave_out=()):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "drc").mkdir(parents=True)
    for path in clip_paths(run):
        if path.name not in leave_out:
            (folder / "drc" / path.name).symlink_to(path.resolve())
    if report:
        shutil.copy(run / "report.json", folder / "report.json")
    return folder


def edit_report(folder, change):
    report = json.loads((folder / "report.json").read_text())
    change(report)
    (folder / "report.json").write_text(json.dumps(report))


def moved_clip(source, target, dx, dy):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    outline = top.dbbox()
    move = db.DCplxTrans(dx, dy)
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in list(shapes.each()):
            if shape.dbbox() != outline:
                shape.transform(move)
    target.unlink()
    layout.write(str(target))


def record_cases(good, out):
    text = good.read_text()

    def case(name, change):
        record = json.loads(text)
        change(record)
        (out / (name + ".json")).write_text(json.dumps(record, indent=1))

    case("record_other_layout", lambda record: record.update(layout_sha256="0" * 64))
    case("record_drc_failed", lambda record: record.update(drc="fail"))
    case("record_off_grid", lambda record: record["clips"][0].update(column=record["grid"]["columns"]))

    def moved(record):
        extent = record["clips"][0]["extent_um"]
        extent[0] += 5.0
        extent[2] += 5.0
    case("record_moved", moved)

    case("record_missing_clip", lambda record: record["clips"].pop())
    case("record_window_count", lambda record: record.update(windows=record["windows"] + 1))
    case("record_grid", lambda record: record["grid"].update(columns=record["grid"]["columns"] + 1))

    def twice_drawn(record):
        second, first = record["clips"][1], record["clips"][0]
        second.update(column=first["column"], row=first["row"], extent_um=first["extent_um"])
    case("record_twice_drawn", twice_drawn)

    def kept_fault(record):
        record["faults"].append("the clip %s holds no shapes" % record["clips"][2]["clip"])
        record["verdict"] = "fail"
    case("record_kept_fault", kept_fault)

    case("record_no_clips", lambda record: record.pop("clips"))
    (out / "record_unread.json").write_text(text[:len(text) // 2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a drc run folder that the check passes")
    parser.add_argument("--record", help="the record of that run, from which the record cases are made")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run, out = Path(args.run), Path(args.out)
    clips = clip_paths(run)
    if len(clips) < 4 or not (run / "report.json").is_file():
        sys.exit("make_cases: %s holds no drc run" % run)
    out.mkdir(parents=True, exist_ok=True)

    copy_run(run, out, "missing_report", report=False)

    folder = copy_run(run, out, "unread_report")
    text = (folder / "report.json").read_text()
    (folder / "report.json").write_text(text[:len(text) // 2])

    edit_report(copy_run(run, out, "no_drc_check"), lambda report: report["checks"].pop("drc"))
    edit_report(copy_run(run, out, "drc_failed"), lambda report: report["checks"]["drc"].update(status="fail"))

    def other_layout(report):
        for name, checksum in report["inputs"].items():
            if name.endswith(".def"):
                report["inputs"][name] = "0" * len(checksum)
    edit_report(copy_run(run, out, "other_layout"), other_layout)

    copy_run(run, out, "missing_clip", leave_out={clips[-1].name})

    folder = copy_run(run, out, "unread_clip")
    (folder / "drc" / clips[3].name).unlink()
    (folder / "drc" / clips[3].name).write_text("not a GDS file\n")

    folder = copy_run(run, out, "off_grid")
    moved_clip(clips[0], folder / "drc" / clips[0].name, 5.0, 0)

    folder = copy_run(run, out, "nudged")
    moved_clip(clips[0], folder / "drc" / clips[0].name, 0, 0.05)

    folder = copy_run(run, out, "twice_drawn")
    (folder / "drc" / clips[1].name).unlink()
    (folder / "drc" / clips[1].name).symlink_to(clips[0].resolve())

    if args.record:
        record_cases(Path(args.record), out)
    print("cases written to %s" % out)


if __name__ == "__main__":
    main()
