#!/usr/bin/env python3
"""Fail the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, from the logs and reports of the layout stages."""

import argparse
import pathlib
import re
import sys

from check_floorplan import read_def
from clock_trace import read_masters
from spare_cells import NONE_LINE, PREFIX, SpareCells

# Messages of the timer and the SDC reader that mean a name or pattern found nothing
NO_MATCH = re.compile(r"(STA-\d+\].*\b(not found|matches nothing|does nothing|no .* matching)|"
                      r"SDC-002|(pin|port|cell|net|clock|instance|lib cell)s? '[^']*' not found)", re.IGNORECASE)
MACRO_ORIENTATIONS = {"R0", "MY"}
PLACED_STATES = {"FIRM", "LOCKED", "COVER"}


def read(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    return path.read_text(errors="replace")


def check_setup(reports, spares=None):
    # Unconstrained endpoints and inputs without delay are judged by path in 2_untimed.rpt
    faults = []
    sections = []
    for line in read(reports / "2_check_setup.rpt").splitlines():
        if line.startswith("Warning:"):
            sections.append((line.strip(), []))
        elif line.startswith("  ") and sections:
            sections[-1][1].append(line.strip())

    # Unused spare flops' clock pins are tied low, so the timer lists them as unclocked
    def unused_spare(pin):
        return spares is not None and pin.rsplit("/", 1)[0] in spares.unused

    unclocked = 0
    for warning, names in sections:
        if re.search(r"unconstrained endpoints|missing set_input_delay", warning):
            continue
        if "unclocked register/latch pins" in warning:
            others = [name for name in names if not unused_spare(name)]
            unclocked += len(names) - len(others)
            if not others and names:
                continue
        faults.append(f"check_setup: {warning}")

    untimed = 0
    for line in read(reports / "2_untimed.rpt").splitlines():
        match = re.fullmatch(r"untimed (endpoint|input) (\S+)", line)
        if not match:
            raise ValueError(f"unparsed line in 2_untimed.rpt: {line}")
        if match.group(1) == "endpoint" and unused_spare(match.group(2)):
            untimed += 1
            continue
        faults.append(line)

    if spares is not None and not spares.kinds:
        print(NONE_LINE)
    elif spares is not None:
        print(f"{PREFIX}*: {unclocked} unclocked clock pins and {untimed} untimed endpoints of unused spare cells left "
              f"out: their inputs and clock pins are tied, so there is nothing to time")
        faults += [f"spare cell fault: {fault}" for fault in spares.faults]
    return faults


def constraint_matches(logs):
    faults = []
    for name in ("1_1_floorplan.log", "2_place.log"):
        for line in read(logs / name).splitlines():
            if NO_MATCH.search(line):
                faults.append(f"{name}: {line.strip()}")
    return faults


def macros(reports):
    faults = []
    lines = read(reports / "2_place_macros.rpt").splitlines()
    head = lines[0].split()
    if head[0] != "core":
        raise ValueError("2_place_macros.rpt does not start with the core box")
    core = [int(value) for value in head[1:5]]
    boxes = []
    for line in lines[1:]:
        fields = line.split()
        if fields[0] != "macro" or len(fields) != 9:
            raise ValueError(f"unparsed line in 2_place_macros.rpt: {line}")
        name, master, orientation, status = fields[1:5]
        box = [int(value) for value in fields[5:9]]
        if orientation not in MACRO_ORIENTATIONS:
            faults.append(f"macro {name} ({master}) is {orientation}, not R0 or MY")
        if status not in PLACED_STATES:
            faults.append(f"macro {name} is {status}, not fixed in place")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"macro {name} leaves the core")
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"macros {name} and {other} overlap")
        boxes.append((name, box))
    if len(boxes) != 12:
        faults.append(f"{len(boxes)} macros placed, 12 expected")
    return faults


def supplies(reports):
    faults = []
    for name in ("1_floorplan_supply.rpt", "2_place_supply.rpt"):
        match = re.search(r"unconnected supply pins: (\d+)", read(reports / name))
        if not match:
            raise ValueError(f"no supply count in {name}")
        if int(match.group(1)):
            faults.append(f"{name}: {match.group(1)} supply pins unconnected")
    for net in ("VDD", "VSS"):
        grid = reports / f"1_floorplan_{net}_grid.rpt"
        if grid.is_file() and grid.stat().st_size:
            faults.append(f"{net} grid has unconnected shapes, see {grid}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=pathlib.Path)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--setup-only", action="store_true",
                        help="only 2_check_setup.rpt and 2_untimed.rpt, as flow/untimed_report.tcl writes them")
    parser.add_argument("--def", dest="def_file", help="the layout, to tell unused spare cells apart")
    parser.add_argument("--lef-dir", help="cell LEF, with --def")
    args = parser.parse_args()
    if not args.setup_only and args.logs is None:
        parser.error("--logs is needed unless --setup-only is given")
    if bool(args.def_file) != bool(args.lef_dir):
        parser.error("--def and --lef-dir go together")

    faults = []
    try:
        spares = SpareCells(read_def(args.def_file), read_masters(args.lef_dir)) if args.def_file else None
        checks = [lambda: check_setup(args.reports, spares)]
        if not args.setup_only:
            checks += [lambda: constraint_matches(args.logs), lambda: macros(args.reports),
                       lambda: supplies(args.reports)]
        for check in checks:
            faults += check()
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL: {error}")
        return 1
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"flow checks: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
