#!/usr/bin/env python3
"""Take one figure and the verdict line from a simulation log and hold the figure to its limit."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--figure", required=True)
    parser.add_argument("--max", type=float, required=True)
    parser.add_argument("--verdict", required=True, help="the bench's closing line, such as 'RESET X'")
    parser.add_argument("--show", help="pattern of the bench's lines to repeat")
    args = parser.parse_args()

    try:
        lines = pathlib.Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    values = [match.group(1) for line in lines
              if (match := re.fullmatch(rf"FIGURE {re.escape(args.figure)} (-?\d+(?:\.\d+)?)", line.strip()))]
    verdicts = [line.strip() for line in lines if line.strip() in (f"{args.verdict} PASS", f"{args.verdict} FAIL")]
    if len(values) != 1 or len(verdicts) != 1:
        print(f"FAIL: {args.log} holds {len(values)} lines 'FIGURE {args.figure}' and {len(verdicts)} verdicts, "
              f"one of each expected")
        return 1

    if args.show:
        for line in lines:
            if re.search(args.show, line):
                print(line)
    print(f"FIGURE {args.figure} {values[0]}")
    if float(values[0]) > args.max or verdicts[0].endswith("FAIL"):
        print(f"FAIL: {args.figure} {values[0]} (at most {args.max:g}), {verdicts[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
