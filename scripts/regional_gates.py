"""One regional clock gate per region, each clocked from the planned trunk and placed in its region."""

import argparse
import re
import sys

from check_floorplan import read_def

# Gate of each region and the share of the core width (west to east) that the region spans
REGIONS = {
    "u_gate_pfb/u_icg": ("polyphase", 0.0, 0.17),
    "u_gate_subband/u_icg": ("subband", 0.17, 0.54),
    "u_gate_transform/u_icg": ("transform", 0.54, 0.87),
    "u_gate_output/u_icg": ("output", 0.87, 1.0),
}
# Balancing delay cells of the trunk may stand between a branch and its gate
DELAY_CELL = re.compile(r"^clock_delay_\d+_buffer$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    text = open(args.def_file).read()
    trunk = set(re.findall(r"^\s*- (\S+) .*\+ NONDEFAULTRULE clock_trunk", text, re.MULTILINE))
    if not trunk:
        print("regional-gates: FAIL: no net with the trunk's rule")
        return 1
    plain = {name.replace("\\", ""): name for name in design["components"]}
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance.replace("\\", ""), pin)] = net
            if pin in ("Y", "GCLK", "Q", "QN"):
                driver_of[net] = instance.replace("\\", "")
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] * row[4] for row in rows)

    faults = []
    gates = sorted(name for name, component in plain.items()
                   if name.startswith("u_gate_") and name.endswith("/u_icg"))
    if sorted(REGIONS) != gates:
        faults.append(f"regional gates {gates}, expected {sorted(REGIONS)}")
    for gate, (region, low, high) in REGIONS.items():
        if gate not in plain:
            continue
        x, y, _ = design["components"][plain[gate]]["place"]
        fraction = (x - core_x0) / (core_x1 - core_x0)
        net = net_of.get((gate, "CLK"))
        delays = 0
        while net is not None and net not in trunk and DELAY_CELL.match(driver_of.get(net, "")):
            delays += 1
            net = net_of.get((driver_of[net], "A"))
        on_trunk = net in trunk
        print(f"{region:10s} {gate:24s} at ({x / design['units']:.2f}, {y / design['units']:.2f}) um, "
              f"{100 * fraction:.1f}% of the width, clock from {net}"
              + (f" through {delays} balancing delay cells" if delays else ""))
        if not low <= fraction < high:
            faults.append(f"{gate} lies outside the {region} region")
        if not on_trunk:
            faults.append(f"{gate} is not clocked from the trunk")
    for fault in faults:
        print(f"regional-gates: FAIL: {fault}")
    if faults:
        return 1
    print("regional-gates: one gate per region, each clocked from the trunk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
