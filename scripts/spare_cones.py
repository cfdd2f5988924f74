#!/usr/bin/env python3
"""Table of a change's register cones, mapped to the spare kinds, against the spare mix of a group."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter
from pathlib import Path

from eco_cones import Netlist, base_name, pin_directions


def parse_mix(words):
    mix = {}
    for word in words:
        kind, _, count = word.partition("=")
        if not count.isdigit():
            raise SystemExit(f"mix entry {word} is not KIND=COUNT")
        mix[kind] = int(count)
    return mix


def cones(netlist, points):
    """Each register's combinational fan-in, back to registers, ports and macros."""
    registers = {base_name(cell): cell for cell in netlist.cells if netlist.is_boundary(cell)}
    result = {}
    for point in points:
        register = point[:-2]
        if register not in registers:
            raise SystemExit(f"no register {register} in {netlist.path}")
        pending = [netlist.cells[registers[register]][1]["D"]]
        seen = set()
        cells = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in netlist.driver:
                raise SystemExit(f"net {net} has no driver")
            cell, pin = netlist.driver[net]
            if cell == "PORT" or netlist.is_boundary(cell):
                continue
            cells.add(cell)
            pending.extend(n for p, n in netlist.cells[cell][1].items() if netlist.driver.get(n) != (cell, p))
        result[register] = cells
    return result


def load(path, directions):
    netlist = Netlist(path, directions, {})
    netlist.path = path
    return netlist


