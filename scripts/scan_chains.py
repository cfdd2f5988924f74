#!/usr/bin/env python3
"""Turn the stitching step's table of chains into plusargs for the scan shift bench."""

import argparse
import pathlib
import re
import sys

CHAINS = 8
SUMMARY = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+) (\d+) (yes|no)")
LISTING = re.compile(r"(\d+) (\d+) (flop|lockup) \S+ \S+")


def read_chains(path):
    """Summary rows 'chain N scan_in[N] scan_out[N] flops lockups inversions inverted', then one row an element."""
    chains = {}
    elements = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        summary = SUMMARY.fullmatch(line)
        listing = LISTING.fullmatch(line)
        if summary:
            chain, first, last, flops, lockups, inversions = (int(value) for value in summary.groups()[:6])
            if chain != first or chain != last or chain in chains:
                raise ValueError(f"{path}: bad or repeated summary of chain {chain}")
            if (inversions % 2 == 1) != (summary.group(7) == "yes"):
                raise ValueError(f"{path}: chain {chain} has {inversions} inversions but inverted {summary.group(7)}")
            chains[chain] = (flops, lockups, inversions)
        elif listing:
            chain = int(listing.group(1))
            elements.setdefault(chain, {"flop": [], "lockup": []})[listing.group(3)].append(int(listing.group(2)))
        else:
            raise ValueError(f"unparsed line in {path}: {line[:80]}")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path} sums up chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    # Flops are numbered from scan_in on, and a lockup latch takes the number of the flop after it
    for chain, (flops, lockups, _) in chains.items():
        listed = elements.get(chain, {"flop": [], "lockup": []})
        if flops < 1 or sorted(listed["flop"]) != list(range(flops)) or len(listed["lockup"]) != lockups:
            raise ValueError(f"{path}: the listing of chain {chain} does not hold {flops} flops and {lockups} lockups")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="table of the chains written by the stitching step")
    parser.add_argument("--out", required=True, help="plusargs file for the simulator")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    with open(args.out, "w") as stream:
        # Lockup latches pass a bit within the same cycle, so a chain shifts for as many cycles as it has flops
        for chain, (flops, _, inversions) in sorted(chains.items()):
            stream.write(f"+length_{chain}={flops} +inversions_{chain}={inversions}\n")
    lengths = [chains[chain][0] for chain in range(CHAINS)]
    print(f"scan chains: lengths {lengths}, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
