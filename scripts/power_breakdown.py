#!/usr/bin/env python3
"""Sign-off power of a layout by class and by unit, from the power check's instances.tsv and report.json."""

import argparse
import collections
import csv
import json
import re
import sys

from clock_trace import LATCH_MASTERS, ClockNetwork, plain_name

FLOP_MASTERS = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*")
CLASSES = ("macro", "clock", "sequential", "combinational")


def unit_of(name):
    head = name.split("/")[0]
    return head if head.startswith("u_") else "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))["figures"]
        total_mw = figures["power_mw"]
        macro_mw = figures["macro_power_mw"]
        network = ClockNetwork(args.def_file, args.lef_dir)
        clock_cells = network.clock_cells()
        rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {error}")
        return 1
    if not rows:
        print(f"FAIL: no instances in {args.instances}")
        return 1

    by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    flops = collections.Counter()
    for row in rows:
        try:
            power_mw = float(row["total_w"]) * 1e3
            leakage_mw = float(row["leakage_w"]) * 1e3
        except (KeyError, ValueError):
            print(f"FAIL: unparsed line {row}")
            return 1
        name = plain_name(row["instance"])
        master = row["cell"]
        if PHYSICAL_MASTERS.match(master):
            continue
        if master.startswith("fake"):
            kind = "macro"
        elif name in clock_cells:
            kind = "clock"
        elif FLOP_MASTERS.match(master) or LATCH_MASTERS.match(master):
            kind = "sequential"
            flops[unit_of(name)] += 1
        else:
            kind = "combinational"
        by_class[kind] += power_mw
        by_class["leakage"] += leakage_mw
        by_unit[unit_of(name)][kind] += power_mw

    # The macro figure also holds power.macro_mw, which no instance carries, so the logic is compared
    logic_mw = sum(by_class[kind] for kind in CLASSES[1:])
    print(f"Power of {args.label} at the sign-off power corner (mW)")
    print(f"report.json: power_mw {total_mw:.3f}, macro_power_mw {macro_mw:.3f}, logic {total_mw - macro_mw:.3f}")
    print(f"instances:   logic {logic_mw:.3f}, " + ", ".join(f"{kind} {by_class[kind]:.3f}" for kind in CLASSES)
          + f" (leakage {by_class['leakage']:.3f}, inside the classes)")
    if abs(logic_mw - (total_mw - macro_mw)) > 0.01 * (total_mw - macro_mw):
        print(f"FAIL: the instances' logic sums to {logic_mw:.3f} mW against {total_mw - macro_mw:.3f} mW")
        return 1
    print()
    print(f"{'unit':14s} {'flops':>6s} " + " ".join(f"{kind:>13s}" for kind in CLASSES) + f" {'logic':>8s}")
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit][kind] for kind in CLASSES[1:])):
        values = by_unit[unit]
        logic = sum(values[kind] for kind in CLASSES[1:])
        print(f"{unit:14s} {flops[unit]:6d} " + " ".join(f"{values[kind]:13.3f}" for kind in CLASSES)
              + f" {logic:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
