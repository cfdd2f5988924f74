#!/usr/bin/env python3
"""Edit list of a functional ECO: the changed and new registers' fan-in cones from the new netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

from eco_cones import Netlist, base_name, pin_directions

SCAN_MASTER = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="changed and added points")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.new, pin_directions(args.lef), {})
    changed = json.loads(Path(args.changed).read_text())
    if changed["removed"]:
        raise SystemExit(f"registers removed by the change are not handled: {changed['removed']}")
    registers = {base_name(cell): cell for cell in netlist.cells if netlist.is_boundary(cell)}

    def leaf(net):
        cell, pin = netlist.driver[net]
        if cell == "PORT":
            return f"port {pin}"
        return f"pin {base_name(cell)} {pin}"

    # Cones, from each register's data pin back to registers, ports and macros
    cells = {}
    anchors = {}
    roots = {}
    for point in changed["changed"] + changed["added"]:
        register = point[:-2]
        if register not in registers:
            raise SystemExit(f"no register {register} in the new netlist")
        master, pins = netlist.cells[registers[register]]
        pending = [pins["D"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in netlist.driver:
                raise SystemExit(f"net {net} has no driver")
            cell, pin = netlist.driver[net]
            if cell == "PORT" or netlist.is_boundary(cell):
                anchors.setdefault(register, set()).add(base_name(cell) if cell != "PORT" else f"port:{pin}")
                continue
            cells[cell] = netlist.cells[cell]
            roots.setdefault(cell, set()).add(register)
            pending.extend(n for p, n in netlist.cells[cell][1].items() if netlist.driver.get(n) != (cell, p))

    # Fan-in registers of each cell, for its first place
    fanin = {}

    def cell_anchors(cell):
        if cell in fanin:
            return fanin[cell]
        found = set()
        for pin, net in cells[cell][1].items():
            source, source_pin = netlist.driver[net]
            if (source, source_pin) == (cell, pin):
                continue
            if source in cells:
                found |= cell_anchors(source)
            elif source != "PORT":
                found.add(base_name(source))
        fanin[cell] = found
        return found

    lines = [f"# Edit list written by scripts/eco_patch_list.py from {args.new}"]
    added = [point[:-2] for point in changed["added"]]
    for register in added:
        master, pins = netlist.cells[registers[register]]
        match = SCAN_MASTER.match(master)
        if not match:
            raise SystemExit(f"new register {register} is a {master}, which has no scan twin")
        clock = pins["CLK"]
        while True:
            source, source_pin = netlist.driver[clock]
            if source == "PORT" or netlist.is_boundary(source) or not netlist.cells[source][0].startswith("BUF"):
                break
            clock = netlist.cells[source][1]["A"]
        loads = {base_name(c) for p in ("QN",) for c, _ in netlist.loads.get(pins["QN"], [])}
        lines.append(f"register {{{registers[register]}}} SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)} "
                     f"{{{source}}}")
    for cell, (master, pins) in sorted(cells.items()):
        lines.append(f"cell eco_{plain(cell)} {master}")
        for pin, net in sorted(pins.items()):
            source, source_pin = netlist.driver[net]
            if source in cells or (source, source_pin) == (cell, pin):
                lines.append(f"connect eco_{plain(cell)} {pin} {{net eco_net_{plain(net)}}}")
            else:
                lines.append(f"connect eco_{plain(cell)} {pin} {{{leaf(net)}}}")
        places = cell_anchors(cell) | roots[cell]
        lines.append(f"near eco_{plain(cell)} {{{' '.join('{' + a + '}' for a in sorted(places))}}}")
    for point in changed["changed"] + changed["added"]:
        register = point[:-2]
        net = netlist.cells[registers[register]][1]["D"]
        source, source_pin = netlist.driver[net]
        target = f"net eco_net_{plain(net)}" if source in cells else leaf(net)
        lines.append(f"data {{{register}}} {{{target}}}")
    for register in added:
        places = set(anchors.get(register, set()))
        for cell, (master, pins) in cells.items():
            if any(netlist.driver.get(n) == (registers[register], "QN") for n in pins.values()):
                places |= roots[cell]
        places.discard(register)
        lines.append(f"near_register {{{register}}} {{{' '.join('{' + a + '}' for a in sorted(places) if not a.startswith('port:'))}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"ECO edit list: {len(changed['changed'])} changed and {len(added)} new registers, {len(cells)} cells "
          f"in their cones")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
