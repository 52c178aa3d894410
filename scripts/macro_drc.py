"""Run the kit's DRC decks on the layout around each SRAM macro.

Usage: python3 scripts/macro_drc.py GDS TOP RUN_DIR [--macros N] [--jobs J] [--processes P]
       [--outside UM] [--inside UM] [--rows-at Y]

Sign-off's DRC reads the kit's SRAM macros as black boxes, so it checks the spacing of the
block's own shapes to a macro's pins and obstructions but not the macro's drawn layers against
what lies next to them. This check cuts a window around every edge of every macro out of the
streamed GDS, with the macro's full layout in it, and runs the kit's DRC runner on the windows:
the main deck (ihp-sg13g2.drc, every table) and the extra rules (sg13g2_maximal.drc), flat,
without density (the block has no fill; the chip fills it).

Each window reaches --outside um beyond the macro's outline and --inside um into it. One
window set and one run is made per macro. Cutting the layout makes markers of its own along the
cut lines, so a marker that comes within CUT_BAND of the edge of a macro's window set is listed
as at the cut and not judged; one further inside fails the check. A macro count other than
--macros, a deck that did not finish, a missing report or a marker that can't be read fails it too.

Each macro master is also run standing alone, in the same windows around its own outline. A marker
that the master gives alone, of the same rule at the same place in the master, is the kit's layout
and not the block's: it is listed as the kit's own and not judged.

Ends with MACRO DRC PASS or MACRO DRC FAIL (exit 1).
"""

import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

PR_BOUNDARY = (189, 4)
MACRO_PREFIX = "RM_IHPSG13_"
CUT_BAND = 1.0
DRC_RUNNER = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def fail(message):
    print(f"macro-drc: {message}")
    print("MACRO DRC FAIL")
    sys.exit(1)


def macro_outlines(layout, top):
    """The outline (prBoundary) of every macro instance in the top cell, in um, with its placement."""
    boundary = layout.find_layer(*PR_BOUNDARY)
    if boundary is None:
        fail("the GDS has no prBoundary layer")
    outlines = []
    for inst in top.each_inst():
        cell = inst.cell
        if not cell.name.startswith(MACRO_PREFIX):
            continue
        box = cell.dbbox_per_layer(boundary)
        if box.empty():
            fail(f"macro {cell.name} has no prBoundary shape")
        outlines.append((cell.name, box.transformed(inst.dcplx_trans), inst.dcplx_trans, box))
    return outlines


def windows(outline, outside, inside, die):
    """Four strips along the edges of one outline, each running past the corners."""
    x0, y0, x1, y1 = outline.left, outline.bottom, outline.right, outline.top
    strips = [
        db.DBox(x0 - outside, y0 - outside, x1 + outside, y0 + inside),
        db.DBox(x0 - outside, y1 - inside, x1 + outside, y1 + outside),
        db.DBox(x0 - outside, y0 - outside, x0 + inside, y1 + outside),
        db.DBox(x1 - inside, y0 - outside, x1 + outside, y1 + outside),
    ]
    return [strip & die for strip in strips]


def cut_windows(gds, top_name, boxes, out_gds, cell_name):
    """Write the layout inside the boxes under one new top cell, at their places in the block."""
    layout = db.Layout()
    layout.read(gds)
    if top_name.startswith("alone:"):
        # the master standing alone, at the origin
        master = layout.cell(top_name[len("alone:"):])
        top = layout.create_cell("alone")
        top.insert(db.CellInstArray(master.cell_index(), db.Trans()))
    else:
        top = layout.cell(top_name)
    clips = layout.multi_clip(top.cell_index(), [box.to_itype(layout.dbu) for box in boxes])
    windows_cell = layout.create_cell(cell_name)
    for clip in clips:
        windows_cell.insert(db.CellInstArray(clip, db.Trans()))
    options = db.SaveLayoutOptions()
    options.select_cell(windows_cell.cell_index())
    layout.write(out_gds, options)


