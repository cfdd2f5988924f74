#!/usr/bin/env python3
"""Insertion delay and skew of clk_core by region and of clk_smp, at the slow, typical and fast corners."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

from clock_trace import GATE_REGIONS, UNGATED, ClockNetwork

CLOCKS = ["clk_core", "clk_smp"]
REGIONS = {"clk_core": list(GATE_REGIONS.values()) + [UNGATED], "clk_smp": [UNGATED]}
CORNERS = ["SS", "TT", "FF"]
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
ALL = "all regions"


def run_corner(args, corner, sinks_file, parasitics, propagated):
    out_dir = pathlib.Path(args.out_dir)
    arrivals_file = out_dir / f"arrivals_{corner}.tsv"
    log_file = out_dir / f"arrivals_{corner}.log"
    arrivals_file.unlink(missing_ok=True)
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=args.def_file, SDC_FILE=args.sdc,
               CLOCK_SINKS=str(sinks_file), CLOCK_ARRIVALS=str(arrivals_file), CLOCK_PARASITICS=parasitics,
               CLOCK_PROPAGATED="1" if propagated else "0")
    with open(log_file, "w") as log:
        result = subprocess.run(shlex.split(args.timer) + [args.tcl], env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not arrivals_file.is_file():
        raise RuntimeError(f"the timer failed at {corner}, see {log_file}")
    arrivals = {}
    for line in arrivals_file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 3:
            arrivals[fields[1]] = float(fields[2])
        elif fields[0] in ("missing", "unreached") and len(fields) == 2:
            raise RuntimeError(f"{fields[1]} is {fields[0]} at {corner}")
        else:
            raise RuntimeError(f"unparsed line in {arrivals_file}: {line}")
    return arrivals


def rst_table(rows):
    header = ["Region", "Corner", "Sinks", "Earliest (ps)", "Latest (ps)", "Skew (ps)", "Result"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, else the placed one")
    parser.add_argument("--spef", help="parasitics; else extracted from a routed DEF or estimated from placement")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tcl", required=True, help="the timer script that writes the arrivals")
    parser.add_argument("--timer", required=True, help="command that runs the timer script")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--report", required=True, help="reStructuredText tables")
    parser.add_argument("--propagated", action="store_true", help="propagate the clocks even without a tree")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Sinks and their regions from the layout's netlist
    try:
        network = ClockNetwork(args.def_file, args.lef_dir)
        traced = {clock: network.trace(clock) for clock in CLOCKS}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    sinks_file = out_dir / "sinks.tsv"
    regions = {}
    with open(sinks_file, "w") as stream:
        for clock, (sinks, others) in traced.items():
            if others:
                print(f"FAIL: {clock} reaches {len(others)} pins that are not clock pins, such as "
                      f"{others[0][0]}/{others[0][1]}")
                return 1
            if not sinks:
                print(f"FAIL: {clock} reaches no clock pins")
                return 1
            for sink in sinks:
                name = f"{sink['instance']}/{sink['pin']}"
                regions[name] = (clock, sink["region"])
                stream.write(f"{clock}\t{name}\n")

    # A layout with no buffer on clk_core has no tree yet, and its clocks stay ideal
    tree_built = any(sink["buffers"] > 0 for sink in traced["clk_core"][0])
    propagated = tree_built or args.propagated
    # Supply wires are in SPECIALNETS, so only wires in NETS make a routed layout
    def_text = pathlib.Path(args.def_file).read_text(errors="replace")
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.MULTILINE | re.DOTALL)
    if not nets:
        print(f"FAIL: {args.def_file} has no NETS section")
        return 1
    routed = re.search(r"\+ ROUTED ", nets.group(1)) is not None
    if args.spef:
        parasitics = [f"spef {args.spef}"] * len(CORNERS)
        source = f"parasitics from {args.spef}"
    elif routed:
        extracted = out_dir / "extracted.spef"
        parasitics = [f"extract {extracted}"] + [f"spef {extracted}"] * (len(CORNERS) - 1)
        source = "parasitics extracted from the routed wires"
    else:
        parasitics = ["placement"] * len(CORNERS)
        source = "parasitics estimated from placement"

    try:
        arrivals = {corner: run_corner(args, corner, sinks_file, parasitics[index], propagated)
                    for index, corner in enumerate(CORNERS)}
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1

    # Tables and verdicts
    faults = []
    worst = {}
    sections = []
    for clock in CLOCKS:
        rows = []
        for region in REGIONS[clock] + ([ALL] if len(REGIONS[clock]) > 1 else []):
            for corner in CORNERS:
                values = [arrival for name, arrival in arrivals[corner].items()
                          if regions[name][0] == clock and (region == ALL or regions[name][1] == region)]
                if not values:
                    faults.append(f"{clock} {region} has no sinks")
                    rows.append([region, corner, "0", "", "", "", "no sinks"])
                    continue
                earliest, latest = min(values), max(values)
                skew = latest - earliest
                result = "ideal" if not propagated else "pass"
                if propagated and (latest > INSERTION_LIMIT_PS or skew > SKEW_LIMIT_PS):
                    result = "fail"
                    faults.append(f"{clock} {region} at {corner}: insertion {latest:.1f} ps, skew {skew:.1f} ps")
                if region == ALL or len(REGIONS[clock]) == 1:
                    insertion, spread = worst.get(clock, (0.0, 0.0))
                    worst[clock] = (max(insertion, latest), max(spread, skew))
                rows.append([region, corner, str(len(values)), f"{earliest:.1f}", f"{latest:.1f}", f"{skew:.1f}",
                             result])
                print(f"{clock:9s} {region:12s} {corner}  {len(values):5d} sinks  {earliest:7.1f} to {latest:7.1f} ps  "
                      f"skew {skew:6.1f} ps  {result}")
        sections.append(f"{clock}\n{'-' * len(clock)}\n\n{rst_table(rows)}")

    clocks_state = ("clocks propagated through the built tree" if tree_built else
                    "clocks propagated, though no tree is built" if propagated else
                    "ideal clocks, because no clock tree is built, so no figure is measured")
    heading = "Clock insertion and skew"
    text = (f"{heading}\n{'=' * len(heading)}\n\n"
            f"Layout {args.def_file}, {source}, {clocks_state}. Arrivals are the latest rising edges at each "
            f"register and macro clock pin, from the clock port, without derates. A region is the set of pins "
            f"behind its gate. The limits are {INSERTION_LIMIT_PS:.0f} ps of insertion and "
            f"{SKEW_LIMIT_PS:.0f} ps of skew.\n\n" + "\n".join(sections))
    pathlib.Path(args.report).write_text(text)
    print(f"{clocks_state}, {source}, tables in {args.report}")

    if not propagated:
        print("FAIL: ideal clocks, so insertion and skew are not measured")
        return 1
    for clock in CLOCKS:
        name = clock.replace("clk_", "clock_")
        print(f"FIGURE {name}_insertion_ps {worst[clock][0]:.1f}")
        print(f"FIGURE {name}_skew_ps {worst[clock][1]:.1f}")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
