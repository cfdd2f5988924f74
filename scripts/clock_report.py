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
from spare_cells import PREFIX, SpareCells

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


def run_skew(args, mode, sdc, spef, spares):
    """Every clock sink of one mode at the slow corner, early and late with the SDC's derates, and nominal."""
    out_dir = pathlib.Path(args.out_dir)
    table = out_dir / f"skew_{mode}_SS.tsv"
    log_file = out_dir / f"skew_{mode}_SS.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CLOCK_CORNER="SS", CLOCK_DEF=args.def_file, CLOCK_SDC=sdc, CLOCK_SPEF=spef,
               CLOCK_SKEW_FILE=str(table))
    with open(log_file, "w") as log:
        result = subprocess.run(shlex.split(args.timer) + [args.skew_tcl], env=env, stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        raise RuntimeError(f"the timer failed on the {mode} skew, see {log_file}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "kind", "edge", "clock", "early", "late", "nominal"]:
        raise RuntimeError(f"{table} has no header")
    sinks = []
    left_out = 0
    for line in lines[1:]:
        fields = line.split("\t")
        # The timer lists every register, and an unused spare flop's tied clock pin reaches no clock
        if fields[0].rsplit("/", 1)[0] in spares.unused:
            left_out += 1
            continue
        if len(fields) != 7 or fields[3] == "unreached":
            raise RuntimeError(f"unreached or unparsed sink in {table}: {line}")
        sinks.append({"pin": fields[0], "kind": fields[1], "edge": fields[2], "clock": fields[3],
                      "early": float(fields[4]), "late": float(fields[5]), "nominal": float(fields[6])})
    if not sinks:
        raise RuntimeError(f"{table} lists no sinks")
    if left_out:
        print(f"{PREFIX}*: {left_out} clock pins of unused spare flops left out of the {mode} skew readings: tied "
              f"low, so no clock reaches them")
    return sinks


def spread(sinks, key_low, key_high):
    low = min(sinks, key=lambda sink: sink[key_low])
    high = max(sinks, key=lambda sink: sink[key_high])
    return high[key_high] - low[key_low], low, high


def skew_readings(args, spef, spares):
    """Skew of each clock as the target reads it (nominal), with the derates, and at the derates' midpoint."""
    readings = []
    lockups = []
    for mode, sdc in (("func", args.sdc), ("scan_shift", args.scan_sdc)):
        sinks = run_skew(args, mode, sdc, spef, spares)
        for clock in sorted({sink["clock"] for sink in sinks if sink["clock"] != "none"}):
            for kinds in (("register",), ("register", "macro")):
                chosen = [sink for sink in sinks if sink["clock"] == clock and sink["kind"] in kinds]
                if not chosen or (len(kinds) == 2 and not any(sink["kind"] == "macro" for sink in chosen)):
                    continue
                for sink in chosen:
                    sink["middle"] = (sink["early"] + sink["late"]) / 2
                nominal, low, high = spread(chosen, "nominal", "nominal")
                derated, _, _ = spread(chosen, "early", "late")
                middle, _, _ = spread(chosen, "middle", "middle")
                readings.append([mode, clock, "registers and macros" if len(kinds) == 2 else "registers", str(len(chosen)),
                                 f"{low['pin']} ({low['nominal']:.1f})", f"{high['pin']} ({high['nominal']:.1f})",
                                 f"{nominal:.1f}", f"{derated:.1f}", f"{middle:.1f}"])
        if mode == "scan_shift" and args.scan_chains:
            by_pin = {(sink["pin"], sink["edge"]): sink for sink in sinks}
            rows = [line.split() for line in pathlib.Path(args.scan_chains).read_text().splitlines()
                    if line and not line.startswith("#") and not line.startswith("chain ")]
            for index, row in enumerate(rows):
                if len(row) >= 4 and row[2] == "lockup":
                    launch = rows[index - 1] if index > 0 else None
                    capture = rows[index + 1] if index + 1 < len(rows) else None
                    if not launch or not capture or launch[2] != "flop" or capture[2] != "flop":
                        raise RuntimeError(f"lockup {row[3]} has no flop on both sides in {args.scan_chains}")
                    latch = by_pin[(f"{row[3]}/CLK", "rise")]
                    first = by_pin[(f"{launch[3]}/CLK", "rise")]
                    second = by_pin[(f"{capture[3]}/CLK", "rise")]
                    lockups.append([row[3], row[4], f"{first['nominal']:.1f}", f"{latch['nominal']:.1f}",
                                    f"{second['nominal']:.1f}", f"{second['nominal'] - latch['nominal']:.1f}"])
    return readings, lockups


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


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
    parser.add_argument("--skew-tcl", help="the timer script that writes every sink's early, late and nominal arrival")
    parser.add_argument("--scan-sdc", help="the shift mode's SDC, for the skew readings")
    parser.add_argument("--scan-chains", help="the chain listing, for the lockup latches' neighbours")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Sinks and their regions from the layout's netlist
    try:
        network = ClockNetwork(args.def_file, args.lef_dir)
        traced = {clock: network.trace(clock) for clock in CLOCKS}
        spares = SpareCells(network.design, network.masters)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    # Spare flops with their clock pin tied add no sink to any tree. A spare flop on a clock net is a sink only
    # once its D is used as well, and then it counts as an ordinary one.
    print(spares.line({"flop"}, "flops", "clock pin tied low, so they are not sinks of any tree"))
    if spares.faults:
        print("\n".join(spares.fail_lines()))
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

    # Readings with the derates and in the shift mode, on a routed layout at the slow corner
    if args.skew_tcl and routed and tree_built:
        spef = args.spef or str(out_dir / "extracted.spef")
        try:
            readings, lockups = skew_readings(args, spef, spares)
        except (RuntimeError, OSError, KeyError, IndexError) as error:
            print(f"FAIL: {error}")
            return 1
        for reading in readings:
            print(f"skew {reading[0]:10s} {reading[1]:9s} {reading[2]:22s} nominal {reading[6]:>6s} ps, "
                  f"derated {reading[7]:>6s} ps, midpoint {reading[8]:>6s} ps")
            if reading[0] == "func" and reading[1] in CLOCKS and float(reading[6]) > SKEW_LIMIT_PS:
                faults.append(f"{reading[1]} {reading[2]} skew {reading[6]} ps without derates")
        title = "Skew with the derates and in the shift mode"
        sections.append(
            f"{title}\n{'-' * len(title)}\n\nEvery sink of each clock at SS, from the clock port. Nominal is "
            f"the spread of the arrivals without derates, as the target reads it. Derated is the latest late "
            f"arrival less the earliest early one, with the SDC's 5% cell and net derates (10% on the macros). "
            f"Midpoint takes each sink halfway between its early and late arrival, as the sign-off command's "
            f"clock skew figure does. A lockup latch opens on the falling edge, which is the edge its row counts; "
            f"in the shift mode every tree hangs on clk_scan.\n\n"
            + list_table(["Mode", "Clock", "Sinks", "Count", "Earliest (ps, nominal)", "Latest (ps, nominal)",
                          "Nominal (ps)", "Derated (ps)", "Midpoint (ps)"], readings))
        if lockups:
            title = "Lockup latches in the shift mode"
            sections.append(
                f"{title}\n{'-' * len(title)}\n\nEach lockup latch holds the last bit of one tree's segment "
                f"through the high phase of clk_scan, so the next tree's first flop, which clocks on the rising "
                f"edge, sees half a period of hold margin. Nominal rising-edge arrivals at SS.\n\n"
                + list_table(["Latch", "Trees", "Flop before (ps)", "Latch (ps)", "Flop after (ps)",
                              "After less latch (ps)"], lockups))
    elif args.skew_tcl:
        print("FAIL: the skew readings need a routed layout with its clock tree")
        return 1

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
