#!/usr/bin/env bash
# Final netlist against the RTL with shift off and in functional mode, and against the stitched placed netlist in
# shift, as equiv_final.sh THREADS OFF_WALL FUNC_WALL SHIFT_WALL (seconds) with the Makefile's exported settings
set -uo pipefail

threads=$1
configs="off func shift"
declare -A wall=([off]=$2 [func]=$3 [shift]=$4 [gates]=$4)
declare -A template=([off]=tools/equiv_job.yaml [func]=tools/equiv_func_job.yaml [shift]=tools/equiv_shift_job.yaml
    [gates]=tools/equiv_gates_job.yaml)

# A layout that copies its inferred clock gates (EQUIV_GATE_COPIES=1) proves the placed netlist against the RTL,
# where each gate is still whole, by the chain of equiv_gated.sh, and the final netlist against the placed one with
# the copies paired to it
if [ -n "${EQUIV_GATE_COPIES:-}" ]; then
    configs="shift gates"
fi
scan_out=scan_out

fail() {
    echo "equiv-final: FAIL: $*" >&2
    exit 1
}

build=$(realpath -e "$RESULTS_DIR") || fail "no build folder $RESULTS_DIR"
final=$(realpath -e "${EQUIV_FINAL_ODB:-$build/final.odb}") || fail "missing ${EQUIV_FINAL_ODB:-$build/final.odb}"
placed=$(realpath -e "${EQUIV_PLACED_ODB:-$build/2_place.odb}") || fail "missing ${EQUIV_PLACED_ODB:-$build/2_place.odb}"
stages=$(realpath -e "${EQUIV_STAGES:-$build/stages}") || fail "missing ${EQUIV_STAGES:-$build/stages}"
for input in "$final" "$placed" "$stages/hints.lec"; do
    test -s "$input" || fail "missing $input"
done

if [ -n "${EQUIV_GATE_COPIES:-}" ]; then
    EQUIV_PLACED_ODB=$placed EQUIV_GATED_FOLDER=${EQUIV_FINAL_FOLDER:-equiv_final}_gated \
        tools/equiv_gated.sh "$threads" "${wall[off]}" "${wall[func]}"
    gated_status=$?
fi

# One job folder a configuration, each with its inputs one folder below, in the real build folder
work=$build/${EQUIV_FINAL_FOLDER:-equiv_final}
rm -rf "$work"
for config in $configs; do
    mkdir -p "$work/$config/in"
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

# References from the RTL, macros as boxes, with the chain ends only where scan_mode holds them low
options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
if [ -n "${TAPS:-}" ]; then
    options+=(-G "TAPS=$TAPS")
fi
write_reference() {
    $SYNTH_TOOL ref --top "$DESIGN_TOP" "${options[@]}" "${@:3}" --threads "$threads" -o "$1/ref.v" \
        --findings "$1/ref.findings" $RTL_FILES > "$2" 2>&1 && test -s "$1/ref.v" \
        || { tail -n 5 "$2"; fail "no reference in $1"; }
}
# Netlists: the final one without the chain ends for shift off, and both layouts with every scan port
write_netlist() {
    EQUIV_ODB=$1 EQUIV_NETLIST=$2 EQUIV_SCAN_OUT=$3 \
        $PNR_TOOL -exit -no_init -no_splash -threads "$threads" -log "$4" tools/equiv_netlist.tcl \
        > /dev/null 2>&1 && test -s "$2" || { tail -n 5 "$4"; fail "no netlist $2"; }
}
write_netlist "$final" "$work/shift/in/final.v" "" "$work/netlist_final.log"
write_netlist "$placed" "$work/shift/in/place.v" "" "$work/netlist_place.log"
if [ -n "${EQUIV_GATE_COPIES:-}" ]; then
    cp "$work/shift/in/place.v" "$work/shift/in/final.v" "$work/gates/in/" || fail "no netlists for gates"
else
    write_reference "$work/off/in" "$work/ref_off.log" --remove-port "$scan_out"
    write_reference "$work/func/in" "$work/ref_func.log"
    write_netlist "$final" "$work/off/in/net.v" "$scan_out" "$work/netlist_off.log"
    cp "$work/shift/in/final.v" "$work/func/in/net.v" || fail "no netlist for func"
    for config in off func; do
        cp -r "$stages" "$work/$config/in/stages" || fail "stages not copied"
    done
fi

# Job files
clocks=$(python3 -c 'import json; print(", ".join("'\''%s'\''" % c["port"] for c in json.load(open("design.json"))["clocks"]))') \
    || fail "no clocks in design.json"
liberty=$(printf "'%s', " "${libs[@]}")
for config in $configs; do
    sed -e "s|@TOP@|$DESIGN_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
        -e "s|@WALL@|${wall[$config]}|" -e "s|@THREADS@|$threads|" ${template[$config]} > "$work/$config/job.yaml" \
        || fail "no job file for $config"
    # Shift opens every gate, but the copies still have to pair with their gate
    if [ -n "${EQUIV_GATE_COPIES:-}" ] && [ "$config" = shift ]; then
        echo "cloned_gates: allow" >> "$work/$config/job.yaml"
    fi
done

# Only exit 0 with no open point is a proof; the outer limit catches a checker that overruns its own budget
failed=0
if [ "${gated_status:-0}" -ne 0 ]; then
    echo "equiv-final: FAIL: the placed netlist is not proved equal to the RTL" >&2
    failed=1
fi
for config in $configs; do
    (cd "$work/$config" && timeout --kill-after=30 $((${wall[$config]} + 60)) $EQUIV_TOOL --config job.yaml > run.log 2>&1)
    status=$?
    python3 - "$work/$config/report.json" "$config" "$status" <<'EOF'
import json, sys
path, config, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open(path))
    points = report["comparison"]["compare_points_compared"]
    open_points = sum(design["compare_points"]["open"] for design in report["designs"])
    verdict = report["verdict"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"equiv-final: {config}: no report ({error})")
    sys.exit(1)
print(f"equiv-final: {config}: {verdict}, exit {status}, {points} compare points, {open_points} open,"
      f" {report['resources']['wall_s']:.0f} s")
sys.exit(0 if status == 0 and verdict == "EQUIVALENT" and open_points == 0 else 1)
EOF
    if [ $? -ne 0 ] || [ $status -ne 0 ]; then
        grep -h "Verdict" "$work/$config/run.log" | sed 's/.*\] //'
        tail -n 5 "$work/$config/run.log"
        echo "equiv-final: FAIL: exit $status from the equivalence checker for $config (log in $work/$config)" >&2
        failed=1
    fi
done
test $failed -eq 0 || exit 1
echo "equiv-final: proved, logs in $work"
