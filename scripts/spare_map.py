"""Spare map of a layout: every spare cell with its group, region, place and use."""

import argparse
import csv
import re
import sys

from check_floorplan import read_def

REGIONS = (("input", 0.17), ("subband", 0.54), ("transform", 0.87), ("output", 1.0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True, help="CSV, a row a spare cell")
    args = parser.parse_args()

    design = read_def(args.def_file)
    units = design["units"]
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] * row[4] for row in rows)
    tie_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            tie_nets.setdefault(instance, set()).add(net)
    spares = []
    for name, component in design["components"].items():
        if not name.startswith(args.prefix):
            continue
        match = re.fullmatch(rf"{args.prefix}(g\d+)_(\w+)", name)
        if not match or component["place"] is None:
            print(f"spare-map: FAIL: {name} is not a placed group member")
            return 1
        x, y, _ = component["place"]
        fraction = (x - core_x0) / (core_x1 - core_x0)
        region = next(region for region, limit in REGIONS if fraction < limit)
        nets = tie_nets.get(name, set())
        use = "tie" if match.group(2).startswith("tie") else (
            "unused" if nets and all(net.startswith(args.prefix) for net in nets) else "used")
        spares.append((match.group(1), region, x / units, y / units, name, component["master"], use))
    if not spares:
        print(f"spare-map: FAIL: no {args.prefix}* cells in {args.def_file}")
        return 1
    spares.sort()
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "region", "x_um", "y_um", "instance", "master", "use"])
        writer.writerows(spares)
    groups = {spare[0] for spare in spares}
    used = sum(1 for spare in spares if spare[6] == "used")
    print(f"spare-map: {len(spares)} spare cells in {len(groups)} groups, {used} used, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
