#!/usr/bin/env python3
"""Utilization at the start of placement, from the floorplan check's own measure."""

import argparse
import contextlib
import io
import re
import sys

from check_floorplan import check_utilization, read_def, read_settings, read_sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="DEF at the start of placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    # The floorplan check prints its figure and returns only the faults, so its line is read back
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            faults = check_utilization(read_def(args.floorplan_def), read_sizes(args.lef_dir),
                                       read_settings(args.settings))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL: {error!r}")
        return 1
    text = output.getvalue()
    print(text, end="")
    match = re.search(r"^utilization at the start of placement: (\d+\.\d+)%", text, re.MULTILINE)
    if not match:
        print("FAIL: the floorplan check printed no utilization")
        return 1
    print(f"FIGURE start_utilization_pct {match.group(1)}")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