def run_decks(out_gds, cell_name, run_dir, processes):
    """The kit's runner, main deck and extra rules, flat, without density."""
    command = [sys.executable, DRC_RUNNER, f"--path={out_gds}", f"--topcell={cell_name}",
               f"--run_dir={run_dir}", "--run_mode=flat", "--no_density", f"--mp={processes}"]
    with open(os.path.join(run_dir, "runner.log"), "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    return status


def decks_finished(run_dir, cell_name):
    """Every table's log and the extra rules' log must say that the run completed."""
    stem = f"{cell_name}_{cell_name}_"
    logs = [name for name in os.listdir(run_dir) if name.startswith(stem) and name.endswith(".log")]
    unfinished = []
    maximal = False
    for name in logs:
        text = open(os.path.join(run_dir, name)).read()
        if "completed in" not in text:
            unfinished.append(name)
        if name.endswith("sg13g2_maximal.log") and "maximum ruleSet completed" in text:
            maximal = True
    return logs, unfinished, maximal


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_path():
            box += value.path().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
    return box


def marker_key(rule, box, trans):
    """A marker's rule and place in the master's coordinates, to the database unit."""
    local = box.transformed(trans.inverted())
    return (rule, round(local.left, 3), round(local.bottom, 3), round(local.right, 3), round(local.top, 3))


def judge(report_path, boxes, dbu=0.001):
    """Markers inside the window set, and those at its cut lines."""
    union = db.Region()
    for box in boxes:
        union.insert(box.to_itype(dbu))
    union.merge()
    judged = union.sized(-int(round(CUT_BAND / dbu)))
    report = rdb.ReportDatabase()
    report.load(report_path)
    inside = collections.defaultdict(list)
    at_cut = collections.Counter()
    unread = 0
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        box = marker_box(item)
        if box.empty():
            unread += 1
            continue
        # a marker of no width (an edge pair on one line) still has a place: widen it by one unit
        marker = db.Region(box.to_itype(dbu).enlarged(1, 1))
        if (marker - judged).is_empty():
            inside[rule].append(box)
        else:
            at_cut[rule] += 1
    return inside, at_cut, unread


def check_macro(index, name, outline, args, die, source=None):
    cell_name = f"macro_window_{index}" if source is None else f"macro_alone_{index}"
    run_dir = os.path.join(args.run_dir, cell_name)
    os.makedirs(run_dir, exist_ok=True)
    boxes = windows(outline, args.outside, args.inside, die)
    out_gds = os.path.join(run_dir, f"{cell_name}.gds")
    cut_windows(args.gds if source is None else source, args.top if source is None else f"alone:{name}",
                boxes, out_gds, cell_name)
    status = run_decks(out_gds, cell_name, run_dir, args.processes)
    logs, unfinished, maximal = decks_finished(run_dir, cell_name)
    report_path = os.path.join(run_dir, f"{cell_name}_{cell_name}_full.lyrdb")
    problems = []
    if not logs:
        problems.append("the runner wrote no deck logs")
    if unfinished:
        problems.append(f"{len(unfinished)} deck runs did not finish: {', '.join(sorted(unfinished))}")
    if not maximal:
        problems.append("the extra rules (sg13g2_maximal) did not finish")
    if not os.path.exists(report_path):
        problems.append("the runner wrote no merged report")
        return name, outline, status, len(logs), problems, {}, collections.Counter(), 0
    inside, at_cut, unread = judge(report_path, boxes)
    return name, outline, status, len(logs), problems, inside, at_cut, unread


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("run_dir")
    parser.add_argument("--macros", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--processes", type=int, default=2)
    parser.add_argument("--outside", type=float, default=6.0)
    parser.add_argument("--inside", type=float, default=4.0)
    parser.add_argument("--rows-at", type=float, default=None,
                        help="check only the macros whose lower or upper edge lies within 5 um of this y (um)")
    args = parser.parse_args()

    if not os.path.exists(DRC_RUNNER):
        fail(f"the kit's DRC runner is missing: {DRC_RUNNER}")
    if not os.path.exists(args.gds):
        fail(f"no GDS at {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    die = top.dbbox()
    outlines = macro_outlines(layout, top)
    print(f"macro-drc: {len(outlines)} macros in {args.gds}; windows {args.outside} um outside and "
          f"{args.inside} um inside each outline; markers within {CUT_BAND} um of a window set's edge are at the cut")
    if len(outlines) != args.macros:
        fail(f"expected {args.macros} macros, found {len(outlines)}")
    os.makedirs(args.run_dir, exist_ok=True)
    if args.rows_at is not None:
        outlines = [o for o in outlines if min(abs(o[1].bottom - args.rows_at), abs(o[1].top - args.rows_at)) <= 5.0]
        print(f"macro-drc: only the {len(outlines)} macros with an edge within 5 um of y = {args.rows_at}")
        if not outlines:
            fail(f"no macro has an edge near y = {args.rows_at}")

    failed = False
    outlines.sort(key=lambda o: (o[1].left, o[1].bottom))
    masters = sorted({name for name, _, _, _ in outlines})
    # the masters standing alone, in their own GDS files (those the block's GDS was streamed with)
    sources = {}
    for name in masters:
        source = os.path.join(args.run_dir, f"{name}.gds")
        whole = db.Layout()
        whole.read(args.gds)
        options = db.SaveLayoutOptions()
        options.select_cell(whole.cell(name).cell_index())
        whole.write(source, options)
        sources[name] = source
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        alone = {name: pool.submit(check_macro, index, name, dict((o[0], o[3]) for o in outlines)[name], args,
                                   db.DBox(-1e6, -1e6, 1e6, 1e6), sources[name])
                 for index, name in enumerate(masters)}
        futures = [pool.submit(check_macro, index, name, outline, args, die)
                   for index, (name, outline, _, _) in enumerate(outlines)]
        kits_own = {}
        for name, future in alone.items():
            _, outline, status, logs, problems, inside, at_cut, unread = future.result()
            kits_own[name] = {marker_key(rule, box, db.DCplxTrans()) for rule, boxes in inside.items() for box in boxes}
            print(f"macro-drc: {name} alone: {logs} deck runs, {len(kits_own[name])} markers inside, "
                  f"{sum(at_cut.values())} at the cut, runner exit {status}")
            for problem in problems + ([f"{unread} markers without a shape"] if unread else []):
                print(f"macro-drc:   {problem}")
                failed = True
            for rule in sorted(inside):
                print(f"macro-drc:   the kit's own: {rule}: {len(inside[rule])}")
        for (name, outline, trans, _), future in zip(outlines, futures):
            name, outline, status, logs, problems, inside, at_cut, unread = future.result()
            own = collections.Counter()
            for rule in list(inside):
                kept = [box for box in inside[rule] if marker_key(rule, box, trans) not in kits_own[name]]
                own[rule] = len(inside[rule]) - len(kept)
                if kept:
                    inside[rule] = kept
                else:
                    del inside[rule]
            count = sum(len(boxes) for boxes in inside.values())
            print(f"macro-drc: {name} at ({outline.left:.3f} {outline.bottom:.3f}) to "
                  f"({outline.right:.3f} {outline.top:.3f}): {logs} deck runs, {count} markers inside, "
                  f"{sum(own.values())} the kit's own, {sum(at_cut.values())} at the cut, runner exit {status}")
            for problem in problems:
                print(f"macro-drc:   {problem}")
                failed = True
            if unread:
                print(f"macro-drc:   {unread} markers without a shape")
                failed = True
            for rule in sorted(inside):
                boxes = inside[rule]
                places = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in boxes[:3])
                print(f"macro-drc:   {rule}: {len(boxes)} at {places}{' and more' if len(boxes) > 3 else ''}")
                failed = True
            if at_cut:
                print("macro-drc:   at the cut: " + ", ".join(f"{rule} {n}" for rule, n in sorted(at_cut.items())))
    print("MACRO DRC FAIL" if failed else "MACRO DRC PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
