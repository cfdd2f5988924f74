#!/usr/bin/env python3
"""Share of clk_core cycles with the transform clock off, from the log of the workload run."""

import argparse
import pathlib
import re
import sys

LIMIT_PCT = 12.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of tests/transform_clock_tb.sv with +test=workload")
    parser.add_argument("--figure", default="transform_clock_off_pct")
    args = parser.parse_args()

    try:
        text = pathlib.Path(args.log).read_text(errors="replace")
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    # A figure from a failed workload run means nothing
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        print(f"FAIL: the workload run in {args.log} did not pass")
        return 1
    match = re.search(r"^TRANSFORM CLOCK (\d+) of (\d+) core cycles over (\d+) frame sets$", text, re.MULTILINE)
    if not match:
        print(f"FAIL: no transform clock count in {args.log}")
        return 1
    running, cycles, frame_sets = (int(value) for value in match.groups())
    if frame_sets < 1 or cycles == 0 or running > cycles:
        print(f"FAIL: no whole frame set measured ({running} of {cycles} cycles, {frame_sets} frame sets)")
        return 1

    share = 100.0 * (cycles - running) / cycles
    print(f"transform clock off in {cycles - running} of {cycles} core cycles over {frame_sets} frame sets")
    print(f"FIGURE {args.figure} {share:.2f}")
    if share < LIMIT_PCT:
        print(f"FAIL: transform clock off {share:.2f}% of cycles, at least {LIMIT_PCT:.0f}% needed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
