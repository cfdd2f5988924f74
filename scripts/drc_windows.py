#!/usr/bin/env python3
"""Windows of the die that the sign-off command's DRC draws have covered, and those that a change touches.

The DRC check cuts the GDS into windows of about 10 um, laid on a grid over the die, and runs the deck on a
draw of them; --seed draws others. This script reads the window GDS files that such runs left in their drc
folders, places each window on the grid by the median centre of its layers' extents, and reports:

  - the windows covered by each draw and by all of them together, and the windows never checked;
  - with --change, the windows that the change's cells (a spare group) and nets cross in the final DEF, and
    which of them were checked;
  - the judged markers of each draw, from the run's report.json next to its drc folder.

It exits 1 when a draw's report is missing or unreadable, when a draw judged any marker, or when --require
names a window (X,Y) that no draw covered. Written for the records of release 2.2's metal change; it runs
the layout library's Python module (klayout.db), as $PYTHON_EXE provides.
"""
import argparse
import glob
import json
import math
import os
import re
import statistics
import sys


def die_area(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not box:
        raise SystemExit("drc_windows: FAIL: no DIEAREA in the DEF")
    x0, y0, x1, y1 = (float(v) / units for v in box.groups())
    return units, x1 - x0, y1 - y0


def window_of(x, y, width, height, nx, ny):
    return (min(nx - 1, max(0, int(x / (width / nx)))), min(ny - 1, max(0, int(y / (height / ny)))))


def change_windows(text, units, change, geometry):
    """Windows crossed by the change's spare cells and routed nets, each with what crosses it."""
    group = None
    nets = set()
    for line in open(change):
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "spare" and fields[3] == "group":
            group = fields[4]
        elif len(fields) >= 2 and fields[0] == "net":
            nets.add(fields[1])
    if group is None or not nets:
        raise SystemExit(f"drc_windows: FAIL: no spare group or no nets in {change}")
    found = {}

    def add(x, y, what):
        found.setdefault(window_of(x, y, *geometry), set()).add(what)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = 0
    for match in re.finditer(r"- (spare_%s_\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)" % group, components):
        add(int(match.group(2)) / units, int(match.group(3)) / units, match.group(1))
        cells += 1
    if cells == 0:
        raise SystemExit(f"drc_windows: FAIL: no cell of spare group {group} in the DEF")
    routed = set()
    single = set()
    net_section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", net_section)[1:]:
        name = block.split()[0]
        if name not in nets:
            continue
        head = re.split(r"\+ ", block, maxsplit=1)[0]
        if len(re.findall(r"\( \S+ \S+ \)", head)) < 2:
            single.add(name)
        for statement in re.split(r"\+ ROUTED|\n\s+NEW", block)[1:]:
            last = None
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                x = last[0] if match.group(1) == "*" else float(match.group(1)) / units
                y = last[1] if match.group(2) == "*" else float(match.group(2)) / units
                if last is None:
                    add(x, y, name)
                else:
                    steps = int(max(abs(x - last[0]), abs(y - last[1]))) + 1
                    for i in range(steps + 1):
                        add(last[0] + (x - last[0]) * i / steps, last[1] + (y - last[1]) * i / steps, name)
                last = (x, y)
                routed.add(name)
    missing = nets - routed - single
    if missing:
        raise SystemExit(f"drc_windows: FAIL: nets of the change without routing in the DEF: {sorted(missing)}")
    return group, found, sorted(single - routed)


def draw_windows(folder, geometry):
    import klayout.db as db
    windows = set()
    paths = glob.glob(os.path.join(folder, "window*.gds"))
    if not paths:
        raise SystemExit(f"drc_windows: FAIL: no window GDS in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            # A layer with one shape (the die's boundary) says nothing of the window
            if region.count() < 2:
                continue
            box = region.bbox().to_dtype(layout.dbu)
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            raise SystemExit(f"drc_windows: FAIL: no shapes in {path}")
        windows.add(window_of(statistics.median(xs), statistics.median(ys), *geometry))
    return windows, len(paths)


def judged_markers(folder):
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        checks = json.load(open(report))["checks"]
        drc = checks["drc"]
        return drc["status"], int(drc["figures"]["drc_violations"]["value"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise SystemExit(f"drc_windows: FAIL: no DRC result in {report}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout that was drawn")
    parser.add_argument("--change", help="change list (spare group and nets) of a metal change")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--require", action="append", default=[], help="window X,Y that must be covered")
    parser.add_argument("draws", nargs="+", help="drc folders of sign-off runs, one a draw")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units, width, height = die_area(text)
    nx, ny = math.ceil(width / args.window), math.ceil(height / args.window)
    geometry = (width, height, nx, ny)
    print(f"die {width:g} x {height:g} um: {nx} x {ny} = {nx * ny} windows")

    failed = False
    covered = {}
    for folder in args.draws:
        status, markers = judged_markers(folder)
        windows, files = draw_windows(folder, geometry)
        for window in windows:
            covered.setdefault(window, []).append(folder)
        print(f"draw {folder}: {files} windows, {len(windows)} places, status {status}, {markers} judged markers")
        if status != "pass" or markers:
            failed = True
    print(f"covered {len(covered)} of {nx * ny} windows")
    never = sorted(set((x, y) for x in range(nx) for y in range(ny)) - set(covered))
    print("never checked: " + " ".join(f"{x},{y}" for x, y in never))

    required = set()
    for item in args.require:
        x, y = (int(v) for v in item.split(","))
        required.add((x, y))
    if args.change:
        group, found, unrouted = change_windows(text, units, args.change, geometry)
        if unrouted:
            print("change: nets with one pin and no wires: " + " ".join(unrouted))
        checked = [w for w in found if w in covered]
        print(f"change: {len(found)} windows crossed, {len(checked)} checked")
        for window in sorted(found, key=lambda w: (w[1], w[0])):
            whats = found[window]
            cells = sorted(w for w in whats if w.startswith(f"spare_{group}_"))
            nets = sorted(w for w in whats if not w.startswith(f"spare_{group}_"))
            state = "checked by " + " ".join(covered[window]) if window in covered else "never checked"
            print(f"  window {window[0]},{window[1]}: {len(cells)} cells of {group}, nets {' '.join(nets)}; {state}")
    for window in sorted(required):
        if window not in covered:
            print(f"drc_windows: FAIL: window {window[0]},{window[1]} was never checked")
            failed = True
    if failed:
        print("drc_windows: FAIL")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
