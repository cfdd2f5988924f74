#!/usr/bin/env python3
"""Write the short excerpt of a sign-off run that signoff/last_signoff_*.txt holds, from the run's report.json.

Each check is given as the command prints it: its status, name and item count, or its reason where it had nothing
to judge, then its notes, in the report's order (the command prints each check as it ends, which differs). The
figures that the sign-off record holds and the verdict follow. A report without checks, figures or verdict is an
error, and so is a recorded figure that the report lacks.
"""

import argparse
import csv
import json
import sys


def number(value):
    if isinstance(value, float):
        return f"{value:.5g}"
    return str(value)


def excerpt(report, header, builds, recorded=None):
    checks = report.get("checks")
    figures = report.get("figures")
    verdict = report.get("verdict")
    name = report.get("name")
    if not checks or figures is None or not verdict or not name:
        raise ValueError("the report has no checks, figures, verdict or name")

    lines = [header, ""]
    passed, not_applicable = [], []
    for check, result in checks.items():
        status = result["status"]
        notes = result.get("notes", [])
        for build in builds:
            notes = [note.replace(build, "build/") for note in notes]
        items = result.get("items", [])
        if status == "n/a":
            not_applicable.append(check)
            reason = notes[0] if notes else ""
            lines.append(f"N/A   {check:<12} {reason}")
            continue
        if status == "pass":
            passed.append(check)
        good = sum(1 for item in items if item.get("status") == "pass")
        seconds = result.get("seconds", 0)
        lines.append(f"{status.upper():<5} {check:<12} {good} of {len(items)} items passed, {seconds:.0f} s")
        lines.extend(f"        note: {note}" for note in notes)
        if status != "pass":
            lines.extend(f"        {item.get('name')}: {item.get('text')}" for item in items
                         if item.get("status") != "pass")
    keys = recorded if recorded is not None else list(figures)
    missing = [key for key in keys if key not in figures]
    if missing:
        raise ValueError(f"recorded figures missing from the report: {', '.join(missing)}")
    lines.append("figures: " + " ".join(f"{key}={number(figures[key])}" for key in keys))
    tail = f"; not applicable: {', '.join(not_applicable)}" if not_applicable else ""
    lines.append(f"SIGNOFF {verdict} {name}: {len(passed)} passed{tail}")
    lines.append(f"report.json: release {str(report.get('release')).lower()}, not_run {report.get('not_run')}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the run's report.json")
    parser.add_argument("--header", required=True, help="the excerpt's first line: which run, target and commit")
    parser.add_argument("--build", action="append", default=[],
                        help="a path of the build folder, shortened to build/ in notes (may be given again)")
    parser.add_argument("--record", help="the sign-off record (runs/signoff.csv): give only the figures it holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            report = json.load(stream)
        recorded = None
        if args.record:
            with open(args.record, newline="") as stream:
                recorded = [row["figure"] for row in csv.DictReader(stream) if row["name"] == report.get("name")]
            if not recorded:
                raise ValueError(f"{args.record} records no figure of {report.get('name')}")
        text = excerpt(report, args.header, args.build, recorded)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"signoff_excerpt: FAIL: {args.report}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
