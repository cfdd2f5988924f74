#!/usr/bin/env python3
"""Show on the layout netlist that every pin under the shift mode's hold false path is a scan flop's D pin whose
scan enable comes from the scan_en port, so that in shift, with scan_en held at 1, no such pin is captured."""

import argparse
import fnmatch
import pathlib
import re
import sys

LIST_NAME = "functional_inputs"
FALSE_PATH = f"set_false_path -hold -to ${LIST_NAME}"
CASE_ANALYSIS = "set_case_analysis 1 [get_ports scan_en]"
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_[LRS]+L?$")
BUFFER = re.compile(r"(BUFx\d+f?|HB\dxp67)_ASAP7_75t_[LRS]+L?$")
INVERTER = re.compile(r"INVx\d+_ASAP7_75t_[LRS]+L?$")


def sdc_patterns(text):
    """Pin patterns of the list, and whether the false path and the case analysis stand in the file."""
    match = re.search(rf"set {LIST_NAME} \[get_pins \{{(.*?)\}}\]", text, re.S)
    if not match:
        raise ValueError(f"no 'set {LIST_NAME} [get_pins {{...}}]'")
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    for statement in (FALSE_PATH, CASE_ANALYSIS):
        if statement not in lines:
            raise ValueError(f"no line '{statement}'")
    return match.group(1).split()


def read_netlist(text):
    """Instances as name -> (cell, {pin: net}), and assign aliases as net -> net."""
    instances = {}
    body = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[left] = right
    return instances, aliases


def trace_to_port(net, drivers, aliases, port):
    """Follow buffers and inverters back from a net; give the inversion count, or an error text."""
    inversions = 0
    for _ in range(64):
        net = net.lstrip("\\")
        if net == port:
            return inversions, None
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return None, f"net {net} has no buffer, inverter or port as its driver"
        name, cell, source = drivers[net]
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            return None, f"net {net} is driven by {name} ({cell}), which is no buffer or inverter"
        net = source
    return None, "more than 64 stages"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    try:
        patterns = sdc_patterns(pathlib.Path(args.sdc).read_text())
        instances, aliases = read_netlist(pathlib.Path(args.netlist).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not instances or not patterns:
        print(f"FAIL: {len(instances)} instances read from {args.netlist}, {len(patterns)} patterns from {args.sdc}")
        return 1

    drivers = {}
    for name, (cell, pins) in instances.items():
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins and "A" in pins:
            drivers[pins["Y"].lstrip("\\")] = (name, cell, pins["A"])

    problems = []
    checked = 0
    for pattern in patterns:
        instance_glob, _, pin = pattern.rpartition("/")
        matched = [name for name in instances if fnmatch.fnmatchcase(name, instance_glob) and pin in instances[name][1]]
        if not matched:
            problems.append(f"{pattern} matches no pin")
            continue
        for name in matched:
            cell, pins = instances[name]
            if pin != "D" or not SCAN_FLOP.match(cell):
                problems.append(f"{name}/{pin} is not the D pin of a scan flop ({cell})")
                continue
            if "SE" not in pins:
                problems.append(f"{name} has no SE connection")
                continue
            inversions, error = trace_to_port(pins["SE"], drivers, aliases, args.port)
            if error:
                problems.append(f"{name}/SE: {error}")
            elif inversions % 2:
                problems.append(f"{name}/SE: {args.port} arrives inverted")
            else:
                checked += 1

    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"shift hold false path: {len(problems)} problems, {checked} pins held")
        return 1
    print(f"shift hold false path: {checked} pins in {len(patterns)} patterns, each the D pin of a scan flop whose SE "
          f"follows {args.port} through buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
