#!/usr/bin/env python3
"""Share of the clk_core flops that a regional gate clocks, traced through the layout's netlist."""

import argparse
import collections
import sys

from clock_trace import UNGATED, ClockNetwork

LIMIT_PCT = 90.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final or placed DEF")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        network = ClockNetwork(args.def_file, args.lef_dir)
        sinks, others = network.trace("clk_core")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # A clock that reaches logic other than buffers, gates and clock pins would leave flops uncounted
    if others:
        instance, pin = others[0]
        print(f"FAIL: clk_core reaches {len(others)} pins that are not clock pins, such as {instance}/{pin}")
        return 1
    flops = [sink for sink in sinks if sink["kind"] == "flop"]
    latches = sum(sink["kind"] == "latch" for sink in sinks)
    if not flops:
        print("FAIL: clk_core reaches no flops")
        return 1

    regions = collections.Counter(sink["region"] for sink in flops)
    gated = len(flops) - regions[UNGATED]
    for region, count in sorted(regions.items()):
        print(f"{region:10s} {count:6d} flops")
    share = 100.0 * gated / len(flops)
    print(f"{gated} of {len(flops)} clk_core flops behind a regional gate ({latches} latches not counted)")
    print(f"FIGURE gated_flop_pct {share:.2f}")
    if share < LIMIT_PCT:
        print(f"FAIL: {share:.2f}% of the clk_core flops are gated, at least {LIMIT_PCT:.0f}% needed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
