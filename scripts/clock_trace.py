"""Clock nets of a placed or routed DEF, traced from a clock port to the register clock pins."""

import glob
import pathlib
import re

from check_floorplan import read_def

# Regions of clk_core by their gate
GATE_REGIONS = {
    "u_gate_pfb": "polyphase",
    "u_gate_subband": "subband",
    "u_gate_transform": "transform",
    "u_gate_output": "output",
}
# The four gates of the RTL, by instance; a gate that synthesis inferred never starts a region
REGIONAL_GATES = {f"{prefix}/u_icg": region for prefix, region in GATE_REGIONS.items()}
UNGATED = "ungated"
BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
GATE_MASTERS = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_MUX = re.compile(r"^u_clock_mux_\w+/u_mux$")
LATCH_MASTERS = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")


def plain_name(name):
    return name.replace("\\", "")


def read_masters(lef_dir):
    """Pin directions and uses of every LEF macro, and whether it is a block."""
    masters = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        text = pathlib.Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            masters[name] = {"block": bool(re.search(r"CLASS BLOCK", body)), "pins": pins,
                             "class": kind.group(1) if kind else ""}
    return masters


class ClockNetwork:
    def __init__(self, def_path, lef_dir):
        self.design = read_def(def_path)
        self.masters = read_masters(lef_dir)
        self.components = self.design["components"]
        missing = {component["master"] for component in self.components.values()} - set(self.masters)
        if missing:
            raise ValueError(f"no LEF for {', '.join(sorted(missing)[:5])}")
        self.driven = {}
        self.loads = {}
        self.port_nets = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_nets[pin] = net
                    continue
                if instance not in self.components:
                    raise ValueError(f"net {net} names an unknown instance {instance}")
                direction = self.pin(instance, pin)[0]
                if direction == "OUTPUT":
                    self.driven[(instance, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def pin(self, instance, pin):
        master = self.masters[self.components[instance]["master"]]
        if pin not in master["pins"]:
            raise ValueError(f"{instance} ({self.components[instance]['master']}) has no pin {pin}")
        return master["pins"][pin]

    def output(self, instance):
        master = self.masters[self.components[instance]["master"]]
        outputs = [pin for pin, (direction, _) in master["pins"].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise ValueError(f"{instance} has {len(outputs)} outputs")
        return self.driven.get((instance, outputs[0]))

    def trace(self, port, regional=None):
        """Every clock sink that the port reaches, with its region and the buffers and gates on the way."""
        regional = REGIONAL_GATES if regional is None else regional
        if port not in self.port_nets:
            raise ValueError(f"port {port} drives no net")
        sinks = []
        others = []
        stack = [(self.port_nets[port], UNGATED, (), 0)]
        seen = set()
        while stack:
            net, region, gates, buffers = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master_name = self.components[instance]["master"]
                master = self.masters[master_name]
                name = plain_name(instance)
                if master["block"]:
                    sinks.append({"instance": instance, "pin": pin, "region": region, "gates": gates,
                                  "buffers": buffers, "kind": "macro"})
                elif GATE_MASTERS.match(master_name) and pin == "CLK":
                    stack.append((self.output(instance), regional.get(name, region), gates + (name,), buffers))
                elif self.pin(instance, pin)[1] == "CLOCK":
                    kind = "latch" if LATCH_MASTERS.match(master_name) else "flop"
                    sinks.append({"instance": instance, "pin": pin, "region": region, "gates": gates,
                                  "buffers": buffers, "kind": kind})
                elif BUFFER_MASTERS.match(master_name) or CLOCK_MUX.match(name):
                    stack.append((self.output(instance), region, gates, buffers + 1 if BUFFER_MASTERS.match(
                        master_name) else buffers))
                else:
                    others.append((instance, pin))
        return sinks, others

    def clock_cells(self, ports=("clk_core", "clk_smp", "clk_ring", "clk_scan")):
        """Buffers, gates and muxes of every clock tree: the cells that a trace passes on its way to the sinks."""
        cells = set()
        stack = [self.port_nets.get(port) for port in ports]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.components[instance]["master"]
                if self.masters[master]["block"]:
                    continue
                if GATE_MASTERS.match(master) and pin == "CLK":
                    cells.add(plain_name(instance))
                    stack.append(self.output(instance))
                elif self.pin(instance, pin)[1] == "CLOCK":
                    continue
                elif BUFFER_MASTERS.match(master) or CLOCK_MUX.match(plain_name(instance)):
                    cells.add(plain_name(instance))
                    stack.append(self.output(instance))
        return cells
