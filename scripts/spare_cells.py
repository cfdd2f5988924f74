#!/usr/bin/env python3
"""Spare cells of a layout, by their common name prefix: unused, used as ordinary logic, or faulty."""

import argparse
import pathlib
import re
import sys

from check_floorplan import read_def
from clock_trace import ClockNetwork, plain_name, read_masters

PREFIX = "spare_"
TIE_MASTERS = re.compile(r"^TIE(LO|HI)x\w*_ASAP7_75t_\w+$")
TIE_LEVELS = {"LO": "low", "HI": "high"}
SUPPLY_USES = {"POWER", "GROUND"}
NONE_LINE = f"{PREFIX}*: no spare cells in this layout"


def is_spare(instance):
    return instance.replace("\\", "").startswith(PREFIX)


class SpareCells:
    """Spare instances of a design read by check_floorplan.read_def, with the LEF pins of clock_trace.read_masters.

    An unused spare has every input on a tie net of the spare prefix that one spare tie cell drives, and no load on
    its outputs. A used spare has its inputs on functional nets and drives a load, and counts as ordinary logic.
    Anything in between is a fault."""

    def __init__(self, design, masters):
        self.masters = masters
        self.components = design["components"]
        self.kinds = {}
        for instance, component in self.components.items():
            if is_spare(instance):
                self.kinds[instance] = self.kind(component["master"])
        self.unused = set()
        self.used = set()
        self.faults = []
        if not self.kinds:
            return

        # Pins of every spare, and drivers and loads of the nets that they touch
        self.pins = {instance: {} for instance in self.kinds}
        self.drivers = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            if not any(instance in self.kinds for instance, _ in connections):
                continue
            self.drivers[net] = []
            self.loads[net] = []
            for instance, pin in connections:
                if instance in self.kinds:
                    self.pins[instance][pin] = net
                if instance == "PIN":
                    self.drivers[net].append((instance, pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        self.tie_nets = self.find_tie_nets()

        for instance, kind in sorted(self.kinds.items()):
            if kind != "tie":
                self.classify(instance, kind)
        for instance, kind in sorted(self.kinds.items()):
            if kind == "tie":
                self.classify_tie(instance)

    def kind(self, master):
        if master not in self.masters:
            raise ValueError(f"no LEF for {master}")
        if TIE_MASTERS.match(master):
            return "tie"
        if any(use == "CLOCK" for _, use in self.masters[master]["pins"].values()):
            return "flop"
        return "logic"

    def direction(self, instance, pin):
        if instance not in self.components:
            raise ValueError(f"a net names an unknown instance {instance}")
        pins = self.masters[self.components[instance]["master"]]["pins"]
        if pin not in pins:
            raise ValueError(f"{instance} ({self.components[instance]['master']}) has no pin {pin}")
        return pins[pin][0]

    def signal_pins(self, instance, direction):
        pins = self.masters[self.components[instance]["master"]]["pins"]
        return sorted(pin for pin, (pin_direction, use) in pins.items()
                      if pin_direction == direction and use not in SUPPLY_USES)

    def find_tie_nets(self):
        """Nets of the spare prefix that exactly one spare tie cell drives, at the level that a tie net's name ends
        in. Another net of the prefix is an ordinary net, unless its name says it is a tie net."""
        tie_nets = {}
        for net, drivers in self.drivers.items():
            if not is_spare(net):
                continue
            named = net.endswith(("_low", "_high"))
            tie_drivers = [instance for instance, _ in drivers if self.kinds.get(instance) == "tie"]
            if len(drivers) != 1 or len(tie_drivers) != 1:
                if named:
                    names = ", ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
                    self.faults.append(f"tie net {net} is driven by {names}, not by one spare tie cell")
                continue
            level = TIE_LEVELS[TIE_MASTERS.match(self.components[tie_drivers[0]]["master"]).group(1)]
            if named and not net.endswith(f"_{level}"):
                self.faults.append(f"tie net {net} is driven {level} by {tie_drivers[0]}")
                continue
            tie_nets[net] = level
        return tie_nets

    def loaded(self, net):
        return net is not None and bool(self.loads.get(net))

    def classify(self, instance, kind):
        pins = self.pins[instance]
        inputs = self.signal_pins(instance, "INPUT")
        outputs = [pins.get(pin) for pin in self.signal_pins(instance, "OUTPUT")]
        open_inputs = [pin for pin in inputs if pins.get(pin) is None]
        functional = [pin for pin in inputs if pin not in open_inputs and pins[pin] not in self.tie_nets]
        loads = [net for net in outputs if self.loaded(net)]

        if open_inputs:
            self.faults.append(f"{instance}: input {', '.join(open_inputs)} open")
        elif not functional:
            if loads:
                self.faults.append(f"{instance}: inputs tied, but its output drives the loads of {loads[0]}")
            else:
                self.unused.add(instance)
        elif kind == "flop" and not {"CLK", "D"} <= set(functional):
            clock, data = pins.get("CLK"), pins.get("D")
            if "CLK" in functional:
                self.faults.append(f"{instance}: clock pin on {clock} while D is tied to {data}")
            elif "D" in functional:
                self.faults.append(f"{instance}: D on {data} while the clock pin is tied to {clock}")
            else:
                on_nets = ", ".join(f"{pin} on {pins[pin]}" for pin in functional)
                self.faults.append(f"{instance}: {on_nets} while the clock pin and D are tied")
        elif not loads:
            on_nets = ", ".join(f"{pin} on {pins[pin]}" for pin in functional)
            self.faults.append(f"{instance}: {on_nets}, but no output drives a load")
        else:
            self.used.add(instance)

    def classify_tie(self, instance):
        # A tie cell serves the function once a used spare or any other cell takes its level
        nets = [self.pins[instance].get(pin) for pin in self.signal_pins(instance, "OUTPUT")]
        takers = [load for net in nets if net is not None for load in self.loads.get(net, [])
                  if load[0] not in self.kinds or load[0] in self.used]
        functional = [net for net in nets if net is not None and net not in self.tie_nets]
        if takers or functional:
            self.used.add(instance)
        else:
            self.unused.add(instance)

    def count(self, kinds, group="unused"):
        chosen = self.unused if group == "unused" else self.used
        return sum(self.kinds[instance] in kinds for instance in chosen)

    def line(self, kinds, noun, reason):
        """The line that a check prints on what it leaves out."""
        if not self.kinds:
            return NONE_LINE
        used = self.count(kinds, "used")
        used_text = f"; {used} used ones counted as ordinary logic" if used else ""
        return f"{PREFIX}*: {self.count(kinds)} unused spare {noun} left out: {reason}{used_text}"

    def fail_lines(self, limit=10):
        lines = [f"FAIL: spare cell fault: {fault}" for fault in self.faults[:limit]]
        if len(self.faults) > limit:
            lines.append(f"FAIL: {len(self.faults) - limit} more spare cell faults")
        return lines


# Faulty copies of a layout, for the checks to fail on

CHAIN_ROW = re.compile(r"(\d+) (\d+) (flop|lockup) (\S+) (\S+)")


def split_nets(text):
    match = re.search(r"^NETS (\d+) ;(\n.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError("the DEF has no NETS section")
    return text[:match.start(2)], match.group(2), text[match.end(2):]


def net_of(nets, instance, pin):
    connection = f" ( {instance} {pin} )"
    if nets.count(connection) != 1:
        raise ValueError(f"{instance} {pin} is on {nets.count(connection)} nets")
    start = nets.rfind("\n    - ", 0, nets.index(connection)) + len("\n    - ")
    return nets[start:nets.index(" ", start)]


def disconnect(nets, instance, pin):
    net_of(nets, instance, pin)
    return nets.replace(f" ( {instance} {pin} )", "", 1)


def connect(nets, net, instance, pin):
    header = f"\n    - {net} "
    if nets.count(header) != 1:
        raise ValueError(f"no single net {net}")
    return nets.replace(header, f"{header}( {instance} {pin} ) ", 1)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def write_faulty(def_path, lef_dir, chains_path, out_dir):
    network = ClockNetwork(def_path, lef_dir)
    spares = SpareCells(network.design, network.masters)
    if spares.faults:
        raise ValueError(f"{def_path} has faulty spares already: {spares.faults[0]}")
    flops = sorted(instance for instance in spares.unused if spares.kinds[instance] == "flop")
    logic = sorted(instance for instance in spares.unused if spares.kinds[instance] == "logic")
    if not flops or not logic:
        raise ValueError(f"{def_path} has no unused spare flop or logic cell")
    head, nets, tail = split_nets(pathlib.Path(def_path).read_text())
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    spare_flop = flops[0]
    where = network.components[spare_flop]["place"]

    # Clock pin onto the leaf net of the nearest clk_core flop, D still tied
    sinks, _ = network.trace("clk_core")
    nearest = min((sink for sink in sinks if sink["kind"] == "flop" and not is_spare(sink["instance"])),
                  key=lambda sink: distance(network.components[sink["instance"]]["place"], where))
    leaf = net_of(nets, nearest["instance"], nearest["pin"])
    tie = net_of(nets, spare_flop, "CLK")
    changed = connect(disconnect(nets, spare_flop, "CLK"), leaf, spare_flop, "CLK")
    (out_dir / "clock_on_leaf.def").write_text(head + changed + tail)
    print(f"clock_on_leaf.def: {spare_flop} CLK moved from {tie} onto {leaf}, the leaf net of "
          f"{plain_name(nearest['instance'])}")

    # One input of a logic spare open
    cell = logic[0]
    pin = spares.signal_pins(cell, "INPUT")[0]
    tie = net_of(nets, cell, pin)
    (out_dir / "open_input.def").write_text(head + disconnect(nets, cell, pin) + tail)
    print(f"open_input.def: {cell} {pin} taken off {tie} and left open")

    # Spare flop stitched in ahead of the nearest chain flop, its clock and D still tied
    by_plain = {plain_name(instance): instance for instance in network.components}
    listed = [CHAIN_ROW.fullmatch(line.strip()) for line in pathlib.Path(chains_path).read_text().splitlines()]
    chain_flops = [by_plain[row.group(4)] for row in listed if row and row.group(3) == "flop"]
    if not chain_flops:
        raise ValueError(f"{chains_path} lists no flops")
    follower = min(chain_flops, key=lambda instance: distance(network.components[instance]["place"], where))
    chain_net = net_of(nets, follower, "SI")
    changed = connect(disconnect(disconnect(nets, spare_flop, "SI"), follower, "SI"), chain_net, spare_flop, "SI")
    changed += f"    - scan_splice_check ( {spare_flop} QN ) ( {follower} SI ) + USE SIGNAL ;\n"
    count = re.search(r"^NETS (\d+) ;", head, re.MULTILINE)
    spliced_head = head[:count.start(1)] + str(int(count.group(1)) + 1) + head[count.end(1):]
    (out_dir / "on_chain.def").write_text(spliced_head + changed + tail)
    print(f"on_chain.def: {spare_flop} stitched in on {chain_net} ahead of {plain_name(follower)}, clock and D "
          f"still tied")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--faulty-dir", help="write faulty copies of the layout here")
    parser.add_argument("--chains", help="chain table of the layout, with --faulty-dir")
    args = parser.parse_args()

    try:
        if args.faulty_dir:
            if not args.chains:
                parser.error("--faulty-dir needs --chains")
            write_faulty(args.def_file, args.lef_dir, args.chains, args.faulty_dir)
            return 0
        spares = SpareCells(read_def(args.def_file), read_masters(args.lef_dir))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL: {error}")
        return 1
    for kind in ("flop", "logic", "tie"):
        print(f"{kind:6s} {spares.count({kind})} unused, {spares.count({kind}, 'used')} used")
    for line in spares.fail_lines(limit=len(spares.faults)):
        print(line)
    return 1 if spares.faults else 0


if __name__ == "__main__":
    sys.exit(main())
