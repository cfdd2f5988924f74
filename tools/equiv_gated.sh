#!/usr/bin/env bash
# Placed netlist of a layout with inferred clock gates against the RTL, through two synthesis netlists of the same
# sources, as equiv_gated.sh THREADS OFF_WALL FUNC_WALL (seconds) with the Makefile's exported settings.
#
# eqcheck finds no partner for an inferred gate's latch when the RTL is the golden, and refuses clock_gates:
# as_enables there. The chain below proves each link with keys that it takes:
#   rtl     the RTL against the netlist of the same sources without inferred gates (EQUIV_UNGATED_DIR: its
#           synth.v and stages, release 1.0's script), with those stages as hints, as release 1.0 proves
#   enables that ungated netlist against the gated one of this build, registers paired by name, each library
#           gate standing for the enable of its flip-flops (clock_gates: as_enables)
#   layout  the gated netlist against the placed one (EQUIV_PLACED_ODB), registers free, as in replace mode
# each with shift off (scan_en at 0) and in the functional mode (scan_en and scan_mode at 0).
set -uo pipefail

threads=$1
declare -A wall=([off]=$2 [func]=$3)
scan_out=scan_out

fail() {
    echo "equiv-gated: FAIL: $*" >&2
    exit 1
}

build=$(realpath -e "$RESULTS_DIR") || fail "no build folder $RESULTS_DIR"
ungated=$(realpath -e "${EQUIV_UNGATED_DIR:-}") || fail "no ungated synthesis folder '${EQUIV_UNGATED_DIR:-}'"
placed=$(realpath -e "${EQUIV_PLACED_ODB:-$build/2_place.odb}") || fail "missing ${EQUIV_PLACED_ODB:-$build/2_place.odb}"
for input in "$build/synth.v" "$ungated/synth.v" "$ungated/stages/hints.lec" "$placed"; do
    test -s "$input" || fail "missing $input"
done
grep -q "^ *ICGx[0-9a-z]*_ASAP7_75t_[LRS]* .*clockgate" "$build/synth.v" \
    || fail "$build/synth.v holds no inferred clock gate: this chain is for a gated netlist"
if grep -q "clockgate" "$ungated/synth.v"; then
    fail "$ungated/synth.v holds inferred clock gates"
fi

# One job folder a link and mode, each with its inputs one folder below, in the real build folder
work=$build/${EQUIV_GATED_FOLDER:-equiv_gated}
rm -rf "$work"
jobs="off_rtl func_rtl off_enables func_enables off_layout func_layout"
for job in $jobs; do
    mkdir -p "$work/$job/in"
done

# Slow-corner Liberty as synthesis reads it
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

# Reference from the RTL, macros as boxes. Both synthesis netlists tie the chain ends low, as the RTL does, so
# the reference keeps them.
options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
if [ -n "${TAPS:-}" ]; then
    options+=(-G "TAPS=$TAPS")
fi
$SYNTH_TOOL ref --top "$DESIGN_TOP" "${options[@]}" --threads "$threads" -o "$work/off_rtl/in/ref.v" \
    --findings "$work/off_rtl/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
    && test -s "$work/off_rtl/in/ref.v" || { tail -n 5 "$work/ref.log"; fail "no reference"; }
cp "$work/off_rtl/in/ref.v" "$work/off_rtl/in/ref.v.boxes" "$work/func_rtl/in/" || fail "reference not copied"
for job in off_rtl func_rtl; do
    cp "$ungated/synth.v" "$work/$job/in/net.v" && cp -r "$ungated/stages" "$work/$job/in/stages" \
        || fail "ungated netlist not copied for $job"
done
for job in off_enables func_enables; do
    cp "$ungated/synth.v" "$work/$job/in/gold.v" && cp "$build/synth.v" "$work/$job/in/net.v" \
        || fail "netlists not copied for $job"
done

