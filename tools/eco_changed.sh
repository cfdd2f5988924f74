#!/usr/bin/env bash
# Registers whose next state changed between release 1.0's netlist and the ECO's, as
# eco_changed.sh OLD.v NEW.v OUT.json WORK THREADS WALL_SECONDS
# Random vectors name the points that differ; the checker then proves, register by register, that no other
# point does, with the named registers' data pins and the new registers cut on both sides. A difference that it
# finds joins the list and the proof runs again.
set -uo pipefail

old=$(realpath -e "$1") || { echo "eco_changed: no netlist $1" >&2; exit 1; }
new=$(realpath -e "$2") || { echo "eco_changed: no netlist $2" >&2; exit 1; }
out=$3
work=$4
threads=$5
wall=$6

fail() {
    echo "eco_changed: FAIL: $*" >&2
    exit 1
}

libdir=$(realpath -e "$PLATFORM_DIR/lib/NLDM") || fail "no Liberty folder"
lefdir=$(realpath -e "$PLATFORM_DIR/lef") || fail "no LEF folder"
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
lefs=("$lefdir"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
for macro in $MACRO_NAMES; do
    lefs+=("$lefdir/$macro.lef")
done
combinational=()
for lib in "${libs[@]}"; do
    case $lib in *SEQ*|*fake*) ;; *) combinational+=("$lib") ;; esac
done

rm -rf "$work"
mkdir -p "$work"
work=$(realpath -e "$work")
cones=(python3 scripts/eco_cones.py --old "$old" --new "$new" --lef "${lefs[@]}" --liberty "${combinational[@]}"
       --out "$out")
"${cones[@]}" --cut-dir "$work/in" || fail "no list of changed points"

options=()
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
for clock in clk_core clk_smp clk_ring clk_scan; do
    options+=(--clock "$clock")
done

for round in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20; do
    (cd "$work" && timeout --kill-after=30 $((wall + 60)) $EQUIV_TOOL in/old.v in/new.v --top "$DESIGN_TOP" \
        "${options[@]}" --paired --const scan_en=0 --report report.json --log check.log --threads "$threads" \
        --wall "$wall" > run_$round.log 2>&1)
    status=$?
    grep -h "^[A-Z-]* (mode" "$work/run_$round.log"
    case $status in
        0) echo "eco_changed: every other point proved unchanged in round $round"; exit 0 ;;
        1) "${cones[@]}" --proof-report "$work/report.json" --cut-dir "$work/in" || fail "round $round" ;;
        *) tail -5 "$work/run_$round.log"; fail "exit $status from the equivalence checker in round $round" ;;
    esac
done
fail "the list still grows after 20 rounds"