def bus(register):
    return re.sub(r"\[\d+\]", "[*]", register)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the change, mapped to the spare kinds")
    parser.add_argument("--reference", help="netlist of the same change with the full library, for comparison")
    parser.add_argument("--changed", required=True, help="changed and added points")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="KIND=COUNT of one spare group, flop first")
    parser.add_argument("--proposed", nargs="*", default=[], help="KIND=COUNT of a group mix to set beside it")
    parser.add_argument("--title", default="Cones on the spare kinds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mix = parse_mix(args.mix)
    proposed = parse_mix(args.proposed)
    if proposed and set(proposed) != set(mix):
        raise SystemExit("the proposed mix must name the kinds of the mix")
    flop_kind = next(iter(mix))
    directions = pin_directions(args.lef)
    changed = json.loads(Path(args.changed).read_text())
    points = changed["changed"] + changed["added"]
    added = {point[:-2] for point in changed["added"]}
    if not points:
        raise SystemExit("no changed or added register")

    netlist = load(args.netlist, directions)
    by_register = cones(netlist, points)
    union = set().union(*by_register.values())
    kind_of = {cell: netlist.cells[cell][0] for cell in union}
    strays = Counter(kind for kind in kind_of.values() if kind not in mix)
    if strays:
        raise SystemExit("cone cells of kinds that no spare group holds: "
                         + ", ".join(f"{count} {kind}" for kind, count in strays.most_common()))

    counts = Counter(kind_of.values())
    counts[flop_kind] = len(added)
    total = sum(counts.values())
    roots = {}
    for register, cells in by_register.items():
        for cell in cells:
            roots.setdefault(cell, set()).add(register)

    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"The cones of {len(changed['changed'])} changed and {len(added)} new registers, from each data pin "
                 f"back to registers, ports and macros, hold {len(union)} cells in "
                 f"``{args.netlist}``, and each new register takes a spare flop.")
    if args.reference:
        reference = load(args.reference, directions)
        reference_union = set().union(*cones(reference, points).values())
        lines[-1] += (f" The same cones hold {len(reference_union)} cells in ``{args.reference}``, which is mapped "
                      f"to the full library.")
    lines += ["", "By kind", "-------", ""]

    def worth(count, held):
        return math.ceil(count / held) if held else ("-" if not count else "none held")

    rows = []
    for kind in mix:
        row = [kind, counts[kind], f"{100 * counts[kind] / total:.1f}%", mix[kind],
               f"{100 * mix[kind] / sum(mix.values()):.1f}%", worth(counts[kind], mix[kind])]
        if proposed:
            row += [proposed[kind], worth(counts[kind], proposed[kind])]
        rows.append(row)
    worth_all = max(math.ceil(counts[kind] / mix[kind]) for kind in mix if mix[kind])
    row = ["total", total, "100%", sum(mix.values()), "100%", worth_all]
    if proposed:
        row += [sum(proposed.values()), max(math.ceil(counts[kind] / proposed[kind]) for kind in mix if proposed[kind])]
    rows.append(row)
    header = ["Kind", "Cells", "Share", "Per group", "Group share", "Groups' worth"]
    lines += table(header + (["Proposed", "Groups' worth, proposed"] if proposed else []), rows)
    lines += ["", "Per group counts a group's cells of each kind in the mix given, and Proposed in the mix set beside "
              "it. Groups' worth is the number of groups whose cells of that kind the cones use up. The total row "
              "gives the largest, which is what the whole change would take from its region's groups.", ""]

    # Register groups: what the bits share, and what each bit adds
    lines += ["By register group", "-----------------", ""]
    rows = []
    for name in sorted({bus(register) for register in by_register}):
        members = [register for register in by_register if bus(register) == name]
        cells = set().union(*(by_register[register] for register in members))
        private = [[cell for cell in by_register[register] if roots[cell] == {register}] for register in members]
        sizes = [len(part) for part in private]
        own = Counter(kind_of[cell] for part in private for cell in part)
        kinds = " ".join(f"{kind.split('_')[0]} {count / len(members):.3g}" for kind, count in own.most_common())
        rows.append([name, len(members), len(cells), len(cells - {c for part in private for c in part}),
                     f"{min(sizes)} to {max(sizes)}" if min(sizes) != max(sizes) else sizes[0], kinds or "-"])
    lines += table(["Registers", "Bits", "Cells", "Shared", "Own cells a bit", "Own cells a bit, by kind"], rows)
    lines += ["", "Shared cells feed more than one register of the change; a bit's own cells feed that register "
              "alone.", ""]

    # One register's whole cone, as the change copies it
    lines += ["Cone of one register", "--------------------", ""]
    sizes = [len(cells) + (register in added) for register, cells in by_register.items()]
    lines.append(f"A register's whole cone holds {statistics.median(sizes):g} cells at the median, "
                 f"{percentile(sizes, 0.9)} at the 90th percentile and {max(sizes)} at most. The columns for one "
                 f"and two groups give the count a group must hold so that the cells of the median cone are found "
                 f"in the group next to the register, or in the two nearest.")
    lines.append("")
    rows = []
    short = []
    short_proposed = []
    for kind in mix:
        values = [sum(1 for cell in cells if kind_of[cell] == kind) + (kind == flop_kind and register in added)
                  for register, cells in by_register.items()]
        median = statistics.median(values)
        two = math.ceil(median / 2)
        if two > mix[kind]:
            short.append(kind)
        if proposed and two > proposed[kind]:
            short_proposed.append(kind)
        rows.append([kind, f"{median:g}", percentile(values, 0.9), max(values), math.ceil(median), two, mix[kind]]
                    + ([proposed[kind]] if proposed else []))
    header = ["Kind", "Median", "90th", "Most", "One group", "Two groups", "Per group"]
    lines += table(header + (["Proposed"] if proposed else []), rows)
    lines += ["", "Kinds that two groups of the mix do not cover for the median cone: "
              + (", ".join(short) if short else "none") + "."]
    if proposed:
        lines += ["Kinds that two groups of the proposed mix do not cover: "
                  + (", ".join(short_proposed) if short_proposed else "none") + "."]
    lines.append("")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"Spare cones: {len(union)} cells in the cones of {len(by_register)} registers, {worth_all} groups' worth; "
          f"short for the median cone: {' '.join(short) or 'none'}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
