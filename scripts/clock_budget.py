#!/usr/bin/env python3
"""Room left in each clock region against the skew and insertion limits, from a clock report."""

import argparse
import re
import sys

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0


def read_rows(path):
    """Rows of the report's list tables, by clock: region, corner, sinks, earliest, latest, skew."""
    rows = []
    clock = None
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"-+", lines[number + 1]) and line.strip():
            clock = line.strip()
        if not line.startswith("   * - "):
            continue
        cells = [line[len("   * - "):].strip()]
        for follow in lines[number + 1:number + 7]:
            if not follow.startswith("     - "):
                break
            cells.append(follow[len("     - "):].strip())
        # The per-region tables stand under a heading named by the clock; later tables hold other figures
        if not (clock or "").startswith("clk_") or cells[0] == "Region" or len(cells) < 6:
            continue
        try:
            rows.append((clock, cells[0], cells[1], int(cells[2]), float(cells[3]), float(cells[4]),
                         float(cells[5])))
        except ValueError as error:
            raise ValueError(f"{path}:{number + 1}: unparsed row {cells} ({error})")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock_report.rst of make clock-report")
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()
    try:
        rows = read_rows(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not rows:
        print(f"FAIL: no region rows in {args.report}")
        return 1

    print(f"Clock budget of {args.label}: skew limit {SKEW_LIMIT_PS:.0f} ps, insertion limit {INSERTION_LIMIT_PS:.0f} ps")
    print(f"{'clock':9s} {'region':10s} {'corner':6s} {'sinks':>6s} {'earliest':>9s} {'latest':>8s} {'skew':>6s}"
          f" {'skew room':>10s} {'insertion room':>15s}")
    for clock, region, corner, sinks, earliest, latest, skew in rows:
        print(f"{clock:9s} {region:10s} {corner:6s} {sinks:6d} {earliest:9.1f} {latest:8.1f} {skew:6.1f}"
              f" {SKEW_LIMIT_PS - skew:10.1f} {INSERTION_LIMIT_PS - latest:15.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