# Placed netlists: without the chain ends for shift off, where scan_mode may open them, and with every port for
# the functional mode; the gated netlist likewise, its chain-end port made an inner wire
write_netlist() {
    EQUIV_ODB=$placed EQUIV_NETLIST=$1 EQUIV_SCAN_OUT=$2 \
        $PNR_TOOL -exit -no_init -no_splash -threads "$threads" -log "$3" tools/equiv_netlist.tcl \
        > /dev/null 2>&1 && test -s "$1" || { tail -n 5 "$3"; fail "no netlist $1"; }
}
write_netlist "$work/off_layout/in/net.v" "$scan_out" "$work/netlist_off.log"
write_netlist "$work/func_layout/in/net.v" "" "$work/netlist_func.log"
cp "$build/synth.v" "$work/func_layout/in/gold.v" || fail "gated netlist not copied"
sed -e "0,/, $scan_out);/s//);/" -e "s/^\( *\)output \(\[[0-9]*:0\] \)\?$scan_out;/\1wire \2$scan_out;/" \
    "$build/synth.v" > "$work/off_layout/in/gold.v" || fail "no gated netlist without $scan_out"
if grep -q "^ *output .*\b$scan_out\b" "$work/off_layout/in/gold.v" \
    || ! grep -q "^ *wire .*\b$scan_out;" "$work/off_layout/in/gold.v"; then
    fail "$scan_out is still a port of the gated netlist for off_layout"
fi
for job in off_layout func_layout; do
    cp "$work/off_rtl/in/ref.v.boxes" "$work/$job/in/ref.v.boxes" || fail "no boxes for $job"
done

# Job files
clocks=$(python3 -c 'import json; print(", ".join("'\''%s'\''" % c["port"] for c in json.load(open("design.json"))["clocks"]))') \
    || fail "no clocks in design.json"
liberty=$(printf "'%s', " "${libs[@]}")
declare -A template=([off_rtl]=tools/equiv_job.yaml [func_rtl]=tools/equiv_func_job.yaml
    [off_enables]=tools/equiv_enables_job.yaml [func_enables]=tools/equiv_enables_job.yaml
    [off_layout]=tools/equiv_layout_job.yaml [func_layout]=tools/equiv_layout_job.yaml)
declare -A constants=([off]="{scan_en: 0}" [func]="{scan_en: 0, scan_mode: 0}")
for job in $jobs; do
    mode=${job%%_*}
    sed -e "s|@TOP@|$DESIGN_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
        -e "s|@WALL@|${wall[$mode]}|" -e "s|@THREADS@|$threads|" -e "s|@CONSTANTS@|${constants[$mode]}|" \
        ${template[$job]} > "$work/$job/job.yaml" || fail "no job file for $job"
    grep -q "@" "$work/$job/job.yaml" && fail "a placeholder is left in the job file of $job"
done

# Only exit 0 with no open point is a proof; the outer limit catches a checker that overruns its own budget
failed=0
for job in $jobs; do
    mode=${job%%_*}
    (cd "$work/$job" && timeout --kill-after=30 $((${wall[$mode]} + 60)) $EQUIV_TOOL --config job.yaml > run.log 2>&1)
    status=$?
    python3 - "$work/$job/report.json" "$job" "$status" <<'EOF'
import json, sys
path, job, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open(path))
    points = report["comparison"]["compare_points_compared"]
    open_points = sum(design["compare_points"]["open"] for design in report["designs"])
    verdict = report["verdict"]
    wall = report["resources"]["wall_s"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"equiv-gated: {job}: no report ({error})")
    sys.exit(1)
print(f"equiv-gated: {job}: {verdict}, exit {status}, {points} compare points, {open_points} open, {wall:.0f} s")
sys.exit(0 if status == 0 and verdict == "EQUIVALENT" and open_points == 0 and points > 0 else 1)
EOF
    if [ $? -ne 0 ] || [ $status -ne 0 ]; then
        grep -h "Verdict" "$work/$job/run.log" | sed 's/.*\] //'
        tail -n 5 "$work/$job/run.log"
        echo "equiv-gated: FAIL: exit $status from the equivalence checker for $job (log in $work/$job)" >&2
        failed=1
    fi
done
test $failed -eq 0 || exit 1
echo "equiv-gated: proved, the placed netlist equals the RTL through both synthesis netlists; logs in $work"
