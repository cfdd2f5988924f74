#!/usr/bin/env bash
# Synthesized netlist against its RTL with the synthesis stages as hints, shift off, as
# synth_equiv.sh FOLDER THREADS WALL_SECONDS, where FOLDER holds synth.v and stages/, with RTL_FILES and the
# Makefile's exported settings
set -uo pipefail

threads=$2
wall=$3

fail() {
    echo "synth-equiv: FAIL: $*" >&2
    exit 1
}

build=$(realpath -e "$1") || fail "no synthesis folder $1"
for input in "$build/synth.v" "$build/stages/hints.lec"; do
    test -s "$input" || fail "missing $input"
done

work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

libdir=$(realpath -e "$PLATFORM_DIR/lib/NLDM") || fail "no Liberty folder"
libs=()
for vt in L R SL; do
    libs+=("$libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
           "$libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
           "$libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
           "$libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
           "$libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz")
done
for macro in $MACRO_NAMES; do
    libs+=("$libdir/$macro.lib")
done

# Reference with scan_out kept, since synthesis ties it low as the RTL does
options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
$SYNTH_TOOL ref --top "$DESIGN_TOP" "${options[@]}" --threads "$threads" -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
    && test -s "$work/in/ref.v" || { tail -5 "$work/ref.log"; fail "no reference"; }
cp "$build/synth.v" "$work/in/net.v" && cp -r "$build/stages" "$work/in/stages" || fail "netlist not copied"

clocks=$(python3 -c 'import json; print(", ".join("'\''%s'\''" % clock["port"]
    for clock in json.load(open("design.json"))["clocks"]))') || fail "no clocks in design.json"
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$DESIGN_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" tools/equiv_job.yaml > "$work/job.yaml" || fail "no job file"

# Only exit 0 with the verdict and no open point is a proof
cd "$work"
timeout --kill-after=30 $((wall + 60)) $EQUIV_TOOL --config job.yaml > run.log 2>&1
status=$?
python3 - report.json "$status" <<'EOF'
import json, sys
status = int(sys.argv[2])
try:
    report = json.load(open(sys.argv[1]))
    points = report["comparison"]["compare_points_compared"]
    open_points = sum(design["compare_points"]["open"] for design in report["designs"])
    verdict = report["verdict"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"synth-equiv: no report ({error})")
    sys.exit(1)
print(f"synth-equiv: {verdict}, exit {status}, {points} compare points, {open_points} open")
sys.exit(0 if status == 0 and verdict == "EQUIVALENT" and open_points == 0 and points > 0 else 1)
EOF
test $? -eq 0 && test $status -eq 0 || { tail -5 run.log; fail "no proof (log in $work)"; }
echo "synth-equiv: proved, log in $work"
