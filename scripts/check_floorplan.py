#!/usr/bin/env python3
"""Hold the placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import pathlib
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.10

# Pin sides from the port table
PORT_SIDES = {
    "south": ["clk_core", "rst_core_n"],
    "west": ["clk_smp", "rst_smp_n", "smp_data", "smp_valid", "smp_sync"],
    "east": ["out_data", "out_valid", "out_subband", "out_frame", "out_offset"],
    "north": ["clk_ring", "rst_ring_n", "ring_in_data", "ring_in_valid", "ring_out_data", "ring_out_valid",
              "clk_scan", "scan_en", "scan_mode", "scan_in", "scan_out"],
}


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"DEF has no {section} section")
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    for item in statements(text, "COMPONENTS"):
        head = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", item)
        if len(head) < 3 or (not place and "+" in item):
            raise ValueError(f"unparsed component: {item[:80]}")
        position = (int(place.group(2)), int(place.group(3)), place.group(4)) if place and place.group(2) else None
        status = place.group(1) if place else "UNPLACED"
        design["components"][head[1]] = {"master": head[2], "status": status, "place": position}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)), int(place.group(2))) if place else None)
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    if blockages:
        for item in re.split(r";\s*\n", blockages.group(1)):
            if "PLACEMENT" in item and "SOFT" not in item and "PARTIAL" not in item:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                    design["blockages"].append([int(value) for value in box])
    return design


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        text = pathlib.Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), bool(block))
    return sizes


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def core_box(design, settings):
    margin = round(float(settings["core_margin"]) * design["units"])
    die = design["die"]
    return [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]


def check_outline(design, settings):
    units = design["units"]
    margin = float(settings["core_margin"])
    width = float(settings["core_width"]) + 2 * margin
    height = float(settings["core_height"]) + 2 * margin
    die = design["die"]
    found = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    print(f"die {found[0]:.2f} x {found[1]:.2f} um (frozen outline {width:.2f} x {height:.2f} um)")
    if abs(found[0] - width) > 1e-3 or abs(found[1] - height) > 1e-3:
        return [f"die {found[0]:.2f} x {found[1]:.2f} um is not the frozen outline"]
    return []


def check_utilization(design, sizes, settings):
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design["units"] ** 2
    used = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise ValueError(f"no LEF size for {component['master']}")
        width, height, _ = sizes[component["master"]]
        used += width * height
    utilization = used / core_area
    print(f"utilization at the start of placement: {100 * utilization:.2f}% "
          f"(target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        return [f"utilization {100 * utilization:.2f}% is off the target"]
    return []


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        width, height, block = sizes[component["master"]]
        if not block:
            continue
        if component["place"] is None:
            boxes[name] = None
            continue
        x, y, orientation = component["place"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + round(width * design["units"]), y + round(height * design["units"]), orientation,
                       component["status"])
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(design, sizes, settings):
    faults = []
    halo_x = round(float(settings["macro_halo_x"]) * design["units"])
    halo_y = round(float(settings["macro_halo_y"]) * design["units"])
    row_height = round(float(settings["row_height"]) * design["units"])
    boxes = macro_boxes(design, sizes)
    if len(boxes) != 12:
        faults.append(f"{len(boxes)} macros, 12 expected")
    for name, box in boxes.items():
        if box is None:
            faults.append(f"macro {name} is not placed")
            continue
        if box[4] not in MACRO_ORIENTATIONS:
            faults.append(f"macro {name} has orientation {box[4]}, not R0 or MY")
        if box[5] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"macro {name} is {box[5]}, not fixed")
        halo = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        for row in design["rows"]:
            x, y, count_x, count_y, step_x, _ = row
            row_box = (x, y, x + count_x * step_x, y + row_height)
            if overlaps(row_box, halo):
                faults.append(f"a row at ({x}, {y}) enters the halo of {name}")
                break
        if not any(blockage[0] <= halo[0] and blockage[1] <= halo[1] and blockage[2] >= halo[2]
                   and blockage[3] >= halo[3] for blockage in design["blockages"]):
            faults.append(f"macro {name} has no placement blockage over its halo")
    print(f"macros: {len(boxes)} checked for orientation, halos and blockages")
    return faults


def check_pins(design):
    faults = []
    x0, y0, x1, y1 = design["die"]
    sides = {}
    for side, ports in PORT_SIDES.items():
        for port in ports:
            sides[port] = side
    checked = 0
    for name, (layer, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        base = name.split("[")[0]
        if base not in sides:
            faults.append(f"port {name} is not in the port table")
            continue
        if place is None:
            faults.append(f"port {name} has no pin")
            continue
        x, y = place
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        if side != sides[base]:
            faults.append(f"port {name} is on the {side} edge, the port table puts it {sides[base]}")
        checked += 1
    print(f"pins: {checked} checked against the port table")
    return faults


def check_layers(design, settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            faults.append(f"{key} {settings[key]} leaves M1 to M7")
    print(f"routing layers: signals {settings['signal_layers']}, clocks {settings['clock_layers']}")
    return faults


def check_scan(design, settings):
    faults = []
    components = design["components"]
    flops = {name for name, component in components.items() if re.match(r"(DFF|SDF)", component["master"])}
    plain = [name for name in flops if not components[name]["master"].startswith("SDFH")]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")

    # Nets by their loads, and the outputs of flops, lockup latches and buffers that repair put on the chains
    loads = {}
    output = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            if pin in ("QN", "Q", "Y"):
                output[instance] = net

    def next_flops(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            if instance in flops and pin == "SI":
                found.append(instance)
            elif instance in components and re.match(r"(BUF|INV|HB|DLL)", components[instance]["master"]) \
                    and pin in ("A", "D") and instance not in seen:
                seen.add(instance)
                found += next_flops(output.get(instance), seen)
        return found

    port_nets = {pin: net for net, connections in design["nets"].items()
                 for instance, pin in connections if instance == "PIN"}
    starts = [next_flops(port_nets.get(f"scan_in[{bit}]"), set()) for bit in range(SCAN_CHAINS)]
    if not any(starts):
        print(f"scan: {len(flops)} scan flops, chains not stitched yet")
        return faults
    lengths = []
    visited = set()
    for first in starts:
        length = 0
        current = first
        while len(current) == 1 and current[0] not in visited:
            visited.add(current[0])
            length += 1
            current = next_flops(output.get(current[0]), set())
        if len(current) > 1:
            faults.append(f"a chain forks after {length} flops")
        lengths.append(length)
    if sum(lengths) != len(flops):
        faults.append(f"chains hold {sum(lengths)} of {len(flops)} scan flops")
    if max(lengths) - min(lengths) > CHAIN_BALANCE * max(lengths):
        faults.append(f"chains are unbalanced: {lengths}")
    print(f"scan: chain lengths {lengths}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_sizes(args.lef_dir)
        start = read_def(args.floorplan_def)
        placed = read_def(args.placed_def)
        faults = check_outline(start, settings)
        faults += check_utilization(start, sizes, settings)
        faults += check_macros(placed, sizes, settings)
        faults += check_pins(placed)
        faults += check_layers(placed, settings)
        faults += check_scan(placed, settings)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL: {error!r}")
        return 1
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"floorplan checks: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
