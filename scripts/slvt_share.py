#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed or routed DEF."""

import argparse
import collections
import re
import sys

from check_floorplan import read_def
from clock_trace import read_masters
from spare_cells import SpareCells

LIMIT_PCT = 25.0

# Fill, decap and tap cells are left out, by LEF class and by name
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE DECAP", "CORE ANTENNACELL"}
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*$")
VOLTAGE = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        masters = read_masters(args.lef_dir)
        spares = SpareCells(design, masters)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL: {error}")
        return 1

    # Unused spares are RVT cells that take no part in the function until a change uses them, so they would
    # only dilute the share. A used spare is ordinary logic and counts.
    print(spares.line({"flop", "logic", "tie"}, "cells", "RVT cells outside the function until a change uses "
                      "them, so not in the cell total"))
    if spares.faults:
        print("\n".join(spares.fail_lines()))
        return 1

    counts = collections.Counter()
    left_out = collections.Counter()
    for instance, component in design["components"].items():
        name = component["master"]
        if name not in masters:
            print(f"FAIL: no LEF for {name}")
            return 1
        if instance in spares.unused:
            continue
        if masters[name]["block"]:
            left_out["macro"] += 1
            continue
        if masters[name]["class"] in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(name):
            left_out[name.split("_")[0]] += 1
            continue
        voltage = VOLTAGE.search(name)
        if not voltage:
            print(f"FAIL: cell {name} has no threshold voltage in its name")
            return 1
        counts[voltage.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells")
        return 1
    print("cells by threshold voltage: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print("left out: " + (", ".join(f"{key} {value}" for key, value in sorted(left_out.items())) or "nothing"))
    share = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_cell_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL: {share:.2f}% of the cells are SLVT, at most {LIMIT_PCT:.0f}% allowed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
