"""Check the engine's working-bank schedule over two frames back to back."""

import argparse
import sys
from collections import defaultdict

POINTS = 256
GROUPS = 64
LOWER = 0
UPPER = 1


def digit(address, position):
    return (address >> (2 * position)) & 3


def bank(address):
    return sum(digit(address, d) for d in range(4)) % 4


def reverse3(value):
    return (value & 3) << 4 | (value & 12) | (value >> 4)


def group_addresses(position, order):
    """The 64 groups of a butterfly pass in issue order, each as four addresses."""
    others = [d for d in range(3, -1, -1) if d != position]
    groups = []
    for g in range(GROUPS):
        base = 0
        for place, d in enumerate(others):
            base |= ((g >> (2 * (2 - place))) & 3) << (2 * d)
        groups.append([base | (r << (2 * position)) for r in range(4)])
    return groups if order == "increasing" else groups[::-1]


def spectral_addresses(order):
    """Bank addresses that the spectral pass reads in each of its 128 cycles."""
    cycles = []
    if order == "bins":
        for k0 in range(GROUPS):
            row = 4 * reverse3(k0)
            cycles.append([row, row + 1])
            cycles.append([row + 2, row + 3])
    else:
        for c in range(2 * GROUPS):
            cycles.append([2 * c, 2 * c + 1])
    return cycles


class Schedule:
    def __init__(self, latency, spectral_latency, first_latency, frame_period, readout_start,
                 group_order, spectral_order):
        self.latency = latency
        self.spectral_latency = spectral_latency
        self.first_latency = first_latency
        self.frame_period = frame_period
        self.readout_start = readout_start
        self.group_order = group_order
        self.spectral_order = spectral_order
        self.reads = []
        self.writes = []

    def access(self, accesses, cycle, addresses, half, frame, step, unit, producer=None):
        for address in addresses:
            accesses.append({"cycle": cycle, "address": address, "half": half, "bank": bank(address),
                             "frame": frame, "step": step, "unit": unit, "producer": producer})

    def build(self, frames=2):
        butterflies = [("forward1", 3), ("forward2", 2), ("forward3", 1), ("forward4", 0),
                       None,
                       ("inverse1", 0), ("inverse2", 1), ("inverse3", 2), ("inverse4", 3)]
        for frame in range(frames):
            start = frame * self.frame_period
            previous = None
            cycle = start
            for entry in butterflies:
                if entry is None:
                    for index, addresses in enumerate(spectral_addresses(self.spectral_order)):
                        unit = f"k0 {index // 2}" if self.spectral_order == "bins" else f"cycle {index}"
                        self.access(self.reads, cycle + index, addresses, LOWER, frame, "spectral", unit, previous)
                        self.access(self.writes, cycle + index + self.spectral_latency, addresses, LOWER, frame,
                                    "spectral", unit)
                    cycle += 2 * GROUPS
                    previous = "spectral"
                    continue
                name, position = entry
                latency = self.first_latency if name == "forward1" else self.latency
                half = UPPER if name == "inverse4" else LOWER
                for index, addresses in enumerate(group_addresses(position, self.group_order)):
                    unit = f"group {index}"
                    if previous is not None:
                        self.access(self.reads, cycle + index, addresses, LOWER, frame, name, unit, previous)
                    self.access(self.writes, cycle + index + latency, addresses, half, frame, name, unit)
                cycle += GROUPS
                previous = name
            for beat in range(48):
                addresses = [32 + 4 * beat + j for j in range(4)]
                self.access(self.reads, start + self.readout_start + beat, addresses, UPPER, frame, "readout",
                            f"beat {beat}", "inverse4")


