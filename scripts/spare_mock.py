#!/usr/bin/env python3
"""Stand-in spare groups on a routed DEF, with their map, to try the spare assignment without release 2.1.

Groups stand on a grid, each input on its group's TIEHI net (NAND and AOI kinds) or TIELO net. The positions are
not legal sites."""

import argparse
import csv
import re
from pathlib import Path

from eco_cones import pin_directions
from spare_assign import macro_sizes

SHORT = re.compile(r"^([A-Z]+\d*)")
HIGH = re.compile(r"^(NAND|AOI)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to add the groups to")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="KIND=COUNT of one group")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--pitch", type=float, default=20.0, help="grid pitch in um")
    parser.add_argument("--used", nargs="*", default=[], help="spare instances to show as used")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-map", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    sizes = macro_sizes(args.lef)
    mix = [(word.split("=")[0], int(word.split("=")[1])) for word in args.mix]
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    row_height = round(sizes[args.tie_low][1] * units)

    # Macro outlines and a halo, which the grid skips
    blocked = []
    for _, master, x, y in re.findall(r"^\s*- (\S+) (fake\w+) \+ FIXED \( (\d+) (\d+) \)", text, re.M):
        width, height = sizes[master]
        halo = 2 * units
        blocked.append((int(x) - halo, int(y) - halo, int(x) + width * units + halo, int(y) + height * units + halo))

    pitch = round(args.pitch * units)
    components = []
    nets = []
    rows = []
    group = 0
    step = pitch // 10
    for cell_y in range(die[1], die[3] - pitch // 2, pitch):
        for cell_x in range(die[0], die[2] - pitch // 2, pitch):
            # The free point of the grid cell nearest its centre, so that groups stand beside the macros too
            points = [(cell_x + dx, cell_y + dy) for dx in range(step, pitch, step) for dy in range(step, pitch, step)]
            points = [(x, y - y % row_height) for x, y in points
                      if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in blocked)]
            if not points:
                continue
            centre = (cell_x + pitch // 2, cell_y + pitch // 2)
            x, y = min(points, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))
            region = "west" if x < die[2] / 3 else "middle" if x < 2 * die[2] / 3 else "east"
            place = x
            ties = {}
            for kind in (args.tie_low, args.tie_high):
                name = f"spare_g{group}_{'tielo' if kind == args.tie_low else 'tiehi'}"
                components.append(f"    - {name} {kind} + PLACED ( {place} {y} ) N ;")
                rows.append([f"g{group}", region, f"{place / units:.3f}", f"{y / units:.3f}", name, kind, "tie"])
                ties[kind] = name
                place += round(sizes[kind][0] * units)
            tie_pins = {args.tie_low: [f"( {ties[args.tie_low]} L )"],
                        args.tie_high: [f"( {ties[args.tie_high]} H )"]}
            for kind, count in mix:
                short = SHORT.match(kind).group(1).lower()
                for index in range(count):
                    name = f"spare_g{group}_{short}_{index}"
                    components.append(f"    - {name} {kind} + PLACED ( {place} {y} ) N ;")
                    rows.append([f"g{group}", region, f"{place / units:.3f}", f"{y / units:.3f}", name, kind,
                                 "used" if name in args.used else "unused"])
                    place += round(sizes[kind][0] * units)
                    inputs = [pin for pin, direction in directions[kind].items() if direction == "INPUT"]
                    if name in args.used:
                        nets.append(f"    - mock_used_{name} " + " ".join(f"( {name} {pin} )" for pin in inputs)
                                    + " + USE SIGNAL ;")
                    else:
                        tie = args.tie_high if HIGH.match(kind) else args.tie_low
                        tie_pins[tie] += [f"( {name} {pin} )" for pin in inputs]
            for tie, pins in tie_pins.items():
                nets.append(f"    - {ties[tie]}_net " + " ".join(pins) + " + USE SIGNAL ;")
            group += 1

    def grow(section, lines, body):
        count = int(re.search(rf"^{section} (\d+) ;", body, re.M).group(1))
        body = re.sub(rf"^{section} \d+ ;", f"{section} {count + len(lines)} ;", body, count=1, flags=re.M)
        return body.replace(f"\nEND {section}\n", "\n" + "\n".join(lines) + f"\nEND {section}\n", 1)

    text = grow("COMPONENTS", components, text)
    text = grow("NETS", nets, text)
    Path(args.out_def).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_def).write_text(text)
    with open(args.out_map, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "region", "x_um", "y_um", "instance", "master", "use"])
        writer.writerows(rows)
    print(f"Mock spares: {group} groups, {len(rows)} cells, {len(args.used)} shown as used")


if __name__ == "__main__":
    main()
