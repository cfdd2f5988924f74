#!/usr/bin/env python3
"""Registers whose next-state logic differs between two synthesized netlists of the slice."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
VECTORS = 8192
BIASES = (0.5, 0.1, 0.9, 0.02, 0.98, 0.005, 0.995, 0.3)
MASK = (1 << VECTORS) - 1
TIE = {"TIEHIx1_ASAP7_75t_L": "1", "TIELOx1_ASAP7_75t_L": "0", "TIEHIx1_ASAP7_75t_R": "1",
       "TIELOx1_ASAP7_75t_R": "0", "TIEHIx1_ASAP7_75t_SL": "1", "TIELOx1_ASAP7_75t_SL": "0"}
CLOCK_PINS = {"CLK", "clk"}


def pin_directions(lef_files):
    directions = {}
    for lef in lef_files:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def leaf_value(name):
    """The same random bits for a leaf of either netlist. Blocks of vectors are biased towards 0 or 1, so that a
    decode of many bits (an address compare, a counter at zero) is reached as well."""
    value = 0
    block = VECTORS // len(BIASES)
    for index, ones in enumerate(BIASES):
        stream = hashlib.shake_256(f"{name}/{index}".encode()).digest(block)
        bits = 0
        for position, byte in enumerate(stream):
            if byte < ones * 256:
                bits |= 1 << position
        value |= bits << (index * block)
    return value


def cell_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions on bit vectors."""
    functions = {}
    for liberty in liberty_files:
        opener = gzip.open if liberty.endswith(".gz") else open
        with opener(liberty, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!\s*", "MASK ^ ", text)
                    text = text.replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    text = re.sub(r"(MASK \^ )(\w+)", r"(\1\2)", text)
                    functions.setdefault(cell, {})[pin] = text
    return functions


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def base_name(instance):
    """A register's name without the synthesis suffix that tells its kind."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance.lstrip("\\").strip())


class Netlist:
    def __init__(self, path, directions, functions):
        self.functions = functions
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
                bits = split_bus(nets)
                for index, net in enumerate(reversed(bits)):
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[key] = self.net_name(net)
            self.cells[name] = (master, pins)
            master_pins = directions.get(master)
            if master_pins is None:
                raise SystemExit(f"no LEF pins for cell {master} of {name}")
            for pin, net in pins.items():
                direction = master_pins.get(pin, master_pins.get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[self.net_name(port)] = ("PORT", port)
        self.memo = {}

    @staticmethod
    def net_name(net):
        return net.strip().lstrip("\\").strip()

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fake")

    def value(self, net, stack=()):
        """Bit-parallel value of a net over the random vectors, down to registers, ports, macros and ties."""
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"net {net} has no driver")
        cell, pin = source
        if cell == "PORT":
            result = leaf_value(f"port:{pin}")
        elif self.cells[cell][0] in TIE:
            result = MASK if TIE[self.cells[cell][0]] == "1" else 0
        elif self.is_boundary(cell):
            name = base_name(cell) if not self.cells[cell][0].startswith("fake") else cell
            result = leaf_value(f"reg:{name}.{pin}")
        else:
            if net in stack:
                raise SystemExit(f"combinational loop through {net}")
            master, pins = self.cells[cell]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no function for {master} pin {pin}")
            inputs = {p: self.value(n, stack + (net,)) for p, n in pins.items() if self.driver.get(n) != (cell, p)}
            result = eval(function, {"MASK": MASK}, inputs) & MASK
        self.memo[net] = result
        return result

    def compare_points(self):
        """Every register input but the clock, every macro input, and every output port."""
        points = {}
        for cell, (master, pins) in self.cells.items():
            if not self.is_boundary(cell):
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS or net not in self.driver or (cell, pin) not in self.loads.get(net, []):
                    continue
                key = f"{base_name(cell)}.{pin}" if not master.startswith("fake") else f"{cell}.{pin}"
                points[key] = (cell, pin, net)
        for port, kind in self.ports.items():
            if kind == "output":
                points[f"port:{port}"] = ("PORT", port, self.net_name(port))
        return points


def register_instances(netlist):
    return {base_name(cell): cell for cell in netlist.cells if netlist.is_boundary(cell)
            and not netlist.cells[cell][0].startswith("fake")}


def write_cut(path, source, cut_ports, replaced, rewired):
    """A copy of a netlist with registers taken out (their output driven by a new input) or with their data pin
    driven by a new input."""
    text = Path(source).read_text()
    for cell, port in replaced.items():
        pattern = re.compile(r"\n  \w+ \\?" + re.escape(cell) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"register {cell} not found in {source}")
        output = re.search(r"\.QN?\(([^)]*)\)", match.group(1)).group(1).strip()
        text = text[:match.start()] + f"\n  assign {output} = {port};" + text[match.end():]
    for cell, port in rewired.items():
        pattern = re.compile(r"(\n  \w+ \\?" + re.escape(cell) + r"\s*\(.*?\.D\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda m: m.group(1) + port + m.group(3), text, count=1)
        if count != 1:
            raise SystemExit(f"register {cell} has no data pin in {source}")
    header_end = text.index(");")
    text = text[:header_end] + "".join(f", {port}" for port in cut_ports) + text[header_end:]
    body = text.index(");") + 2
    text = text[:body] + "\n" + "".join(f"  input {port};\n" for port in cut_ports) + text[body:]
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON list of changed, new and removed points")
    parser.add_argument("--proof-report", help="an equivalence report whose differences join the changed points")
    parser.add_argument("--cut-dir", help="write both netlists with new registers and changed data pins cut")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    functions = cell_functions(args.liberty)
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)

    # Random vectors find the points that differ; the proof on the cut netlists shows that no other point does
    if Path(args.out).exists() and args.proof_report:
        result = json.loads(Path(args.out).read_text())
        report = json.loads(Path(args.proof_report).read_text())
        found = [re.sub(r"\$_[A-Z0-9_]+_:data$", ".D", difference.get("golden", difference.get("point", "")))
                 for difference in report["comparison"]["differences"]]
        if not found:
            raise SystemExit("the proof report lists no difference")
        for point in found:
            if point in result["changed"]:
                raise SystemExit(f"{point} differs although its data pin was cut")
            result["changed"].append(point)
            result["proved_changed"].append(point)
    else:
        old_points = old.compare_points()
        new_points = new.compare_points()
        changed = []
        for key, (cell, pin, net) in sorted(new_points.items()):
            if key in old_points and old.value(old_points[key][2]) != new.value(net):
                changed.append(key)
        result = {"changed": changed, "proved_changed": [], "added": sorted(set(new_points) - set(old_points)),
                  "removed": sorted(set(old_points) - set(new_points)),
                  "points_old": len(old_points), "points_new": len(new_points)}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"Compare points: {result['points_old']} before, {result['points_new']} after; "
          f"{len(result['changed'])} changed ({len(result['proved_changed'])} found by the proof), "
          f"{len(result['added'])} added, {len(result['removed'])} removed")
    for kind in ("changed", "added", "removed"):
        names = sorted({re.sub(r"\[\d+\]", "[*]", key) for key in result[kind]})
        print(f"  {kind}: " + " ".join(names))

    if args.cut_dir:
        for point in result["changed"] + result["added"] + result["removed"]:
            if not point.endswith(".D"):
                raise SystemExit(f"changed point {point} is no register's data pin")
        old_registers = register_instances(old)
        new_registers = register_instances(new)
        ports = []
        replaced = {}
        for point in result["added"]:
            port = f"eco_cut_{len(ports)}"
            replaced[new_registers[point[:-2]]] = port
            ports.append(port)
        old_rewired = {}
        new_rewired = {}
        for point in result["changed"]:
            port = f"eco_cut_{len(ports)}"
            old_rewired[old_registers[point[:-2]]] = port
            new_rewired[new_registers[point[:-2]]] = port
            ports.append(port)
        Path(args.cut_dir).mkdir(parents=True, exist_ok=True)
        write_cut(Path(args.cut_dir) / "old.v", args.old, ports, {}, old_rewired)
        write_cut(Path(args.cut_dir) / "new.v", args.new, ports, replaced, new_rewired)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
