#!/usr/bin/env bash
# Placed netlist against the RTL, as equiv.sh THREADS WALL_SECONDS with the Makefile's exported settings
set -uo pipefail

threads=$1
wall=$2
scan_out=scan_out

fail() {
    echo "equiv: FAIL: $*" >&2
    exit 1
}

build=$(realpath -e "$RESULTS_DIR") || fail "no build folder $RESULTS_DIR"
for input in "$build/2_place.odb" "$build/stages/hints.lec"; do
    test -s "$input" || fail "missing $input"
done

# The checker refuses linked paths and inputs beside its job, so it runs in the real folder with inputs below
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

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

# Reference from the RTL, macros as boxes
options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
if [ -n "${TAPS:-}" ]; then
    options+=(-G "TAPS=$TAPS")
fi
$SYNTH_TOOL ref --top "$DESIGN_TOP" "${options[@]}" --remove-port "$scan_out" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1 \
    && test -s "$work/in/ref.v" || { tail -5 "$work/ref.log"; fail "no reference"; }

# Netlist from the placed database
EQUIV_ODB=$build/2_place.odb EQUIV_NETLIST=$work/in/net.v EQUIV_SCAN_OUT=$scan_out \
    $PNR_TOOL -exit -no_init -no_splash -threads "$threads" -log "$work/netlist.log" tools/equiv_netlist.tcl \
    > /dev/null 2>&1 && test -s "$work/in/net.v" || { tail -5 "$work/netlist.log"; fail "no netlist"; }

cp -r "$build/stages" "$work/in/stages" || fail "stages not copied"

# Job file
clocks=$(python3 -c 'import json; print(", ".join("'\''%s'\''" % c["port"] for c in json.load(open("design.json"))["clocks"]))') \
    || fail "no clocks in design.json"
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$DESIGN_TOP|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" tools/equiv_job.yaml > "$work/job.yaml" || fail "no job file"

# Only exit 0 is a proof; the outer limit catches a checker that overruns its own budget
cd "$work"
timeout --kill-after=30 $((wall + 120)) $EQUIV_TOOL --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log | sed 's/.*\] //'
if [ $status -ne 0 ]; then
    tail -5 run.log
    fail "exit $status from the equivalence checker (log in $work)"
fi
echo "equiv: proved, log in $work"
