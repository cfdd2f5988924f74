#!/usr/bin/env python3
"""Release timing of the three reset pins: a pin that rises before a clock edge must be taken by that edge."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
DOMAINS = ["core", "smp", "ring"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", help="parasitics; else extracted from the DEF")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--timer", required=True, help="command that runs the timer script")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--margin-ps", type=float, default=0.0,
                        help="least time after the clock edge at the pins before the capture window opens")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Supply wires are in SPECIALNETS, so only wires in NETS make a routed layout
    def_text = pathlib.Path(args.def_file).read_text(errors="replace")
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.MULTILINE | re.DOTALL)
    if not args.spef and not (nets and "+ ROUTED " in nets.group(1)):
        print(f"FAIL: {args.def_file} is not routed, and no parasitics were given")
        return 1

    # Extract once at the first corner, then reuse
    extracted = out_dir / "extracted.spef"
    faults = []
    windows = {}
    for index, corner in enumerate(CORNERS):
        if args.spef:
            parasitics = f"spef {args.spef}"
        else:
            parasitics = f"{'extract' if index == 0 else 'spef'} {extracted}"
        report = out_dir / f"release_{corner}.tsv"
        log_file = out_dir / f"release_{corner}.log"
        report.unlink(missing_ok=True)
        env = dict(os.environ, RELEASE_CORNER=corner, RELEASE_DEF=args.def_file, RELEASE_PARASITICS=parasitics,
                   RELEASE_REPORT=str(report))
        with open(log_file, "w") as log:
            result = subprocess.run(shlex.split(args.timer) + [args.tcl], env=env, stdout=log,
                                    stderr=subprocess.STDOUT)
        if result.returncode != 0 or not report.is_file():
            print(f"FAIL: the timer failed at {corner}, see {log_file}")
            return 1
        for line in report.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "window" and len(fields) == 4 and fields[1] in DOMAINS:
                windows[(fields[1], corner)] = (float(fields[2]), float(fields[3]))
            else:
                print(f"FAIL: {fields[1] if len(fields) > 1 else line} at {corner}: {fields[0]}")
                return 1

    print(f"{'reset':12s}{'corner':>8s}{'opens (ps)':>12s}{'closes (ps)':>13s}")
    for domain in DOMAINS:
        for corner in CORNERS:
            if (domain, corner) not in windows:
                faults.append(f"rst_{domain}_n at {corner} was not timed")
                continue
            opens, closes = windows[(domain, corner)]
            print(f"{'rst_' + domain + '_n':12s}{corner:>8s}{opens:12.1f}{closes:13.1f}")
            if opens < args.margin_ps:
                faults.append(f"rst_{domain}_n at {corner}: the first flop may miss a rise {opens:.1f} ps after "
                              f"the clock edge at the pins, under the {args.margin_ps:.0f} ps margin")
    least = min(opens for opens, _ in windows.values())
    print(f"FIGURE reset_release_margin_ps {least:.1f}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("RESET RELEASE " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
