"""Spare groups of release 2.1: a grid over the placed flops, and a site for every spare cell by query."""

import argparse
import bisect
import glob
import gzip
import json
import math
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from clock_trace import ClockNetwork  # noqa: E402

# One group: the kinds that a functional change needs, all RVT, with its own tie cells
GROUP_MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 1),
    ("xor2", "XOR2xp5_ASAP7_75t_R", 1),
    ("aoi22", "AOI22xp5_ASAP7_75t_R", 1),
    ("aoi21", "AOI21xp5_ASAP7_75t_R", 1),
    ("oai21", "OAI21xp5_ASAP7_75t_R", 2),
    ("nand3", "NAND3xp33_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("nand2", "NAND2xp5_ASAP7_75t_R", 2),
    ("nor2", "NOR2xp33_ASAP7_75t_R", 2),
    ("inv", "INVx1_ASAP7_75t_R", 3),
]
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
# Inputs held high: those of the NAND and AND-OR kinds; every other input, and the flop's D, SI, SE and CLK, low
HIGH_KINDS = {"nand2", "nand3", "aoi21", "aoi22"}
PREFIX = "spare_"

QUERY_LAYERS = ("M1", "V1", "M2")
SUPPLY_NETS = {"VDD", "VSS"}
TILE = 2000


def read_lef_shapes(lef_files, masters):
    """Pin and obstruction rectangles of the given masters on the query layers, in database units."""
    shapes = {}
    for path in lef_files:
        text = pathlib.Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            if name not in masters:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            cell = {"width": round(float(size.group(1)) * 1000), "height": round(float(size.group(2)) * 1000),
                    "pins": {}, "obstructions": []}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                cell["pins"][pin] = {"direction": direction.group(1) if direction else "INPUT",
                                     "rects": layer_rects(pin_body)}
            obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
            if obstruction:
                cell["obstructions"] = layer_rects(obstruction.group(1))
            shapes[name] = cell
    missing = set(masters) - set(shapes)
    if missing:
        raise ValueError(f"no LEF for {', '.join(sorted(missing))}")
    return shapes


def layer_rects(text):
    rects = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
        if match and layer in QUERY_LAYERS:
            rects.append((layer, *[round(float(value) * 1000) for value in match.groups()]))
    return rects


