#!/usr/bin/env python3
"""Checks of a metal-only edit list, and the edit list applied to a synthesized netlist for its proof."""

import argparse
import json
import re
import sys
from pathlib import Path

from eco_cones import base_name


def read_edits(path):
    edits = []
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            edits.append(split_words(line))
    return edits


def split_words(line):
    """A line of the edit list as Tcl reads it: words, with braces grouping."""
    words = []
    depth = 0
    word = ""
    for char in line:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char == " " and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise SystemExit(f"unbalanced braces in edit line: {line}")
    if word:
        words.append(word)
    return words


def check(args):
    edits = read_edits(args.edits)
    kinds = set(args.kinds)
    problems = []
    cells = 0
    for edit in edits:
        if edit[0] == "cell":
            cells += 1
            if edit[2] not in kinds:
                problems.append(f"cell {edit[1]} is a {edit[2]}, which no spare group holds")
        elif edit[0] == "register":
            if edit[2] not in kinds:
                problems.append(f"new register {edit[1]} is a {edit[2]}, which no spare group holds")
    changed = sorted(edit[1] for edit in edits if edit[0] == "data")
    if args.expect is not None and changed != sorted(args.expect):
        named = " ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
        problems.append(f"the change reaches {named or 'no register'}, not {' '.join(sorted(args.expect))}")
    if not changed:
        problems.append("the edit list changes no register")
    for problem in problems:
        print(f"spare edits: {problem}", file=sys.stderr)
    if problems:
        raise SystemExit(f"spare edits: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in "
                         f"{args.edits}")
    print(f"spare edits: {cells} cells of spare kinds, registers changed: {' '.join(changed)}")


def proved(args):
    result = json.loads(Path(args.changed).read_text())
    left = result["changed"] + result["added"] + result["removed"]
    if left:
        raise SystemExit(f"spare edits: FAIL, the edited netlist still differs at {' '.join(left)}")
    print(f"spare edits: the edited netlist equals the change's at all {result['points_new']} compare points")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else f"\\{name} "


def apply(args):
    edits = read_edits(args.edits)
    text = Path(args.netlist).read_text()
    header_end = text.index(");") + 2
    blocks = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[header_end:], re.M | re.S):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        blocks[base_name(name)] = (name, pins, match.start() + header_end, match.end() + header_end)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text[header_end:], re.M):
        ports.update(name.strip() for name in names.split(","))

    def net_of(target):
        words = target.split()
        if words[0] == "net":
            return words[1], True
        if words[0] == "pin":
            if words[1] not in blocks or words[2] not in blocks[words[1]][1]:
                raise SystemExit(f"no pin {words[2]} of {words[1]} in {args.netlist}")
            net = blocks[words[1]][1][words[2]].strip()
            return net + " " if net.startswith("\\") else net, False
        if words[0] == "port":
            if words[1].split("[")[0] not in ports:
                raise SystemExit(f"no port {words[1]} in {args.netlist}")
            return words[1], False
        raise SystemExit(f"unknown target {target}")

    new_nets = set()
    cells = {}
    for edit in edits:
        if edit[0] == "register":
            raise SystemExit(f"new register {edit[1]}: a spare flop is wired by the layout, not by this proof")
        if edit[0] == "cell":
            cells[edit[1]] = (edit[2], [])
        elif edit[0] == "connect":
            net, new = net_of(edit[3])
            if new:
                new_nets.add(net)
            cells[edit[1]][1].append(f".{edit[2]}({escaped(net) if new else net})")

    # Data pins, from the end of the text so that earlier offsets hold
    rewires = []
    for edit in edits:
        if edit[0] != "data":
            continue
        if edit[1] not in blocks:
            raise SystemExit(f"no register {edit[1]} in {args.netlist}")
        net, new = net_of(edit[2])
        rewires.append((blocks[edit[1]], escaped(net) if new else net))
    for (name, pins, start, end), net in sorted(rewires, key=lambda item: -item[0][2]):
        block, count = re.subn(r"\.D\([^()]*\)", f".D({net})", text[start:end], count=1)
        if count != 1:
            raise SystemExit(f"register {name} has no data pin")
        text = text[:start] + block + text[end:]

    body = "".join(f"  {master} {escaped(name)}({', '.join(pins)});\n" for name, (master, pins) in cells.items())
    wires = "".join(f"  wire {escaped(net)};\n" for net in sorted(new_nets))
    end = text.rindex("endmodule")
    text = text[:header_end] + "\n" + wires + text[header_end:end] + body + text[end:]
    Path(args.out).write_text(text)
    print(f"spare edits: {len(cells)} cells and {len(rewires)} data pins applied to {args.netlist}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="every cell of a spare kind, and the expected registers")
    check_parser.add_argument("--edits", required=True)
    check_parser.add_argument("--kinds", nargs="+", required=True)
    check_parser.add_argument("--expect", nargs="*", help="registers whose data pins the change must reach")
    apply_parser = commands.add_parser("apply", help="the edit list applied to a netlist")
    apply_parser.add_argument("--edits", required=True)
    apply_parser.add_argument("--netlist", required=True, help="synthesized netlist of the release before")
    apply_parser.add_argument("--out", required=True)
    proved_parser = commands.add_parser("proved", help="no point left changed after the edits")
    proved_parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    {"check": check, "apply": apply, "proved": proved}[args.command](args)


if __name__ == "__main__":
    main()
