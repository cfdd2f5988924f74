#!/usr/bin/env python3
"""The Vt recovery's list of swapped cells holds no cell of the clock network and names only cells of the layout."""

import argparse
import re
import sys

from clock_trace import ClockNetwork, plain_name

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swapped", help="5_vt_swap_cells.txt of the ECO stage: instance and new master a line")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        network = ClockNetwork(args.def_file, args.lef_dir)
        clock_cells = network.clock_cells()
        lines = open(args.swapped).read().splitlines()
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    if not lines:
        print(f"FAIL: {args.swapped} lists no swapped cell")
        return 1
    masters = {plain_name(name): component["master"] for name, component in network.components.items()}
    by_vt = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2 or not VT_SUFFIX.search(fields[1]):
            print(f"FAIL: {args.swapped}:{number}: unparsed line '{line}'")
            return 1
        name, master = fields
        if name not in masters:
            print(f"FAIL: {name} is not in the layout")
            return 1
        if name in clock_cells:
            print(f"FAIL: {name} ({masters[name]}) is a cell of the clock network")
            return 1
        vt = VT_SUFFIX.search(masters[name]).group(1) if VT_SUFFIX.search(masters[name]) else "?"
        by_vt[vt] = by_vt.get(vt, 0) + 1
    print(f"{len(lines)} swapped cells, none of the {len(clock_cells)} clock-network cells; in the final layout: "
          + ", ".join(f"{count} {vt}VT" for vt, count in sorted(by_vt.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
