#!/usr/bin/env python3
"""Hold the pins of the hand-off abstract to the port table of the interface."""

import argparse
import pathlib
import re
import sys

DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
SUPPLIES = {"VDD": ("INOUT", "POWER"), "VSS": ("INOUT", "GROUND")}

# A clock port's meaning opens by naming the clock, as in "Core clock, 1.024 GHz"
CLOCK_MEANING = re.compile(r"^[A-Z][a-z]*( [a-z]+)* clock,")


def table_rows(text, section):
    match = re.search(rf"^{section}\n-+\n", text, re.MULTILINE)
    if not match:
        raise ValueError(f"interface has no {section} section")
    lines = text[match.end():].splitlines()
    start = next((number for number, line in enumerate(lines) if line.startswith(".. list-table::")), None)
    if start is None:
        raise ValueError(f"interface has no table in its {section} section")
    table = []
    for line in lines[start + 1:]:
        if line and not line[0].isspace():
            break
        table.append(line)
    rows = []
    for row in re.split(r"^   \* ", "\n".join(table), flags=re.MULTILINE)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"^     - |^- ", row, flags=re.MULTILINE)]
        rows.append([cell for cell in cells if cell])
    return rows


def expected_pins(interface):
    rows = table_rows(pathlib.Path(interface).read_text(), "Ports")
    if not rows or rows[0][:4] != ["Edge", "Port", "Dir", "Width"]:
        raise ValueError("port table has no Edge, Port, Dir and Width columns")
    pins = {}
    for edge, ports, directions, widths, meaning in rows[1:]:
        ports = re.findall(r"``(\w+)``", ports)
        directions = [word.strip() for word in directions.split(",")]
        widths = [int(word) for word in widths.split(",")]
        if len(directions) == 1:
            directions *= len(ports)
        if len(ports) != len(directions) or len(ports) != len(widths):
            raise ValueError(f"port row {ports} does not give one direction and width a port")
        use = "CLOCK" if CLOCK_MEANING.match(meaning) else "SIGNAL"
        for port, direction, width in zip(ports, directions, widths):
            names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for name in names:
                pins[name] = (DIRECTIONS[direction], use)
    pins.update(SUPPLIES)
    return pins


def lef_pins(lef):
    text = pathlib.Path(lef).read_text()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.MULTILINE | re.DOTALL):
        direction = re.search(r"^    DIRECTION (\w+) ;", body, re.MULTILINE)
        use = re.search(r"^    USE (\w+) ;", body, re.MULTILINE)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None)
    if not pins:
        raise ValueError(f"{lef} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", required=True)
    args = parser.parse_args()

    expected = expected_pins(args.interface)
    found = lef_pins(args.lef)
    faults = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            faults.append(f"{name} is in the port table but not in the abstract")
        elif name not in expected:
            faults.append(f"{name} is in the abstract but not in the port table")
        elif found[name] != expected[name]:
            faults.append(f"{name} is {' '.join(map(str, found[name]))}, the port table gives {' '.join(expected[name])}")

    if faults:
        print(f"{args.lef}: {len(faults)} faults against the port table", file=sys.stderr)
        print("\n".join(faults), file=sys.stderr)
        return 1
    clocks = sorted(name for name, (_, use) in found.items() if use == "CLOCK")
    print(f"{args.lef}: {len(found)} pins as the port table gives, clocks {' '.join(clocks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
