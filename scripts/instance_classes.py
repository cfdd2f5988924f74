#!/usr/bin/env python3
"""Instances of the final layout by class, told apart by their names in the DEF."""

import argparse
import collections
import pathlib
import re
import sys

from check_floorplan import read_def, statements
from clock_trace import plain_name, read_masters

CLOCK_PORTS = ("clk_core", "clk_smp", "clk_ring", "clk_scan")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


class Rule:
    def __init__(self, group, row, pattern, name, master=None, lef_class="CORE", where=None):
        self.group = group
        self.row = row
        self.pattern = pattern
        self.name = re.compile(name) if name else None
        self.master = re.compile(master) if master else None
        self.lef_class = lef_class
        self.where = where

    def fits_name(self, name):
        return self.name is None or self.name.fullmatch(name) is not None

    def fits_master(self, master, lef_class):
        if self.lef_class and lef_class != self.lef_class:
            return False
        return self.master is None or self.master.match(master) is not None


def make_rules(clock_buffers, routed_names):
    def not_sequential(instance, master):
        return not SEQUENTIAL.match(master)

    def buffer_only(instance, master):
        return bool(BUFFER.match(master))

    rules = [
        # Logic
        Rule("logic", "synthesized gates", "_<n>_", r"_\d+_", where=not_sequential),
        Rule("logic", "gates rebuilt by setup repair", "remap<n>", r"remap\d+", where=not_sequential),
        # Tie repair names each copy after the cell it feeds, so ties go by their master alone
        Rule("logic", "tie cells", "any name, TIEHI or TIELO master", None, lef_class="CORE TIEHIGH"),
        Rule("logic", "tie cells", "any name, TIEHI or TIELO master", None, lef_class="CORE TIELOW"),
        Rule("logic", "scan output gates", "scan_out_gate_<n>", r"scan_out_gate_\d+", master=r"AND"),

        # Registers
        Rule("registers", "scan flops", "<register>$_<type>_", r".+\$_[A-Z0-9]+(_[A-Z0-9]+)*_", master=r"SDF"),
        Rule("registers", "lockup latches", "scan_lockup_<n>", r"scan_lockup_\d+", master=r"DLL"),

        # Clock tree
        Rule("clock tree", "clock muxes", "u_clock_mux_<clock>/u_mux, u_select", r"u_clock_mux_\w+/u_(mux|select)"),
        Rule("clock tree", "regional gates", "u_gate_<region>/u_icg", r"u_gate_\w+/u_icg", master=r"ICG"),
        Rule("clock tree", "trunk buffers", "clock_spine*, clock_branch_*, clock_ungated",
             r"clock_(spine|spine_west|branch_[a-z]+|ungated)_buffer", where=buffer_only),
        Rule("clock tree", "tree builder buffers", "clkbuf_*", r"clkbuf_\w+", where=buffer_only),
        Rule("clock tree", "macro clock buffers", "clock_macro_<n>_buffer, clock_macro_root_<n>_buffer",
             r"clock_macro_(root_)?\d+_buffer",
             where=buffer_only),
        Rule("clock tree", "delay cells", "clock_delay_<n>_buffer, clock_scan_delay_<tree>_<n>_buffer",
             r"clock_(scan_delay_[a-z]+|delay)_\d+_buffer", where=buffer_only),
        Rule("clock tree", "clock pin buffers", "port_buffer_<n> on a clock port", r"port_buffer_\d+",
             where=lambda instance, master: buffer_only(instance, master) and instance in clock_buffers),

        # Buffers the flow places on purpose
        Rule("port and scan enable buffers", "port buffers", "port_buffer_<n> on another port", r"port_buffer_\d+",
             where=lambda instance, master: buffer_only(instance, master) and instance not in clock_buffers),
        Rule("port and scan enable buffers", "scan enable tree", "scan_enable_buffer_<n>",
             r"scan_enable_buffer_\d+", where=buffer_only),

        # Repair buffers
        Rule("repair buffers", "setup repair", "rebuffer<n>", r"rebuffer\d+", where=buffer_only),
        Rule("repair buffers", "slew and capacitance repair", "load_slew<n>", r"load_slew\d+", where=buffer_only),
    ]

    # The router names its hold buffers hold<n> at every stage, so the ECO's own are those the routed DEF lacks
    if routed_names is None:
        rules.append(Rule("repair buffers", "hold repair, every stage", "hold<n>", r"hold\d+", where=buffer_only))
    else:
        rules.append(Rule("repair buffers", "hold repair, tree and global route", "hold<n> in the routed DEF",
                          r"hold\d+", where=lambda instance, master: buffer_only(instance, master)
                          and instance in routed_names))
        rules.append(Rule("repair buffers", "hold repair, ECO", "hold<n> not in the routed DEF", r"hold\d+",
                          where=lambda instance, master: buffer_only(instance, master)
                          and instance not in routed_names))

    rules += [
        # Taps, end caps and macros
        Rule("taps and end caps", "taps", "TAP_TAPCELL_ROW_*", r"TAP_TAPCELL_ROW_[\d_]+", lef_class="CORE WELLTAP"),
        Rule("taps and end caps", "end caps", "PHY_EDGE_ROW_*_Left_<n>, _Right_<n>",
             r"PHY_EDGE_ROW_[\d_]+_(Left|Right)_\d+", lef_class="CORE WELLTAP"),
        Rule("macros", "SRAM macros", "<unit>/u_macro", r"(u_\w+/)+u_macro", lef_class="BLOCK"),

        # Fill, counted apart
        Rule("fill", "fill cells", "FILLER_<row>_<n>", r"FILLER_\d+_\d+", lef_class="CORE SPACER"),
    ]
    return rules


