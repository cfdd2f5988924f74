#!/usr/bin/env python3
"""Run release 2.3's new bench tests on its RTL and on copies with each mend taken back, and expect each copy to fail."""

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

# Name, edits (file, text, replacement), tests, and the assertion that must fire or "bench" for a failed verdict
CASES = [
    ("mended", [], "+test=mark_runs,mark_runs_fast", None),
    ("mended_reset", [], "+test=reset_core,chirp_reset_capture", None),
    ("mended_sweep", [], "+test=reset_sweep", None),
    ("search_waits_for_reset",
     [("rtl/polyphase_filter.sv", "assign examine = fifo_valid & stream_enable & ~search_rst;",
       "assign examine = fifo_valid & stream_enable & ~search_rst & ~rst;")],
     "+test=mark_runs", "bench"),
    ("answer_cleared_by_reset",
     [("rtl/ring_crossing.sv", "    answer_next = core_answer;\n    if (start",
       "    answer_next = core_answer;\n    if (core_rst) begin\n      answer_next = 16'd0;\n    end else if (start")],
     "+test=reset_core,chirp_reset_capture", "answer_still_until_taken"),
    ("read_pointer_reset_at_once",
     [("rtl/sample_fifo.sv", "assign read_pointer_reset = read_hold & write_held_at_core;",
       "assign read_pointer_reset = read_hold;")],
     "+test=reset_sweep", "read_pointer_jump"),
]

LABELS = ["answer_still_until_taken", "read_pointer_jump", "write_pointer_jump", "sync_error_not_at_restart"]


def fired_labels(lines, pattern):
    """Assertion labels named on a failure line or the line after it."""
    seen = []
    for i, line in enumerate(lines):
        if re.search(pattern, line):
            record = " ".join(lines[i:i + 2])
            named = [label for label in LABELS if re.search(rf"\b{label}\b", record)]
            seen.extend(named or ["unnamed"])
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched copy, holding rtl/")
    parser.add_argument("--sim", required=True, help="simulator command and its options")
    parser.add_argument("--top-option", required=True)
    parser.add_argument("--fail-pattern", required=True, help="regular expression of a failed assertion's line")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    source = pathlib.Path(args.source)
    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    passed = 0
    for name, edits, tests, expected in CASES:
        case_dir = work / name
        case_dir.mkdir()
        files = list(design["files"])
        try:
            for relative, text, replacement in edits:
                original = source / relative
                content = original.read_text()
                if content.count(text) != 1:
                    raise ValueError(f"the edit's text occurs {content.count(text)} times in {original}")
                copy = case_dir / original.name
                copy.write_text(content.replace(text, replacement))
                if str(original) not in files:
                    raise ValueError(f"{original} is not among the design's files")
                files[files.index(str(original))] = str(copy)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            continue

        command = (shlex.split(args.sim) + args.models + files + design["bench"]["files"]
                   + [args.top_option, design["bench"]["top"]] + shlex.split(tests) + ["+period_ns=0.9765625"])
        log = case_dir / "sim.log"
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: simulator did not finish ({error})")
            continue
        log.write_text(result.stdout)
        lines = result.stdout.splitlines()
        fired = fired_labels(lines, args.fail_pattern)
        verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]

        if expected is None:
            good = not fired and verdicts == ["BENCH PASS"] and result.returncode == 0
            outcome = f"{len(fired)} assertion failures, verdict {verdicts}, exit {result.returncode}"
        elif expected == "bench":
            good = verdicts == ["BENCH FAIL"]
            outcome = f"verdict {verdicts}, {len(fired)} assertion failures"
        else:
            good = expected in fired
            outcome = f"{len(fired)} failures of {sorted(set(fired))}, verdict {verdicts}"
        print(f"{'ok  ' if good else 'FAIL'} {name} ({tests}): {outcome} ({log})")
        passed += good

    print(f"mend checks: {passed} of {len(CASES)} cases as expected")
    return 0 if passed == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
