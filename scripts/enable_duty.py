#!/usr/bin/env python3
"""Enable duty of every clock gate of a synthesized netlist over the frame sets of the workload run."""

import argparse
import collections
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

from clock_trace import BUFFER_MASTERS, CLOCK_MUX, GATE_MASTERS, GATE_REGIONS, UNGATED

FLOP_MASTERS = re.compile(r"^(DFF|SDF)\w*$")
SCAN_CLOCK = "clk_scan"
CORE_CLOCK = "clk_core"
TOP = "dedispersion_slice"
WRAPPER = "enable_duty_tb"

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//"))]


def net_names(expression):
    """Single-bit nets of a connection: a name, a bit of a bus or a concatenation of these."""
    if not expression:
        return []
    if expression[0] == "{":
        if expression[-1] != "}":
            raise ValueError(f"unparsed connection {' '.join(expression)}")
        names = []
        part = []
        for token in expression[1:-1] + [","]:
            if token == ",":
                names.extend(net_names(part))
                part = []
            else:
                part.append(token)
        return names
    if re.fullmatch(r"\d*'[sS]?[bBoOdDhH]\S+", expression[0]) and len(expression) == 1:
        return [None]
    name = expression[0].lstrip("\\")
    if len(expression) == 1:
        return [name]
    if len(expression) == 4 and expression[1] == "[" and expression[2].isdigit() and expression[3] == "]":
        return [f"{name}[{expression[2]}]"]
    raise ValueError(f"unparsed connection {' '.join(expression)}")


def read_outputs(paths):
    """Output pins of every cell and macro model."""
    outputs = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", pathlib.Path(path).read_text(errors="replace"), flags=re.DOTALL)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", declaration)
                pins.update(word for word in re.findall(r"[A-Za-z_][\w$]*", declaration)
                            if word not in ("input", "output", "inout"))
            outputs[name] = pins
    return outputs


