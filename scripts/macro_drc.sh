#!/usr/bin/env bash
# Usage: macro_drc.sh GDS TOP MACROS OUT_DIR
# The kit's DRC decks, main and extra rules, on the macros' area of a layout: every SRAM macro of the kit
# whole, with what is drawn within 5 um of one (scripts/macro_drc.py cut). Each macro master is also run
# alone, in the orientations that the layout uses, so that a marker that the kit's macro and deck give
# without the layout is told from one that the layout adds; only the second fails the check. Density is
# left out (no fill is drawn).
# MACRO_DRC_PARTS (default 3) is run_drc.py's --mp for each run; the three runs go side by side. Each
# KLayout runs MACRO_DRC_THREADS threads (default 2; the kit's default, one per core, took 12.6 GB in
# one tiled table and was killed when memory ran out).
# MACRO_DRC_EXTRA=0 leaves the extra rules out, and the result line says so.
set -u
if [ $# -lt 4 ]; then
    echo "usage: $0 GDS TOP MACROS OUT_DIR" >&2
    exit 2
fi
gds=$1 top=$2 macros=$3 out=$4
shift 4
: "${PDK_ROOT:?PDK_ROOT is not set}" "${PYTHON_EXE:?PYTHON_EXE is not set}"
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
parts=${MACRO_DRC_PARTS:-3}
threads=${MACRO_DRC_THREADS:-2}
extra=()
count_extra=()
if [ "${MACRO_DRC_EXTRA:-1}" = 0 ]; then
    extra=(--disable_extra_rules)
    count_extra=(--no-extra)
fi
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "MISS   $1"
    echo "MACRO DRC CHECK: did not run, 1 missed"
    exit 1
}

[ -f "$deck" ] || fail "no $deck"
command -v klayout > /dev/null || fail "no klayout on PATH"
rm -rf "$out"
mkdir -p "$out/alone"
"$PYTHON_EXE" "$here/macro_drc.py" cut "$gds" "$out/macro_area.gds" --top "$top" --macros "$macros" \
    || fail "the cut of $gds did not end"
"$PYTHON_EXE" "$here/macro_drc.py" lone "$out/macro_area.gds" "$out/alone" || fail "no macro master alone"

# run_drc.py's exit status is printed but not judged, since it does not tell markers from a failed run;
# count reads the report and the log, and fails a run that did not end.
run() {
    "$PYTHON_EXE" "$deck" --path="$1" --topcell="$2" --run_dir="$3" --mp="$parts" --no_density \
        --density_thr="$threads" \
        "${extra[@]}" > "$3.log" 2>&1
    echo "deck   $(basename "$1"): exit $?, $(grep -c 'completed in' "$3.log") tables and decks ended"
}
pids=()
run "$out/macro_area.gds" MACRO_AREA "$out/drc" & pids+=($!)
alone=()
for master in "$out"/alone/*.gds; do
    name=$(basename "$master" .gds)
    run "$master" LONE "$out/alone/$name" & pids+=($!)
    alone+=(--alone "$out/alone/$name")
done
wait "${pids[@]}"
"$PYTHON_EXE" "$here/macro_drc.py" count "$out/drc" --log "$out/drc.log" "${alone[@]}" "${count_extra[@]}"
