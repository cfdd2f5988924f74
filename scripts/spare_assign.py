#!/usr/bin/env python3
"""Assignment of a metal-only edit list to the free spare cells of a routed layout, nearest first, with the pin
connections that the router must make."""

import argparse
import csv
import re
import sys
from pathlib import Path

from eco_cones import base_name, pin_directions
from spare_edits import read_edits

TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)")
POWER_PINS = {"VDD", "VSS"}


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Placement and connections of a DEF, with names unescaped."""

    def __init__(self, path, sizes):
        self.masters = {}
        self.centers = {}
        self.net_of = {}
        self.pins = {}
        self.ports = {}
        units = 1000
        section = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                if words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    continue
                statement = statement + " " + line.strip() if statement else line.strip()
                if not statement.endswith(";"):
                    continue
                self.read(section, statement, units, sizes)
                statement = ""

    def read(self, section, statement, units, sizes):
        words = statement.split()
        if words[0] != "-":
            return
        name = unescape(words[1])
        if section == "COMPONENTS":
            self.masters[name] = words[2]
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if match:
                width, height = sizes.get(words[2], (0, 0))
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.centers[name] = (int(match.group(1)) / units + width / 2, int(match.group(2)) / units + height / 2)
        elif section == "NETS":
            head = statement.split(" + ")[0]
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            self.pins[name] = []
            for instance, pin in members:
                instance = unescape(instance)
                if instance == "PIN":
                    self.ports[unescape(pin)] = name
                else:
                    self.net_of[(instance, pin)] = name
                    self.pins[name].append((instance, pin))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edit list of the change, spare kinds only")
    parser.add_argument("--map", required=True, help="spare map: group,region,x_um,y_um,instance,master")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base with its spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="distance in um beyond which a cell is flagged")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    layout = Layout(args.def_file, macro_sizes(args.lef))
    by_base = {}
    for instance in layout.masters:
        by_base.setdefault(base_name(instance), instance)

    # Spare map against the layout
    with open(args.map, newline="") as stream:
        reader = csv.DictReader(stream)
        columns = ["group", "region", "x_um", "y_um", "instance", "master"]
        if (reader.fieldnames or [])[:len(columns)] != columns:
            raise SystemExit(f"spare map {args.map} has columns {reader.fieldnames}, not {columns} first")
        spares = list(reader)
    if not spares:
        raise SystemExit(f"spare map {args.map} lists no cell")
    problems = []
    for spare in spares:
        master = layout.masters.get(spare["instance"])
        if master is None:
            problems.append(f"spare {spare['instance']} of the map is not in {args.def_file}")
        elif master != spare["master"]:
            problems.append(f"spare {spare['instance']} is a {master} in the layout, a {spare['master']} in the map")
    if problems:
        raise SystemExit("\n".join(problems))

    # A spare is free while every input sits on a tie net of its group and its output drives nothing
    ties_of = {}
    for spare in spares:
        if TIE.match(spare["master"]):
            ties_of.setdefault(spare["group"], set()).add(spare["instance"])
    free = []
    used = 0
    for spare in spares:
        master = spare["master"]
        if TIE.match(master):
            continue
        pins = directions[master]
        tied = True
        for pin, direction in pins.items():
            if pin in POWER_PINS:
                continue
            net = layout.net_of.get((spare["instance"], pin))
            if direction == "INPUT":
                drivers = {instance for instance, _ in layout.pins.get(net, [])
                           if TIE.match(layout.masters.get(instance, ""))}
                tied &= bool(drivers & ties_of.get(spare["group"], set()))
            elif net is not None and len(layout.pins[net]) > 1:
                tied = False
        if tied:
            free.append(spare)
        else:
            used += 1

    # The change: cone cells, their pins, and the data pins that move to the new cones
    edits = read_edits(args.edits)
    cells = {}
    connections = {}
    data = []
    for edit in edits:
        if edit[0] == "register":
            raise SystemExit(f"new register {edit[1]}: a spare flop also needs a clock leaf and a chain place, "
                             f"which this assignment does not choose")
        if edit[0] == "cell":
            cells[edit[1]] = edit[2]
            connections[edit[1]] = []
        elif edit[0] == "connect":
            connections[edit[1]].append((edit[2], edit[3]))
        elif edit[0] == "data":
            data.append((edit[1], edit[2]))
    if not data:
        raise SystemExit(f"edit list {args.edits} changes no register")

    def instance_of(base):
        if base not in by_base:
            raise SystemExit(f"no instance {base} in {args.def_file}")
        return by_base[base]

    driver_of = {}
    for cell, pins in connections.items():
        for pin, target in pins:
            if directions[cells[cell]].get(pin) == "OUTPUT":
                driver_of[target] = cell
    loads_of = {cell: [] for cell in cells}
    for cell, pins in connections.items():
        for pin, target in pins:
            if target in driver_of and directions[cells[cell]].get(pin) == "INPUT":
                loads_of[driver_of[target]].append(cell)
    for register, target in data:
        if target in driver_of:
            loads_of[driver_of[target]].append(f"register {register}")

    # Nearest free spare of the same kind, from the register back through the cone. A cell aims at its loads
    # alone (the changed register, or the spares of the cells that it drives), so that the cone stays within
    # reach of the register however far its leaves lie.
    where = {}
    placed = {}
    order = []
    pending = [cell for cell in cells if any(load.startswith("register ") for load in loads_of[cell])]
    while pending:
        cell = pending.pop(0)
        if cell in order or any(load in cells and load not in order for load in loads_of[cell]):
            continue
        order.append(cell)
        for pin, target in connections[cell]:
            if target in driver_of and directions[cells[cell]].get(pin) == "INPUT":
                pending.append(driver_of[target])
    missing = set(cells) - set(order)
    if missing:
        raise SystemExit(f"cells that reach no changed register: {' '.join(sorted(missing))}")
    registers = {register: layout.centers[instance_of(register)] for register, _ in data}
    reach_of = {}
    for cell in order:
        points = []
        for load in loads_of[cell]:
            if load.startswith("register "):
                points.append(registers[load.split(" ", 1)[1]])
            else:
                points.append(placed[load])
        target = centroid(points)
        candidates = [spare for spare in free if spare["master"] == cells[cell]
                      and spare["instance"] not in where.values()]
        if not candidates:
            held = sum(1 for spare in spares if spare["master"] == cells[cell])
            raise SystemExit(f"spare assignment: FAIL: no free {cells[cell]} left for {cell} (the map holds {held}, "
                             f"{used} spares of all kinds were in use before this change)")
        best = min(candidates, key=lambda spare: (distance(layout.centers[spare["instance"]], target),
                                                  spare["instance"]))
        where[cell] = best["instance"]
        placed[cell] = layout.centers[best["instance"]]
        reach_of[cell] = min(distance(placed[cell], point) for point in registers.values())

    # Nets: new cone nets take their edit-list names; a register pin becomes the net on it in the layout, or the
    # net of a buffer behind it where that lies nearer the spare
    def equal_nets(net):
        found = [net]
        for instance, pin in layout.pins.get(net, []):
            master = layout.masters.get(instance, "")
            if BUFFER.match(master) and directions.get(master, {}).get(pin) == "INPUT":
                output = layout.net_of.get((instance, "Y"))
                if output and output not in found:
                    found += equal_nets(output)
        return found

    def driver_point(net):
        for instance, pin in layout.pins.get(net, []):
            if directions.get(layout.masters.get(instance, ""), {}).get(pin) == "OUTPUT":
                return layout.centers[instance]
        return None

    def layout_net(target, near):
        words = target.split()
        if words[0] == "net":
            if words[1] in layout.pins:
                raise SystemExit(f"new net {words[1]} of the edit list is already in {args.def_file}")
            return words[1], True
        if words[0] == "port":
            net = layout.ports.get(words[1])
            if net is None:
                raise SystemExit(f"no port {words[1]} in {args.def_file}")
            loads = layout.pins[net]
            if len(loads) == 1 and BUFFER.match(layout.masters[loads[0][0]]):
                net = layout.net_of[(loads[0][0], "Y")]
            return net, False
        net = layout.net_of.get((instance_of(words[1]), words[2]))
        if net is None:
            raise SystemExit(f"pin {words[2]} of {words[1]} is on no net")
        choices = [(distance(driver_point(choice), near), choice) for choice in equal_nets(net)
                   if driver_point(choice) is not None]
        return min(choices)[1] if choices else net, False

    lines = [f"# Spare assignment of {args.edits} on {args.def_file}, written by scripts/spare_assign.py",
             "# spare CONE_CELL MASTER SPARE GROUP DISTANCE_UM (to the nearest changed register)",
             "# connect INSTANCE PIN FROM_NET TO_NET (FROM_NET - where the pin is open; TO_NET new where the "
             "net is made)"]
    group_of = {spare["instance"]: spare["group"] for spare in spares}
    changed_nets = set()
    new_nets = set()
    for cell in order:
        lines.append(f"spare {cell} {cells[cell]} {where[cell]} {group_of[where[cell]]} {reach_of[cell]:.2f}")
    for cell in order:
        instance = where[cell]
        for pin, target in sorted(connections[cell]):
            old = layout.net_of.get((instance, pin), "-")
            net, new = layout_net(target, placed[cell])
            if new:
                new_nets.add(net)
            changed_nets.update({net} | ({old} - {"-"}))
            lines.append(f"connect {{{instance}}} {pin} {{{old}}} {{{net}}}" + (" new" if new else ""))
    for register, target in data:
        instance = instance_of(register)
        old = layout.net_of.get((instance, "D"), "-")
        net, new = layout_net(target, registers[register])
        changed_nets.update({net} | ({old} - {"-"}))
        lines.append(f"connect {{{instance}}} D {{{old}}} {{{net}}}" + (" new" if new else ""))
    far = [cell for cell in order if reach_of[cell] > args.reach]
    lines.append(f"# {len(order)} of {len(free)} free spares taken ({used} in use before), "
                 f"{len(changed_nets)} nets changed ({len(new_nets)} new)")
    lines += [f"# beyond {args.reach:g} um of the changed register: {cell} at {reach_of[cell]:.2f} um" for cell in far]
    lines += [f"# net {net}" for net in sorted(changed_nets)]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    groups = sorted({group_of[where[cell]] for cell in order}, key=lambda group: (len(group), group))
    print(f"Spare assignment: {len(order)} cells on spares of groups {' '.join(groups)}, farthest "
          f"{max(reach_of.values()):.1f} um from the changed register; {len(changed_nets)} nets changed, "
          f"{len(new_nets)} of them new" + (f"; {len(far)} cells beyond {args.reach:g} um" if far else ""))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