def leakage_ss(liberty_dir, masters):
    """Leakage of each master at SS, in mW, from the RVT Liberty files: the groups without a state."""
    leakage = {}
    for path in glob.glob(f"{liberty_dir}/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}[unit.group(1)]
        blocks = re.split(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.MULTILINE)
        for name, body in zip(blocks[1::2], blocks[2::2]):
            if name not in masters:
                continue
            values = [float(value) for value, when in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)\s*;\s*(when)?", body) if not when]
            if not values:
                raise ValueError(f"{name} has no leakage without a state in {path}")
            leakage[name] = sum(values) * scale
    missing = set(masters) - set(leakage)
    if missing:
        raise ValueError(f"no leakage for {', '.join(sorted(missing))}")
    return leakage


def read_dump(path):
    """Cells, trunk shapes and query-layer shapes written by the router's dump."""
    cells = {}
    shapes = {layer: defaultdict(list) for layer in QUERY_LAYERS}
    trunk = []
    for line in open(path):
        fields = line.split()
        kind = fields[0]
        if kind == "inst":
            name = fields[1].strip("{}")
            cells[name] = {"master": fields[2], "box": tuple(int(value) for value in fields[3:7]),
                           "orient": fields[7], "type": fields[8]}
            continue
        layer = fields[1]
        box = tuple(int(value) for value in fields[2:6])
        net = fields[6].strip("{}")
        if kind == "trunk":
            trunk.append(box)
        if layer in shapes:
            for tile_x in range(box[0] // TILE, box[2] // TILE + 1):
                for tile_y in range(box[1] // TILE, box[3] // TILE + 1):
                    shapes[layer][(tile_x, tile_y)].append((box, net))
    return cells, shapes, trunk


def read_rows(def_path):
    rows = []
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", line)
            if match:
                x, y, orient, count, step = match.groups()
                rows.append({"x": int(x), "y": int(y), "orient": orient, "count": int(count), "step": int(step)})
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        raise ValueError(f"no rows in {def_path}")
    return rows


def placed_rects(cell, x, y, orient, height):
    """The cell's query-layer rectangles at a site, supply pins left out, and its signal pin rectangles."""
    def place(rect):
        layer, x0, y0, x1, y1 = rect
        if orient == "FS":
            y0, y1 = height - y1, height - y0
        elif orient != "N":
            raise ValueError(f"row orientation {orient} is not handled")
        return layer, x + x0, y + y0, x + x1, y + y1

    rects = [place(rect) for rect in cell["obstructions"]]
    pins = []
    for pin, data in cell["pins"].items():
        if pin in SUPPLY_NETS:
            continue
        placed = [place(rect) for rect in data["rects"]]
        rects += placed
        pins += [rect for rect in placed if rect[0] == "M1"]
    return rects, pins


def clashes(shapes, rects, spacing):
    for layer, x0, y0, x1, y1 in rects:
        space_x, space_y = spacing[layer] if isinstance(spacing, dict) else (spacing, spacing)
        grown = (x0 - space_x, y0 - space_y, x1 + space_x, y1 + space_y)
        for tile_x in range(grown[0] // TILE, grown[2] // TILE + 1):
            for tile_y in range(grown[1] // TILE, grown[3] // TILE + 1):
                for box, _ in shapes[layer].get((tile_x, tile_y), ()):
                    if box[0] < grown[2] and grown[0] < box[2] and box[1] < grown[3] and grown[1] < box[3]:
                        return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--dump", required=True, help="cells and shapes written by flow/spare_shapes.tcl")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--pitch", type=float, default=17.0, help="grid pitch in y, half the pitch in x, um")
    parser.add_argument("--reach", type=float, default=20.0, help="largest flop to group distance, um (Manhattan)")
    parser.add_argument("--margin", type=float, default=3.0, help="room kept for the spread of a group, um")
    parser.add_argument("--search", type=float, default=10.0, help="largest distance of a cell from its grid point")
    parser.add_argument("--trunk-keepout", type=float, default=1.0, help="room kept around the trunk, um")
    parser.add_argument("--spacing", type=int, default=18, help="clearance to existing shapes, database units")
    parser.add_argument("--m2-end-spacing", type=int, default=40,
                        help="clearance of a cell's own M2 shapes along the track, which also keeps M2's end-of-line "
                             "keep-out and end-to-end spacing")
    parser.add_argument("--placements", required=True, help="spare cells with sites and tie nets, for the router")
    parser.add_argument("--summary", required=True, help="figures of the plan, JSON")
    args = parser.parse_args()

    masters = [master for _, master, _ in GROUP_MIX] + [TIE_LOW, TIE_HIGH]
    lef_files = glob.glob(f"{args.lef_dir}/asap7sc7p5t_28_R_1x_*.lef")
    library = read_lef_shapes(lef_files, masters)
    leakage = leakage_ss(args.liberty_dir, masters)
    cells, shapes, trunk = read_dump(args.dump)
    rows = read_rows(args.def_path)
    row_height = library[TIE_LOW]["height"]
    site = rows[0]["step"]

    # Flops of clk_core and clk_smp, by the clock trace of the layout
    network = ClockNetwork(args.def_path, args.lef_dir)
    flops = {}
    for port in ("clk_core", "clk_smp"):
        sinks, _ = network.trace(port)
        for sink in sinks:
            if sink["kind"] != "flop":
                continue
            box = cells[sink["instance"]]["box"]
            flops[sink["instance"]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, port)
    if not flops:
        raise ValueError("no clk_core or clk_smp flops traced")

    # Free sites: every row site that no cell but fill covers
    occupied = defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] in ("BLOCK", "CORE_SPACER"):
            continue
        occupied[cell["box"][1]].append((cell["box"][0], cell["box"][2]))
    row_index = defaultdict(list)
    for row in rows:
        row_index[row["y"]].append(row)
    for spans in occupied.values():
        spans.sort()

    keepout = [(box[0] - round(args.trunk_keepout * 1000), box[1] - round(args.trunk_keepout * 1000),
                box[2] + round(args.trunk_keepout * 1000), box[3] + round(args.trunk_keepout * 1000)) for box in trunk]

    def in_keepout(x0, y0, x1, y1):
        return any(box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3] for box in keepout)

    def free(y, x0, x1):
        if not any(row["x"] <= x0 and x1 <= row["x"] + row["count"] * row["step"] for row in row_index[y]):
            return False
        spans = occupied[y]
        index = bisect.bisect_left(spans, (x1,))
        return not any(start < x1 and x0 < end for start, end in spans[max(0, index - 16):index])

    # Grid over the rows: offset chosen to cover the flops with the fewest points
    core_x0 = min(row["x"] for row in rows)
    core_x1 = max(row["x"] + row["count"] * row["step"] for row in rows)
    core_y0 = min(row["y"] for row in rows)
    core_y1 = max(row["y"] for row in rows) + row_height
    pitch = round(args.pitch * 1000)
    reach = round((args.reach - args.margin) * 1000)
    row_ys = sorted(row_index)

    def legal_point(x, y, limit):
        """The nearest row point outside the keep-out with room for a group, within the limit."""
        for distance in range(0, limit + 1, 250):
            low = bisect.bisect_left(row_ys, y - distance - row_height)
            high = bisect.bisect_right(row_ys, y + distance)
            for row_y in row_ys[low:high]:
                dy = abs(row_y + row_height // 2 - y)
                if dy > distance:
                    continue
                for x_try in {x - (distance - dy) // 250 * 250, x + (distance - dy) // 250 * 250}:
                    for row in row_index[row_y]:
                        if row["x"] + 1000 <= x_try <= row["x"] + row["count"] * row["step"] - 1000 and \
                                not in_keepout(x_try - 1000, row_y, x_try + 1000, row_y + row_height):
                            return x_try, row_y + row_height // 2
        return None

    def covered(points):
        hits = set()
        for name, (fx, fy, _) in flops.items():
            if any(abs(fx - px) + abs(fy - py) <= reach for px, py in points):
                hits.add(name)
        return hits

    # A staggered grid covers the plane with Manhattan diamonds: points a pitch apart in y, two pitches in x,
    # every other line shifted by one pitch
    best_grid = None
    for offset_x in range(0, 2 * pitch, pitch // 3):
        for offset_y in range(0, pitch, pitch // 3):
            points = []
            for line, gy in enumerate(range(core_y0 + offset_y, core_y1, pitch)):
                for gx in range(core_x0 + offset_x + (pitch if line % 2 else 0) - 2 * pitch, core_x1, 2 * pitch):
                    point = legal_point(gx, gy, round(args.search * 1000))
                    if point and any(abs(fx - point[0]) + abs(fy - point[1]) <= reach
                                     for fx, fy, _ in flops.values()):
                        points.append(point)
            hits = covered(points)
            score = (len(flops) - len(hits), len(points))
            if best_grid is None or score < best_grid[0]:
                best_grid = (score, offset_x, offset_y, points)
    _, offset_x, offset_y, grid = best_grid
    grid_points = len(grid)

    # Points added where flops are still out of reach: greedily, the legal point that takes in most of them,
    # tried at each such flop and at the middle of the others within reach of it
    added = []
    uncovered = set(flops) - covered(grid)
    while uncovered:
        candidates = set()
        for name in uncovered:
            fx, fy, _ = flops[name]
            near = [flops[other] for other in uncovered
                    if abs(flops[other][0] - fx) + abs(flops[other][1] - fy) <= reach]
            for x, y in ((fx, fy), (sum(item[0] for item in near) / len(near), sum(item[1] for item in near) / len(near))):
                point = legal_point(round(x), round(y), reach - 1000)
                if point:
                    candidates.add(point)
        if not candidates:
            raise ValueError(f"{len(uncovered)} flops have no legal spare point within reach")
        point = max(sorted(candidates), key=lambda candidate: sum(
            1 for other in uncovered
            if abs(flops[other][0] - candidate[0]) + abs(flops[other][1] - candidate[1]) <= reach))
        taken = {other for other in uncovered
                 if abs(flops[other][0] - point[0]) + abs(flops[other][1] - point[1]) <= reach}
        if not taken:
            raise ValueError(f"{len(uncovered)} flops have no legal spare point within reach")
        grid.append(point)
        added.append(point)
        uncovered -= taken

    # Sites by query: each cell at the nearest free site whose shapes clear the existing ones
    placements = []
    groups = []
    strict_misses = 0
    far_cells = 0
    search = round(args.search * 1000)
    for number, (gx, gy) in enumerate(sorted(grid, key=lambda point: (point[0], point[1])), start=1):
        group = f"g{number:02d}"
        members = []
        kinds = [(kind, master, index) for kind, master, count in GROUP_MIX for index in range(1, count + 1)]
        kinds += [("tielo", TIE_LOW, 1), ("tiehi", TIE_HIGH, 1)]
        counts_of_kind = {kind: count for kind, _, count in GROUP_MIX} | {"tielo": 1, "tiehi": 1}
        for kind, master, index in kinds:
            cell = library[master]
            width = cell["width"]
            chosen = None
            # A cell that finds no site near its point, most often the flop with its M2 shapes, looks twice as far
            for limit in (search, 2 * search):
                candidates = []
                for row_y in row_ys:
                    if abs(row_y - gy) > limit:
                        continue
                    for row in row_index[row_y]:
                        first = max(0, (gx - limit - width - row["x"]) // site)
                        last = min(row["count"] - width // site, (gx + limit - row["x"]) // site)
                        for step in range(first, last + 1):
                            x = row["x"] + step * site
                            distance = abs(x + width // 2 - gx) + abs(row_y + row_height // 2 - gy)
                            if distance <= limit:
                                candidates.append((distance, x, row_y, row["orient"]))
                candidates.sort()
                for strict in (True, False):
                    for distance, x, y, orient in candidates:
                        if not free(y, x, x + width) or in_keepout(x, y, x + width, y + row_height):
                            continue
                        rects, pins = placed_rects(cell, x, y, orient, row_height)
                        clearance = {"M1": (args.spacing, args.spacing), "V1": (args.spacing, args.spacing),
                                     "M2": (args.m2_end_spacing, args.spacing + 2)}
                        if clashes(shapes, rects, clearance):
                            continue
                        if strict and clashes(shapes, [("M2",) + pin[1:] for pin in pins], args.spacing):
                            continue
                        chosen = (x, y, orient, distance)
                        strict_misses += 0 if strict else 1
                        far_cells += 0 if limit == search else 1
                        break
                    if chosen:
                        break
                if chosen:
                    break
            if chosen is None:
                raise ValueError(f"group {group}: no free site for {kind} within {2 * args.search} um")
            x, y, orient, distance = chosen
            bisect.insort(occupied[y], (x, x + width))
            suffix = f"_{index}" if counts_of_kind[kind] > 1 else ""
            name = f"{PREFIX}{group}_{kind}{suffix}"
            inputs = [pin for pin, data in cell["pins"].items()
                      if data["direction"] == "INPUT" and pin not in SUPPLY_NETS]
            tie = f"{PREFIX}{group}_high" if kind in HIGH_KINDS | {"tiehi"} else f"{PREFIX}{group}_low"
            members.append({"name": name, "master": master, "x": x, "y": y, "orient": orient,
                            "width": width, "inputs": [] if kind.startswith("tie") else inputs, "tie": tie})
        centre_x = sum(member["x"] + member["width"] / 2 for member in members) / len(members)
        centre_y = sum(member["y"] + row_height / 2 for member in members) / len(members)
        groups.append({"group": group, "grid": (gx, gy), "centre": (centre_x, centre_y), "members": members,
                       "moved": abs(centre_x - gx) + abs(centre_y - gy)})
        placements += members

    # Reach of the placed groups, and the figures of the plan
    reach_final = {}
    for name, (fx, fy, _) in flops.items():
        reach_final[name] = min(abs(fx - group["centre"][0]) + abs(fy - group["centre"][1]) for group in groups)
    worst_flop = max(reach_final, key=reach_final.get)
    width_fraction = [(core_x1 - core_x0) * fraction for fraction in (0.17, 0.54, 0.87)]

    def region(x):
        for name, limit in zip(("input", "subband", "transform"), width_fraction):
            if x - core_x0 < limit:
                return name
        return "output"

    with open(args.placements, "w") as stream:
        stream.write("# group region instance master x y orient tie inputs\n")
        for group in groups:
            for member in group["members"]:
                stream.write(" ".join([group["group"], region(group["centre"][0]), member["name"], member["master"],
                                       str(member["x"]), str(member["y"]), member["orient"], member["tie"]]
                                      + member["inputs"]) + "\n")
    counts = defaultdict(int)
    for member in placements:
        counts[member["master"]] += 1
    area = sum(library[master]["width"] * row_height * count for master, count in counts.items()) / 1e6
    summary = {
        "flops": len(flops),
        "flops_clk_core": sum(1 for value in flops.values() if value[2] == "clk_core"),
        "flops_clk_smp": sum(1 for value in flops.values() if value[2] == "clk_smp"),
        "grid_offset_um": [offset_x / 1000, offset_y / 1000],
        "grid_points": grid_points,
        "points_added": len(added),
        "groups": len(groups),
        "cells": len(placements),
        "cells_without_ties": sum(1 for member in placements if not member["name"].endswith(("tielo", "tiehi"))),
        "tie_nets": 2 * len(groups),
        "area_um2": round(area, 3),
        "leakage_ss_mw": round(sum(leakage[master] * count for master, count in counts.items()), 6),
        "cells_by_master": dict(sorted(counts.items())),
        "groups_by_region": {name: sum(1 for group in groups if region(group["centre"][0]) == name)
                             for name in ("input", "subband", "transform", "output")},
        "points_moved": sum(1 for group in groups if group["moved"] > 0),
        "largest_move_um": round(max(group["moved"] for group in groups) / 1000, 3),
        "mean_move_um": round(sum(group["moved"] for group in groups) / len(groups) / 1000, 3),
        "cells_off_strict_query": strict_misses,
        "cells_beyond_search": far_cells,
        "largest_flop_distance_um": round(reach_final[worst_flop] / 1000, 3),
        "farthest_flop": worst_flop,
        "flops_beyond_reach": sum(1 for value in reach_final.values() if value > args.reach * 1000),
    }
    pathlib.Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    for key, value in summary.items():
        if key != "cells_by_master":
            print(f"{key}: {value}")
    if summary["flops_beyond_reach"]:
        print(f"spare-plan: FAIL: {summary['flops_beyond_reach']} flops farther than {args.reach} um from a group")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
