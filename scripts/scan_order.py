#!/usr/bin/env python3
"""Check that every scan chain of a flat netlist holds the flops and lockup latches of the stitching table, in order."""

import argparse
import pathlib
import re
import sys

from check_floorplan import read_def
from clock_trace import read_masters
from scan_chains import read_chains
from spare_cells import SpareCells, is_spare

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\d+(?::\d+)?\])|(\d+)|([().,;{}:\[\]])|(\S)")
LISTING = re.compile(r"(\d+) (\d+) (flop|lockup) (\S+) (\S+)")
DECLARATIONS = {"input", "output", "wire", "inout"}
PASS_CELLS = re.compile(r"(BUF|HB|INV|CKINV)")
FLOP_CELLS = re.compile(r"SDFH")
LATCH_CELLS = re.compile(r"DLL")
OUTPUT_GATE = re.compile(r"scan_out_gate_(\d+)")


def tokens(text):
    """Identifiers (escaped ones without their backslash), constants, bit selects and punctuation."""
    for match in TOKEN.finditer(text):
        escaped, name, constant, select, number, punct, other = match.groups()
        if other is not None:
            raise ValueError(f"unexpected character {other!r} in the netlist")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif select is not None:
            yield ("select", select)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", punct)


def statements(text):
    """The module body cut at semicolons, without the header, comments and attributes."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != [("name", "endmodule")]:
        raise ValueError("the netlist does not end with endmodule")


def net_list(expression):
    """Nets of one connection: a name with an optional bit select, a constant, or a concatenation of these."""
    nets = []
    index = 0
    while index < len(expression):
        kind, value = expression[index]
        if kind == "name":
            if index + 1 < len(expression) and expression[index + 1][0] == "select":
                value += expression[index + 1][1]
                index += 1
            nets.append(value)
        elif kind == "constant":
            nets.append(None)
        elif (kind, value) not in {("punct", "{"), ("punct", "}"), ("punct", ",")}:
            raise ValueError(f"unparsed connection {expression}")
        index += 1
    return nets


def read_netlist(path):
    """Cells as {instance: (master, {pin: net})} and sinks as {net: [(instance, pin)]}; one module only."""
    cells = {}
    body = list(statements(pathlib.Path(path).read_text()))
    if not body or body[0][:1] != [("name", "module")]:
        raise ValueError(f"{path} does not start with a module")
    if any(statement[:1] == [("name", "module")] for statement in body[1:]):
        raise ValueError(f"{path} holds more than one module")
    for statement in body[1:]:
        if not statement:
            continue
        if statement[0][1] in DECLARATIONS:
            continue
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" or statement[2] != ("punct", "("):
            raise ValueError(f"unparsed statement in {path}: {' '.join(value for _, value in statement[:8])}")
        master, instance = statement[0][1], statement[1][1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ("punct", ","):
                index += 1
                continue
            if statement[index] != ("punct", ".") or statement[index + 1][0] != "name":
                raise ValueError(f"unparsed connection of {instance}")
            pin = statement[index + 1][1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if statement[end] == ("punct", "("):
                    depth += 1
                elif statement[end] == ("punct", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = net_list(statement[start + 1:end])
            index = end + 1
        if statement[-1] != ("punct", ")"):
            raise ValueError(f"unterminated instance {instance}")
        cells[instance] = (master, pins)

    sinks = {}
    for instance, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if is_output(master, pin):
                continue
            for net in nets:
                if net is not None:
                    sinks.setdefault(net, []).append((instance, pin))
    return cells, sinks


def is_output(master, pin):
    """Output pins of the cells that a chain passes; other cells' pins count as sinks, which the walk ignores."""
    if PASS_CELLS.match(master) or OUTPUT_GATE.match(master):
        return pin == "Y"
    if FLOP_CELLS.match(master):
        return pin in {"QN", "Q"}
    if LATCH_CELLS.match(master):
        return pin == "Q"
    return pin in {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def single_net(cells, instance, pin):
    nets = cells[instance][1].get(pin)
    if not nets or len(nets) != 1 or nets[0] is None:
        raise ValueError(f"{instance}/{pin} has no single net")
    return nets[0]


def next_element(cells, sinks, net):
    """Chain pins reached from a net through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks.get(net, []):
            master = cells[instance][0]
            if OUTPUT_GATE.fullmatch(instance) and pin == "A":
                found.append(("end", instance, inversions))
            elif PASS_CELLS.match(master) and pin == "A":
                step = 0 if master.startswith(("BUF", "HB")) else 1
                pending.append((single_net(cells, instance, "Y"), inversions + step))
            elif FLOP_CELLS.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif LATCH_CELLS.match(master) and pin == "D":
                found.append(("lockup", instance, inversions))
    return found


def port_reached(cells, sinks, net, port):
    """Whether a net reaches the output port through buffers alone."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net == port:
            return True
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks.get(net, []):
            master = cells[instance][0]
            if master.startswith(("BUF", "HB")) and pin == "A":
                pending.append(single_net(cells, instance, "Y"))
    return False


def trace(cells, sinks, chain):
    """Elements from scan_in[chain] to the output gate of the chain, with the inversions between them."""
    elements = []
    net = f"scan_in[{chain}]"
    inversions = 0
    while True:
        found = next_element(cells, sinks, net)
        if len(found) != 1:
            raise ValueError(f"chain {chain} after element {len(elements)} reaches {len(found)} chain pins: "
                             + ", ".join(f"{instance}" for _, instance, _ in found[:4]))
        kind, instance, steps = found[0]
        inversions += steps
        if kind == "end":
            if instance != f"scan_out_gate_{chain}":
                raise ValueError(f"chain {chain} ends at {instance}")
            if not port_reached(cells, sinks, single_net(cells, instance, "Y"), f"scan_out[{chain}]"):
                raise ValueError(f"{instance} does not drive scan_out[{chain}]")
            return elements, inversions
        if len(elements) > len(cells):
            raise ValueError(f"chain {chain} runs in a loop")
        elements.append((kind, instance))
        if kind == "flop":
            net = single_net(cells, instance, "QN")
            inversions += 1
        else:
            net = single_net(cells, instance, "Q")


def listed_order(path):
    """Elements of each chain as the stitching table lists them, lockups before the flop of their number."""
    listing = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = LISTING.fullmatch(line.strip())
        if match:
            chain, position, kind, instance = int(match.group(1)), int(match.group(2)), match.group(3), match.group(4)
            listing.setdefault(chain, []).append((position, kind != "lockup", kind, instance))
    return {chain: [(kind, instance) for _, _, kind, instance in sorted(rows)] for chain, rows in listing.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist with the scan ports")
    parser.add_argument("--chains", required=True, help="table of the chains written by the stitching step")
    parser.add_argument("--def", dest="def_file", help="layout of the netlist, to tell its spare cells apart")
    parser.add_argument("--lef-dir", help="cell LEF, with --def")
    args = parser.parse_args()

    try:
        summary = read_chains(args.chains)
        listing = listed_order(args.chains)
        cells, sinks = read_netlist(args.netlist)
        spares = None
        spare_count = sum(is_spare(instance) for instance in cells)
        if args.def_file and args.lef_dir:
            spares = SpareCells(read_def(args.def_file), read_masters(args.lef_dir))
        elif spare_count or args.def_file:
            raise ValueError(f"the netlist holds {spare_count} spare cells; --def and --lef-dir tell them apart")
    except (OSError, ValueError) as error:
        print(f"SCAN ORDER FAIL: {error}")
        return 1

    # Spare flops join no chain and the table lists none, until a change uses one and stitches it in
    spare_faults = 0
    if spares is not None:
        print(spares.line({"flop"}, "flops", "clock pin tied low, not on a chain and not in the table"))
        for line in spares.fail_lines():
            print(line)
        spare_faults = len(spares.faults)

    faults = 0
    total = 0
    for chain, (flops, lockups, listed_inversions) in sorted(summary.items()):
        try:
            elements, inversions = trace(cells, sinks, chain)
        except ValueError as error:
            print(f"chain {chain}: {error}")
            faults += 1
            continue
        expected = listing.get(chain, [])
        for instance in sorted({instance for _, instance in elements + expected if is_spare(instance)}):
            if spares is None or instance not in spares.used:
                print(f"chain {chain}: the spare flop {instance}, which is not in use, is on the chain or in the "
                      f"table")
                spare_faults += 1
        order = "in the listed order"
        if elements != expected:
            first = next((index for index, pair in enumerate(zip(elements, expected)) if pair[0] != pair[1]),
                         min(len(elements), len(expected)))
            found = elements[first][1] if first < len(elements) else "the end"
            wanted = expected[first][1] if first < len(expected) else "the end"
            position = sum(kind == "flop" for kind, _ in elements[:first])
            order = f"differs at position {position}: {found} where the table has {wanted}"
            faults += 1
        elif inversions % 2 != listed_inversions % 2:
            order = f"in the listed order, but {inversions} inversions where the table has {listed_inversions}"
            faults += 1
        flop_count = sum(kind == "flop" for kind, _ in elements)
        lockup_count = len(elements) - flop_count
        total += flop_count
        print(f"chain {chain}: {flop_count} flops and {lockup_count} lockups from scan_in to scan_out, {order}")

    spare_text = f", {spare_faults} spare cell faults" if spare_faults else ""
    print(f"SCAN ORDER {'FAIL' if faults or spare_faults else 'PASS'}: {total} flops traced, {faults} chains differ "
          f"from {args.chains}{spare_text}")
    return 1 if faults or spare_faults else 0


if __name__ == "__main__":
    sys.exit(main())
