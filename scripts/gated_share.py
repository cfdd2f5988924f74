#!/usr/bin/env python3
"""Share of the clk_core flops that a regional gate clocks, traced through the layout's netlist."""

import argparse
import collections
import sys

from clock_trace import BUFFER_MASTERS, GATE_MASTERS, REGIONAL_GATES, UNGATED, ClockNetwork, plain_name
from spare_cells import SpareCells

LIMIT_PCT = 90.0


def regional_gate_problem(network, regional):
    """A regional gate is a gate cell of the RTL's clock_gate, whose enable comes from that unit's enable flop
    through buffers only; an inferred gate's enable comes from logic."""
    by_name = {plain_name(instance): instance for instance in network.components}
    drivers = {net: instance for (instance, _), net in network.driven.items()}
    for name in regional:
        instance = by_name.get(name)
        if instance is None:
            return f"no gate {name} in the layout"
        if not GATE_MASTERS.match(network.components[instance]["master"]):
            return f"{name} is a {network.components[instance]['master']}, not a clock gate"
        unit = name.rsplit("/", 1)[0]
        net = next((net for net, loads in network.loads.items() if (instance, "ENA") in loads), None)
        for _ in range(20):
            source = drivers.get(net)
            if source is None or not BUFFER_MASTERS.match(network.components[source]["master"]):
                break
            net = next(net for net, loads in network.loads.items() if any(load[0] == source for load in loads))
        if source is None or not plain_name(source).startswith(f"{unit}/enable_q"):
            return f"{name} takes its enable from {plain_name(source) if source else 'nothing'}, not from" \
                f" {unit}/enable_q, so it is not a regional gate of the RTL"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final or placed DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--regional-gate", action="append", default=None,
                        help="a gate that starts a region (default: the four of the RTL)")
    args = parser.parse_args()

    try:
        network = ClockNetwork(args.def_file, args.lef_dir)
        regional = REGIONAL_GATES if args.regional_gate is None else {
            name: REGIONAL_GATES.get(name, name) for name in args.regional_gate}
        problem = regional_gate_problem(network, regional)
        if problem:
            print(f"FAIL: {problem}")
            return 1
        sinks, others = network.trace("clk_core", regional)
        spares = SpareCells(network.design, network.masters)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # A spare flop's clock pin is tied, so the trace never reaches it. One whose clock pin was put on a clock net
    # with its D still tied would be counted as a clk_core flop, and fails as a faulty spare.
    print(spares.line({"flop"}, "flops", "clock pin tied low, so they are not clk_core flops and are in neither "
                      "count"))
    if spares.faults:
        print("\n".join(spares.fail_lines()))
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
