#!/usr/bin/env python3
"""Fail the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, from the logs and reports of the layout stages."""

import argparse
import pathlib
import re
import sys

# Messages of the timer and the SDC reader that mean a name or pattern found nothing
NO_MATCH = re.compile(r"(STA-\d+\].*\b(not found|matches nothing|does nothing|no .* matching)|"
                      r"SDC-002|(pin|port|cell|net|clock|instance|lib cell)s? '[^']*' not found)", re.IGNORECASE)
MACRO_ORIENTATIONS = {"R0", "MY"}
PLACED_STATES = {"FIRM", "LOCKED", "COVER"}


def read(path):
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    return path.read_text(errors="replace")


def check_setup(reports):
    # Unconstrained endpoints and inputs without delay are judged by path in 2_untimed.rpt
    faults = []
    for line in read(reports / "2_check_setup.rpt").splitlines():
        if line.startswith("Warning:") and not re.search(r"unconstrained endpoints|missing set_input_delay", line):
            faults.append(f"check_setup: {line.strip()}")
    for line in read(reports / "2_untimed.rpt").splitlines():
        if not re.fullmatch(r"untimed (endpoint|input) \S+", line):
            raise ValueError(f"unparsed line in 2_untimed.rpt: {line}")
        faults.append(line)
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
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    args = parser.parse_args()

    faults = []
    try:
        for check in (lambda: check_setup(args.reports), lambda: constraint_matches(args.logs),
                      lambda: macros(args.reports), lambda: supplies(args.reports)):
            faults += check()
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"flow checks: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