def check(schedule):
    violations = []
    writes_by_location = defaultdict(list)
    for write in schedule.writes:
        writes_by_location[(write["address"], write["half"])].append(write)
    for location_writes in writes_by_location.values():
        location_writes.sort(key=lambda w: w["cycle"])

    # Every pass writes every point once
    counts = defaultdict(int)
    for write in schedule.writes:
        counts[(write["frame"], write["step"], write["address"])] += 1
    for key, count in counts.items():
        if count != 1:
            violations.append(f"frame {key[0]} {key[1]} writes address {key[2]} {count} times")

    # Each read after the write it needs, and no later write in between
    margins = {}
    for read in schedule.reads:
        location = (read["address"], read["half"])
        earlier = [w for w in writes_by_location[location] if w["cycle"] < read["cycle"]]
        same = [w for w in writes_by_location[location] if w["cycle"] == read["cycle"]]
        where = f"frame {read['frame']} {read['step']} {read['unit']} at cycle {read['cycle']}"
        if same:
            violations.append(f"{where} reads address {read['address']} in the cycle that "
                              f"frame {same[0]['frame']} {same[0]['step']} writes it")
        if not earlier:
            violations.append(f"{where} reads address {read['address']} before any write of it")
            continue
        last = earlier[-1]
        if last["frame"] != read["frame"] or last["step"] != read["producer"]:
            violations.append(f"{where} reads address {read['address']} after frame {last['frame']} "
                              f"{last['step']} {last['unit']} wrote it (cycle {last['cycle']}), "
                              f"not {read['producer']}")
            continue
        margin = read["cycle"] - last["cycle"]
        key = (read["step"], read["producer"])
        if read["frame"] == 0 and (key not in margins or margin < margins[key][0]):
            margins[key] = (margin, read, last)

    # One write and one read per bank and cycle
    for accesses, what in ((schedule.writes, "writes"), (schedule.reads, "reads")):
        per_bank = defaultdict(list)
        for access in accesses:
            per_bank[(access["cycle"], access["bank"])].append(access)
        for (cycle, bank_number), group in sorted(per_bank.items()):
            if len(group) > 1:
                names = ", ".join(f"frame {a['frame']} {a['step']} {a['unit']} address {a['address']}" for a in group)
                violations.append(f"bank {bank_number} takes {len(group)} {what} in cycle {cycle}: {names}")

    # Frame 1 writes a location only after frame 0 last read it
    last_read = {}
    for read in schedule.reads:
        if read["frame"] == 0:
            location = (read["address"], read["half"])
            last_read[location] = max(last_read.get(location, -1), read["cycle"])
    overlap_margin = None
    for location, cycle in last_read.items():
        later = [w["cycle"] for w in writes_by_location[location] if w["frame"] == 1]
        if not later:
            continue
        margin = min(later) - cycle
        if margin <= 0:
            violations.append(f"frame 1 writes address {location[0]} ({'upper' if location[1] else 'lower'} half) "
                              f"at cycle {min(later)}, not after frame 0's last read at cycle {cycle}")
        if overlap_margin is None or margin < overlap_margin[0]:
            overlap_margin = (margin, location, cycle, min(later))
    return violations, margins, overlap_margin


def parse(arguments):
    parser = argparse.ArgumentParser(description="Check the working-bank schedule of two frames back to back.")
    parser.add_argument("--latency", type=int, default=14, help="issue-to-write latency of every pass")
    parser.add_argument("--spectral-latency", type=int, help="latency of the spectral pass (default: --latency)")
    parser.add_argument("--first-latency", type=int, help="latency of forward pass 1 (default: --latency)")
    parser.add_argument("--frame-period", type=int, default=640, help="cycles between the two frame starts")
    parser.add_argument("--readout-start", type=int,
                        help="cycle of the first output beat of a frame (default: frame period + latency)")
    parser.add_argument("--group-order", choices=("increasing", "decreasing"), default="increasing",
                        help="issue order of the butterfly groups")
    parser.add_argument("--spectral-order", choices=("bins", "natural"), default="bins",
                        help="bins: k0 = 0..63, two bin pairs each; natural: bank addresses in order")
    options = parser.parse_args(arguments)
    if options.spectral_latency is None:
        options.spectral_latency = options.latency
    if options.first_latency is None:
        options.first_latency = options.latency
    # The readout runs while the next frame's first pass reads the subband buffer, because
    # that pass leaves the bank read ports free and its second pass reads them from cycle 64.
    if options.readout_start is None:
        options.readout_start = options.frame_period + options.latency
    return options


def main(arguments=None):
    options = parse(arguments)
    schedule = Schedule(options.latency, options.spectral_latency, options.first_latency, options.frame_period,
                        options.readout_start, options.group_order, options.spectral_order)
    schedule.build()
    violations, margins, overlap_margin = check(schedule)

    print(f"latency {options.latency} (forward pass 1 {options.first_latency}, spectral {options.spectral_latency}), "
          f"frame period {options.frame_period}, readout from cycle {options.readout_start}, "
          f"groups {options.group_order}, spectral order {options.spectral_order}")
    print(f"{len(schedule.reads)} bank reads and {len(schedule.writes)} bank writes over two frames")
    for (step, producer), (margin, read, write) in margins.items():
        print(f"  {step:9s} after {producer:9s}: tightest {read['unit']} at cycle {read['cycle']} needs "
              f"{write['unit']} written at cycle {write['cycle']}, margin {margin}")
    if overlap_margin:
        margin, location, read_cycle, write_cycle = overlap_margin
        print(f"  frame overlap: address {location[0]} ({'upper' if location[1] else 'lower'} half) last read "
              f"at cycle {read_cycle}, next written at cycle {write_cycle}, margin {margin}")
    if violations:
        for violation in violations[:20]:
            print(f"VIOLATION {violation}")
        if len(violations) > 20:
            print(f"... {len(violations) - 20} more")
        print(f"FAIL: {len(violations)} violations")
        return 1
    print("PASS: every read follows the write it needs, one read and one write per bank and cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
