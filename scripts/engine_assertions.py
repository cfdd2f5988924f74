#!/usr/bin/env python3
"""Run the workload on copies of the RTL with a broken engine schedule and expect each engine assertion to fire."""

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ENGINE = "rtl/transform_engine.sv"
LABELS = ["twiddle_one_item", "multiplier_one_item", "rounding_one_item", "bank_read_one_item"]

# Spectral items issued as inverse ones, so that inverse items follow the last forward pass at once
SKIP_SPECTRAL = ("  assign next_step = sequence_count[9:6];\n",
                 "  assign next_step = (sequence_count[9:6] == 4'd4) ? 4'd6 : sequence_count[9:6];\n")

# Readout held for 64 beats, so that it overlaps the next frame's second pass
LONG_READOUT = ("      readout_active <= readout_count != 6'd47;\n",
                "      readout_active <= readout_count != 6'd63;\n")

# Case name, edit, the one assertion left in, or None for the unchanged RTL with all of them
CASES = [
    ("unchanged", None, None),
    ("skip_spectral_twiddle", SKIP_SPECTRAL, "twiddle_one_item"),
    ("skip_spectral_multiplier", SKIP_SPECTRAL, "multiplier_one_item"),
    ("skip_spectral_rounding", SKIP_SPECTRAL, "rounding_one_item"),
    ("long_readout", LONG_READOUT, "bank_read_one_item"),
]


def edited_engine(text, edit, kept):
    if edit is not None:
        old, new = edit
        if text.count(old) != 1:
            raise ValueError(f"the edit's line occurs {text.count(old)} times in {ENGINE}")
        text = text.replace(old, new)
    if kept is None:
        return text
    lines = text.splitlines(keepends=True)
    for label in LABELS:
        found = [i for i, line in enumerate(lines) if line.strip().startswith(f"{label}: assert")]
        if len(found) != 1:
            raise ValueError(f"assertion {label} occurs {len(found)} times in {ENGINE}")
    return "".join(line for line in lines
                   if not any(line.strip().startswith(f"{label}: assert") for label in LABELS if label != kept))


def failures(log_lines, pattern):
    """Assertion labels named on a failure line or the line after it."""
    seen = []
    for i, line in enumerate(log_lines):
        if re.search(pattern, line):
            record = " ".join(log_lines[i:i + 2])
            seen.extend(label for label in LABELS if re.search(rf"\b{label}\b", record))
            if not any(re.search(rf"\b{label}\b", record) for label in LABELS):
                seen.append("unnamed")
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sim", required=True, help="simulator command and its options")
    parser.add_argument("--top-option", required=True)
    parser.add_argument("--fail-pattern", required=True, help="regular expression of a failed assertion's line")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusargs", default="+test=workload +period_ns=0.9765625")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    rtl_files = design["files"]
    if ENGINE not in rtl_files:
        print(f"FAIL: {ENGINE} is not among the design's files")
        return 1
    work = pathlib.Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    passed = 0
    for name, edit, kept in CASES:
        case_dir = work / name
        case_dir.mkdir()
        try:
            engine = edited_engine(pathlib.Path(ENGINE).read_text(), edit, kept)
        except ValueError as error:
            print(f"FAIL {name}: {error}")
            continue
        (case_dir / "transform_engine.sv").write_text(engine)
        files = [str(case_dir / "transform_engine.sv") if f == ENGINE else f for f in rtl_files]
        command = (shlex.split(args.sim) + args.models + files + design["bench"]["files"]
                   + [args.top_option, design["bench"]["top"]] + shlex.split(args.plusargs))
        log = case_dir / "sim.log"
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: simulator did not finish ({error})")
            continue
        log.write_text(result.stdout)
        lines = result.stdout.splitlines()
        fired = failures(lines, args.fail_pattern)
        verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]

        if kept is None:
            good = not fired and verdicts == ["BENCH PASS"] and result.returncode == 0
            outcome = f"{len(fired)} assertion failures, verdict {verdicts}, exit {result.returncode}"
        else:
            good = bool(fired) and set(fired) == {kept}
            outcome = f"{len(fired)} failures of {sorted(set(fired))}"
        print(f"{'ok  ' if good else 'FAIL'} {name}: {outcome} ({log})")
        passed += good

    print(f"engine assertions: {passed} of {len(CASES)} cases as expected")
    return 0 if passed == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