class Netlist:
    def __init__(self, path, top, outputs):
        words = tokens(pathlib.Path(path).read_text(errors="replace"))
        try:
            start = next(i for i in range(len(words) - 1) if words[i] == "module" and words[i + 1] == top)
        except StopIteration:
            raise ValueError(f"no module {top} in {path}") from None
        self.inputs = set()
        self.instances = {}
        self.order = []
        self.assigns = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.parse(words, start, top)
        for instance, (master, _, pins) in self.instances.items():
            if master not in outputs:
                raise ValueError(f"no model of {master} ({instance})")
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in outputs[master]:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.outputs = outputs

    def parse(self, words, start, top):
        i = words.index(";", start) + 1
        while i < len(words):
            word = words[i]
            if word == "endmodule":
                return
            if word in DECLARATIONS:
                end = words.index(";", i)
                if word == "input":
                    self.inputs.update(w.lstrip("\\") for w in words[i + 1:end]
                                       if re.match(r"[A-Za-z_\\]", w) and w not in ("wire", "logic", "signed"))
            elif word == "assign":
                end = words.index(";", i)
                equal = words.index("=", i)
                left, right = net_names(words[i + 1:equal]), net_names(words[equal + 1:end])
                for target, source in zip(left, right):
                    self.assigns[target] = source
            else:
                end = self.instance(words, i)
            i = end + 1
        raise ValueError(f"module {top} has no endmodule")

    def instance(self, words, i):
        master, name = words[i], words[i + 1]
        if words[i + 2] != "(":
            raise ValueError(f"unparsed statement at {master} {name}")
        pins = {}
        j = i + 3
        while words[j] != ")":
            if words[j] != "." or words[j + 2] != "(":
                raise ValueError(f"{name}: only named connections are read")
            pin = words[j + 1]
            depth = 1
            k = j + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[k], 0)
                k += 1
            pins[pin] = net_names(words[j + 3:k - 1])
            j = k + 1 if words[k] == "," else k
        if words[j + 1] != ";":
            raise ValueError(f"{name}: no ';' after the connections")
        plain = name.lstrip("\\")
        self.instances[plain] = (master, name, pins)
        self.order.append(plain)
        return j + 1

    def net(self, instance, pin):
        nets = self.instances[instance][2].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            raise ValueError(f"{instance} has no single net on {pin}")
        return nets[0]

    def input_pins(self, instance):
        master, _, pins = self.instances[instance]
        return [pin for pin in pins if pin not in self.outputs[master]]

    def region(self, gate):
        """The region of the clock tree that the gate's CLK pin hangs on."""
        net = self.net(gate, "CLK")
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return UNGATED if net == CORE_CLOCK else net
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.drivers:
                raise ValueError(f"the clock of {gate} reaches net {net}, which nothing drives")
            instance, _ = self.drivers[net]
            master = self.instances[instance][0]
            if GATE_MASTERS.match(master):
                regional = instance.split("/")[0]
                if regional in GATE_REGIONS:
                    return GATE_REGIONS[regional]
                net = self.net(instance, "CLK")
            elif BUFFER_MASTERS.match(master):
                pins = self.input_pins(instance)
                if len(pins) != 1:
                    raise ValueError(f"buffer {instance} has {len(pins)} inputs")
                net = self.net(instance, pins[0])
            elif CLOCK_MUX.match(instance):
                clocks = {source for pin in self.input_pins(instance) for source in self.instances[instance][2][pin]
                           if source in self.inputs and source.startswith("clk_") and source != SCAN_CLOCK}
                if len(clocks) != 1:
                    raise ValueError(f"clock mux {instance} selects {sorted(clocks)}")
                clock = clocks.pop()
                return UNGATED if clock == CORE_CLOCK else clock
            else:
                raise ValueError(f"the clock of {gate} reaches {instance} ({master})")
        raise ValueError(f"the clock of {gate} runs in a loop")

    def flops_behind(self, gate):
        """Flop clock pins on the gate's output net and on the buffers it drives."""
        count = 0
        stack = [self.net(gate, "GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                master = self.instances[instance][0]
                if FLOP_MASTERS.match(master) and pin == "CLK":
                    count += 1
                elif BUFFER_MASTERS.match(master):
                    stack.extend(output for name, nets in self.instances[instance][2].items()
                                 if name in self.outputs[master] for output in nets)
        return count


def wrapper(gates, references):
    lines = [
        "`timescale 1ns/1ps",
        "",
        f"module {WRAPPER};",
        "",
        "  dedispersion_slice_tb bench ();",
        "",
        f"  localparam int GATES = {len(gates)};",
        "",
        "  logic [GATES-1:0] enable;",
    ]
    lines += [f"  assign enable[{i}] = bench.dut.{reference} .ENA;" for i, reference in enumerate(references)]
    lines += """
  logic        counting = 1'b0;
  int unsigned core_cycles = 0;
  int unsigned frame_sets = 0;
  int unsigned window_cycles = 0;
  int unsigned enabled [GATES];
  int unsigned unknown [GATES];
  int unsigned window_enabled [GATES];
  int unsigned window_unknown [GATES];

  initial
    for (int i = 0; i < GATES; i++) begin
      enabled[i] = 0;
      unknown[i] = 0;
      window_enabled[i] = 0;
      window_unknown[i] = 0;
    end

  // Enables settle half a period after the edge that launched them
  always @(negedge bench.clk_core) begin
    if (bench.out_valid === 1'b1 && bench.out_offset === 8'd0 && bench.out_subband === 3'd0) begin
      if (counting) begin
        frame_sets++;
        window_cycles = core_cycles;
        for (int i = 0; i < GATES; i++) begin
          window_enabled[i] = enabled[i];
          window_unknown[i] = unknown[i];
        end
      end
      counting = 1'b1;
    end
    if (counting) begin
      core_cycles++;
      for (int i = 0; i < GATES; i++)
        if (enable[i] === 1'b1)
          enabled[i]++;
        else if (enable[i] !== 1'b0)
          unknown[i]++;
    end
  end

  final begin
    $display("ENABLE WINDOW %0d core cycles over %0d frame sets", window_cycles, frame_sets);
    for (int i = 0; i < GATES; i++)
      $display("ENABLE GATE %0d %0d %0d", i, window_enabled[i], window_unknown[i]);
  end

endmodule""".splitlines()
    return "\n".join(lines) + "\n"


def parse_log(text, count):
    """Window cycles, frame sets and enabled cycles by gate index, or a reason for failure."""
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return None, "the workload run did not pass"
    windows = re.findall(r"^ENABLE WINDOW (\d+) core cycles over (\d+) frame sets$", text, re.MULTILINE)
    if len(windows) != 1:
        return None, f"{len(windows)} window lines instead of one"
    cycles, frame_sets = (int(value) for value in windows[0])
    if frame_sets < 1 or cycles == 0:
        return None, f"no whole frame set in the window ({cycles} cycles, {frame_sets} frame sets)"

    enabled = {}
    for line in lines:
        if not line.startswith("ENABLE GATE"):
            continue
        match = re.fullmatch(r"ENABLE GATE (\d+) (\d+) (\d+)", line.strip())
        if not match:
            return None, f"unparsed count line '{line}'"
        index, on, unknown = (int(value) for value in match.groups())
        if index >= count or index in enabled:
            return None, f"count line of gate {index} is out of range or repeated"
        if unknown:
            return None, f"gate {index} has an unknown enable in {unknown} cycles"
        if on > cycles:
            return None, f"gate {index} is enabled in {on} of {cycles} cycles"
        enabled[index] = on
    missing = [i for i in range(count) if i not in enabled]
    if missing:
        return None, f"no count line for {len(missing)} gates, the first being gate {missing[0]}"
    return (cycles, frame_sets, enabled), None


def mean_duty(rows):
    bits = sum(row["bits"] for row in rows)
    if not bits:
        return "-"
    return f"{sum(row['duty'] * row['bits'] for row in rows) / bits:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--design", default="eco/design.json", help="design description with the bench files")
    parser.add_argument("--sim", help="simulator command and its options")
    parser.add_argument("--top-option", help="the simulator's option that names the top module")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="table of gates, TSV")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log", help="read this log of an earlier run instead of simulating")
    args = parser.parse_args()

    # Gates, their regions and the flops behind them
    try:
        netlist = Netlist(args.netlist, args.top, read_outputs(args.models))
        gates = [name for name in netlist.order if GATE_MASTERS.match(netlist.instances[name][0])]
        if not gates:
            print(f"FAIL: no clock gate in {args.netlist}")
            return 1
        rows = [{"gate": gate, "prefix": gate.rpartition("/")[0] or "-", "region": netlist.region(gate),
                 "bits": netlist.flops_behind(gate), "enable": netlist.net(gate, "ENA")} for gate in gates]
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"{len(gates)} clock gates, {sum(row['bits'] for row in rows)} flops behind them, in {args.netlist}")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "gates.tsv", "w") as table:
        for index, row in enumerate(rows):
            table.write(f"{index}\t{row['gate']}\t{row['enable']}\n")

    # Workload run, or an earlier log
    if args.log:
        log = pathlib.Path(args.log)
    else:
        if not args.sim or not args.top_option:
            print("FAIL: a run needs --sim and --top-option, or --log")
            return 1
        try:
            bench = json.loads(pathlib.Path(args.design).read_text())["bench"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: no bench files in {args.design} ({error})")
            return 1
        references = [netlist.instances[gate][1] for gate in gates]
        (work / f"{WRAPPER}.sv").write_text(wrapper(gates, references))
        command = (shlex.split(args.sim) + args.models + [args.netlist] + bench["files"]
                   + [str(work / f"{WRAPPER}.sv"), args.top_option, WRAPPER] + shlex.split(args.plusargs))
        (work / "command.txt").write_text(shlex.join(command) + "\n")
        log = work / "sim.log"
        started = time.monotonic()
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL: the simulator did not finish ({error})")
            return 1
        print(f"simulation took {time.monotonic() - started:.0f} s, log {log}")
        if result.returncode != 0:
            print(f"FAIL: the simulator exited with {result.returncode}, see {log}")
            return 1

    try:
        text = log.read_text(errors="replace")
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    counts, reason = parse_log(text, len(gates))
    if reason:
        print(f"FAIL: {reason} in {log}")
        return 1
    cycles, frame_sets, enabled = counts

    # Table of gates
    for index, row in enumerate(rows):
        row["enabled"] = enabled[index]
        row["duty"] = enabled[index] / cycles
    with open(args.out, "w") as table:
        table.write("gate\tprefix\tregion\tbits\tenabled_cycles\twindow_cycles\tduty\n")
        for row in rows:
            table.write(f"{row['gate']}\t{row['prefix']}\t{row['region']}\t{row['bits']}\t{row['enabled']}\t"
                        f"{cycles}\t{row['duty']:.4f}\n")

    # Summary by module and by region
    print(f"window of {cycles} core cycles over {frame_sets} frame sets")
    for key in ("prefix", "region"):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row[key]].append(row)
        print(f"{key:24s} {'gates':>5s} {'bits':>6s} {'duty':>7s}")
        for name, group in sorted(groups.items()):
            print(f"{name:24s} {len(group):5d} {sum(row['bits'] for row in group):6d} {mean_duty(group):>7s}")
        print(f"{'total':24s} {len(rows):5d} {sum(row['bits'] for row in rows):6d} {mean_duty(rows):>7s}")
    print(f"table {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