def declared_components(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"{path} has no COMPONENTS header")


def clock_port_buffers(design):
    """The buffer that each clock port drives; hold repair may stand between other ports and their buffers."""
    buffers = set()
    for port in CLOCK_PORTS:
        if port not in design["pins"]:
            continue
        nets = [connections for connections in design["nets"].values() if ("PIN", port) in connections]
        found = [plain_name(instance) for connections in nets for instance, pin in connections
                 if plain_name(instance).startswith("port_buffer_") and pin == "A"]
        if len(found) != 1:
            raise ValueError(f"clock port {port} drives {len(found)} port buffers, not one")
        buffers.add(found[0])
    return buffers


def classify(design, masters, rules):
    counts = collections.Counter()
    problems = []
    for raw_name, component in design["components"].items():
        instance = plain_name(raw_name)
        master = component["master"]
        if master not in masters:
            problems.append(f"{instance}: master {master} is in no LEF")
            continue
        lef_class = "BLOCK" if masters[master]["block"] else masters[master]["class"]
        named = [rule for rule in rules if rule.fits_name(instance)]
        fitting = [rule for rule in named if rule.fits_master(master, lef_class)
                   and (rule.where is None or rule.where(instance, master))]
        if not fitting:
            hinted = [rule for rule in named if rule.name is not None]
            hint = f", though its name fits '{hinted[0].row}'" if hinted else ""
            problems.append(f"{instance}: no rule for master {master} ({lef_class}){hint}")
        elif len({(rule.group, rule.row) for rule in fitting}) > 1:
            problems.append(f"{instance}: fits {len(fitting)} rules ({', '.join(rule.row for rule in fitting)})")
        else:
            counts[(fitting[0].group, fitting[0].row)] += 1
    return counts, problems


def print_table(rules, counts):
    rows = []
    for rule in rules:
        key = (rule.group, rule.row)
        if key not in [(group, row) for group, row, _ in rows]:
            rows.append((rule.group, rule.row, rule.pattern))
    print(f"{'class':30s} {'row':36s} {'name rule':46s} {'count':>8s}")
    group_total = collections.Counter()
    for group, row, pattern in rows:
        group_total[group] += counts[(group, row)]
    last = None
    for group, row, pattern in rows:
        if last is not None and group != last:
            print(f"{'':30s} {'total ' + last:83s} {group_total[last]:8,d}")
        print(f"{group if group != last else '':30s} {row:36s} {pattern:46s} {counts[(group, row)]:8,d}")
        last = group
    print(f"{'':30s} {'total ' + last:83s} {group_total[last]:8,d}")
    return group_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--routed-def", help="DEF before the ECO, to tell the ECO's hold buffers apart")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        declared = declared_components(args.def_file)
        masters = read_masters(args.lef_dir)
        routed_names = None
        if args.routed_def:
            text = pathlib.Path(args.routed_def).read_text()
            routed_names = {plain_name(item.split()[1]) for item in statements(text, "COMPONENTS")}
        clock_buffers = clock_port_buffers(design)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    if len(design["components"]) != declared:
        print(f"FAIL: the DEF declares {declared} components and {len(design['components'])} were read")
        return 1

    rules = make_rules(clock_buffers, routed_names)
    counts, problems = classify(design, masters, rules)
    if problems:
        for problem in problems[:10]:
            print(f"FAIL: {problem}")
        if len(problems) > 10:
            print(f"FAIL: and {len(problems) - 10} more")
        return 1

    # Instances added after routing that the ECO rows do not cover
    if routed_names is not None:
        added = [plain_name(name) for name in design["components"] if plain_name(name) not in routed_names]
        unexpected = [name for name in added if not re.fullmatch(r"hold\d+|FILLER_\d+_\d+", name)]
        if unexpected:
            print(f"FAIL: {len(unexpected)} instances were added after routing and are not hold buffers, "
                  f"such as {unexpected[0]}")
            return 1

    print(f"Instances of {args.def_file} by class")
    group_total = print_table(rules, counts)
    physical = ("fill", "taps and end caps", "macros")
    standard = sum(value for group, value in group_total.items() if group not in physical)
    print(f"standard cells without taps, end caps and fill: {standard:,d}")
    print(f"instances without fill: {declared - group_total['fill']:,d}")
    print(f"components in the DEF: {declared:,d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
