#!/usr/bin/env bash
# usage: scripts/wide_cases.sh WORK_DIR [broken CURRENT_WORK_DIR]
# In broken mode a run counts against a broken copy only where the same run passed in CURRENT_WORK_DIR,
# the work folder of a run of this script on the current RTL.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/wide_cases.sh WORK_DIR [broken CURRENT_WORK_DIR]"
work=${1:?$usage}
mode=${2:-current}
[ "$mode" = current ] || [ "$mode" = broken ] || { echo "$usage"; exit 1; }
reference=""
if [ "$mode" = broken ]; then
    reference=${3:?$usage}
fi
title="WIDE CASES"
[ "$mode" = current ] || title="WIDE CASES BROKEN INPUT"
parallel=4
extra_runs=("+test=random +seed=4")

fail() {
    echo "MISS $*"
    echo "$title: FAIL, $*"
    exit 1
}

# The thread counts below are the only ones, so no job server is taken from a calling make.
unset MAKEFLAGS MFLAGS MAKELEVEL

# TOOLS AND FILES
for tool in verilator make g++ python3 timeout diff; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
harness=tests/harness/fb_clock_gate_cells.v
for file in $harness tb/fb_tb.sv tb/fb_tb_tests.svh model/gen_wide_cases.py model/gen_cases.py model/fb_model.py \
    tests/wide/fb_configs.hex tests/wide/fb_golden.hex tests/wide/fb_configs.txt \
    tests/cases/fb_configs.hex tests/cases/fb_golden.hex "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "$file is missing"
done
if [ -n "$reference" ]; then
    [ -d "$reference/generated" ] || fail "$reference holds no run on the current RTL"
    diff -r -q tests/wide "$reference/generated" > /dev/null 2>&1 ||
        fail "the run on the current RTL in $reference read another wide set"
    reference=$(cd "$reference" && pwd)
fi

declare -A design_of=([frame_builder]=design.json [frame_builder_bw10]=designs/frame_builder_bw10.json)
levels="frame_builder frame_builder_bw10"

read_design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); exec(sys.argv[2])' "$1" "$2"
}

rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# CASE SETS
# The committed wide set must be what its generator writes. Each set gets a folder of its own, from
# which the bench reads tests/cases.
python3 model/gen_wide_cases.py "$work/generated" > "$work/generated.log" 2>&1 ||
    { cat "$work/generated.log"; fail "model/gen_wide_cases.py failed"; }
diff -r tests/wide "$work/generated" > "$work/generated.diff" 2>&1 ||
    fail "tests/wide differs from what model/gen_wide_cases.py writes (see $work/generated.diff)"
for set in wide cases; do
    mkdir -p "$work/sets/$set/tests/cases"
    cp "tests/$set/fb_configs.hex" "tests/$set/fb_golden.hex" "$work/sets/$set/tests/cases/"
done
records=$(sed -n -E 's|^// ([0-9]+) records of 512 words.*|\1|p' tests/wide/fb_configs.hex)
[ -n "$records" ] || fail "tests/wide/fb_configs.hex has no record count"
echo "$title: $records records of the wide set (model/gen_wide_cases.py), read by the locked bench as tests/cases"
echo "  $(command -v verilator): $(verilator --version)"

mapfile -t bench_runs < <(read_design design.json 'print("\n".join(d["bench"]["plusargs"]))') ||
    fail "design.json lists no bench runs"
[ "${#bench_runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
wide_runs=("${bench_runs[@]}" "${extra_runs[@]}")

run_name() {
    echo "$1" | sed -E 's/\+verilator\+[^ ]*//g; s/\+test=//; s/ \+seed=/_/; s/[ +]+/_/g; s/_+$//'
}

# BUILD
# Files under rtl/ are taken from the given copy of it.
build_level() {
    local level=$1
    local rtl=$2
    local obj=$3
    local jobs=$4
    local design=${design_of[$level]}
    [ -f "$design" ] || { echo "MISS $design is missing"; return 1; }
    local defines sources="" file macro
    defines=$(read_design "$design" 'print(" ".join("-D" + n for n in d.get("defines", [])))')
    for file in $(read_design "$design" 'print(" ".join(d["files"]))'); do
        [ "${file#rtl/}" = "$file" ] || file=$rtl/${file#rtl/}
        [ -f "$file" ] || { echo "MISS $file of $design is missing"; return 1; }
        sources="$sources $file"
    done
    for macro in $(read_design "$design" 'print(" ".join(d["macros"]))'); do
        [ -f "$srams/$macro.v" ] || { echo "MISS kit model $srams/$macro.v is missing"; return 1; }
        sources="$sources $srams/$macro.v"
    done
    mkdir -p "$obj"
    if ! timeout 1200 verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL $defines -Itb --top-module fb_tb -j "$jobs" -Mdir "$obj" -o fb_sim \
        $sources "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $harness tb/fb_tb.sv \
        > "$obj.log" 2>&1; then
        grep '%Error' "$obj.log" | head -10
        echo "MISS Verilator could not build the bench on $level from $rtl (see $obj.log)"
        return 1
    fi
    echo "  $level from $rtl: $design, ${defines:-no defines}, clk $(read_design "$design" 'print(d["clocks"][0]["period_ns"])') ns"
}

# Builds run side by side, each on its share of the threads.
build_all() {
    local jobs=$(( parallel / $# ))
    local job pids="" failed=0
    [ "$jobs" -ge 1 ] || jobs=1
    for job in "$@"; do
        read -r level rtl obj <<< "$job"
        build_level "$level" "$rtl" "$obj" "$jobs" > "$obj.txt" 2>&1 &
        pids="$pids $!"
    done
    for job in $pids; do
        wait "$job" || failed=1
    done
    for job in "$@"; do
        read -r level rtl obj <<< "$job"
        cat "$obj.txt"
    done
    return $failed
}

# RUNS
# A run passes when it finishes with BENCH PASS and its run line. The status file holds PASS or
# FAIL with the run line, or MISS when the run could not be judged.
simulate() {
    local level=$1
    local simulator=$2
    local set=$3
    local arguments=$4
    local log=$5
    local period status=0 test_name verdict line
    period=$(read_design "${design_of[$level]}" 'print(d["clocks"][0]["period_ns"])')
    ( cd "$work/sets/$set" && timeout 600 "$simulator" $arguments +period_ns="$period" ) > "$log" 2>&1 || status=$?
    test_name=$(echo "$arguments" | sed -E 's/(^|.* )\+test=([a-z0-9_]+).*/\2/')
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    line=$(grep "^run $test_name: " "$log" | tail -n 1 || true)
    if grep -q "unknown test $test_name\$" "$log"; then
        echo "MISS $level, $set, $arguments: the bench has no test $test_name"
    elif [ -z "$line" ] || [ -z "$verdict" ]; then
        echo "MISS $level, $set, $arguments did not finish (exit $status, see $log)"
    elif [ "$verdict" = "BENCH PASS" ] && [ "$status" -eq 0 ]; then
        echo "PASS $level, $set, $arguments: ${line#run $test_name: }"
    elif [ "$verdict" = "BENCH FAIL" ] && grep -q '^ERROR' "$log"; then
        echo "FAIL $level, $set, $arguments: ${line#run $test_name: }; $(grep -m 1 '^ERROR' "$log")"
    else
        echo "MISS $level, $set, $arguments: bench ended with '$verdict', exit $status (see $log)"
    fi
}

start_job() {
    while [ "$(jobs -r -p | wc -l)" -ge "$parallel" ]; do
        wait -n || true
    done
    "$@" &
}

# Starts the listed runs of one simulator on one set.
simulate_set() {
    local label=$1
    local level=$2
    local simulator=$3
    local set=$4
    shift 4
    local arguments
    mkdir -p "$work/$label/$set"
    for arguments in "$@"; do
        start_job simulate "$level" "$simulator" "$set" "$arguments" "$work/$label/$set/$(run_name "$arguments").log" \
            > "$work/$label/$set/$(run_name "$arguments").status" 2>&1
    done
}

sum_runs() {
    sed -n -E 's/^(PASS|FAIL) [^:]*: ([0-9]+) cycles, ([0-9]+) frames, ([0-9]+) cells.*/\2 \3 \4/p' "$@" |
        awk '{c += $1; f += $2; n += $3} END {print c + 0, f + 0, n + 0}'
}

# CURRENT RTL
# Every bench run of design.json and the fourth random seed, on both levels, on the wide set.
if [ "$mode" = current ]; then
    start=$SECONDS
    jobs_list=()
    for level in $levels; do
        jobs_list+=("$level rtl $work/$level/obj")
        mkdir -p "$work/$level"
    done
    build_all "${jobs_list[@]}" || fail "a level could not be built"
    echo "  built in $((SECONDS - start)) s"

    start=$SECONDS
    for level in $levels; do
        simulate_set "$level" "$level" "$work/$level/obj/fb_sim" wide "${wide_runs[@]}"
    done
    wait
    echo "  simulated in $((SECONDS - start)) s"

    failed=0
    total=0
    for level in $levels; do
        for arguments in "${wide_runs[@]}"; do
            status_file=$work/$level/wide/$(run_name "$arguments").status
            total=$((total + 1))
            if grep -q '^PASS ' "$status_file"; then
                sed 's/^PASS /  /' "$status_file"
            else
                sed -E 's/^(FAIL|MISS) /MISS /' "$status_file"
                failed=$((failed + 1))
            fi
        done
    done
    [ "$failed" -eq 0 ] || fail "$failed of $total runs on the wide set did not pass"
    read -r cycles frames cells < <(sum_runs "$work"/*/wide/*.status)
    echo "$title: PASS, $total runs of the locked bench on the wide set ($records records), ${#wide_runs[@]} on each" \
        "level, $cycles cycles, $frames frames and $cells cells"
    exit 0
fi

# BROKEN INPUTS
# Three copies of the current RTL with one line changed each, as sign-off's mutants 91 (seed 310),
# 104 (seed 683) and 103 (seed 610) change it: bit 2 of the sub-slice index stuck at 0 where the walk
# moves to the next type-2 PLP in the same sub-slice, bit 12 of the symbol index inverted at the
# increment's input after a P2 symbol, and bit 9 of the data symbol count held at 0. The count's
# register is masked where it loads, since it only counts down from there. A line is found by its exact
# text and, where the text stands twice, by the line before it, and must stand exactly once. Each copy
# must fail a run on the wide set. Its runs on the locked set show whether the locked cases catch it.
breaks="subslice_bit2 symbol_index_bit12 data_symbols_bit9"
declare -A break_mutant=([subslice_bit2]="91 (seed 310)" [symbol_index_bit12]="104 (seed 683)"
    [data_symbols_bit9]="103 (seed 610)")
declare -A break_file=([subslice_bit2]=fb_mapper.sv [symbol_index_bit12]=fb_mapper.sv
    [data_symbols_bit9]=fb_mapper.sv)
declare -A break_before=([subslice_bit2]="          follow_index = next_index + 3'd1;"
    [symbol_index_bit12]="        l1_left <= active_layout.l1_cells;"
    [data_symbols_bit9]="      p2_remaining <= active_layout.n_p2 - 4'd1;")
declare -A break_from=([subslice_bit2]="          follow_subslice = next_subslice;"
    [symbol_index_bit12]="        symbol_index <= symbol_index + 13'd1;"
    [data_symbols_bit9]="      data_remaining <= active_layout.l_data;")
declare -A break_to=([subslice_bit2]="          follow_subslice = {next_subslice[14:3], 1'b0, next_subslice[1:0]};"
    [symbol_index_bit12]="        symbol_index <= (symbol_index ^ 13'h1000) + 13'd1;"
    [data_symbols_bit9]="      data_remaining <= active_layout.l_data & 12'hdff;")

echo "$title: the current RTL with mutants 91 (seed 310), 104 (seed 683) and 103 (seed 610) of sign-off's draws," \
    "on both levels"
jobs_list=()
for name in $breaks; do
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    line=$(python3 -c 'import sys
path, before, old, new = sys.argv[1:5]
lines = open(path).read().split("\n")
found = [n for n, line in enumerate(lines) if line == old and n > 0 and lines[n - 1] == before]
if len(found) != 1:
    sys.exit(f"{old.strip()} after {before.strip()} stands {len(found)} times in {path}")
lines[found[0]] = new
open(path, "w").write("\n".join(lines))
print(found[0] + 1)' "$work/$name/rtl/${break_file[$name]}" "${break_before[$name]}" \
        "${break_from[$name]}" "${break_to[$name]}") || fail "the $name break does not apply to rtl/${break_file[$name]}"
    diff -u "rtl/${break_file[$name]}" "$work/$name/rtl/${break_file[$name]}" > "$work/$name/break.diff" || true
    [ "$(grep -c '^+ ' "$work/$name/break.diff")" -eq 1 ] || fail "the $name break changed other than one line"
    echo "  $name, mutant ${break_mutant[$name]}: rtl/${break_file[$name]} line $line:" \
        "$(grep -E '^\+ ' "$work/$name/break.diff" | sed -E 's/^\+\s+//')"
    for level in $levels; do
        jobs_list+=("$level $work/$name/rtl $work/$name/$level")
    done
done

start=$SECONDS
build_all "${jobs_list[@]}" || fail "a broken copy could not be built"
echo "  built in $((SECONDS - start)) s"

start=$SECONDS
for name in $breaks; do
    for level in $levels; do
        simulate_set "$name/$level" "$level" "$work/$name/$level/fb_sim" wide "${wide_runs[@]}"
        simulate_set "$name/$level" "$level" "$work/$name/$level/fb_sim" cases "${bench_runs[@]}"
    done
done
wait
echo "  simulated in $((SECONDS - start)) s"

# VERDICT
# A copy is caught when a wide run ends in BENCH FAIL with an error and the same run passed on the
# current RTL. A run that could not be judged counts as neither.
bad=0
caught=""
for name in $breaks; do
    caught="$caught; mutant ${break_mutant[$name]}"
    for level in $levels; do
        for set in wide cases; do
            cat "$work/$name/$level/$set"/*.status | sed "s/^/  $name: /"
        done
        wide_failed=0
        first=""
        for arguments in "${wide_runs[@]}"; do
            status_file=$work/$name/$level/wide/$(run_name "$arguments").status
            grep -q '^FAIL ' "$status_file" || continue
            if ! grep -q '^PASS ' "$reference/$level/wide/$(run_name "$arguments").status" 2> /dev/null; then
                echo "MISS $name on $level, $arguments: failed, but passed on the current RTL in no run of $reference"
                bad=1
                continue
            fi
            wide_failed=$((wide_failed + 1))
            [ -n "$first" ] ||
                first="$(run_name "$arguments") at $(sed -E 's/.*; ERROR (cycle [0-9]+): .*/\1/' "$status_file")"
        done
        locked_passed=$(cat "$work/$name/$level/cases"/*.status | grep -c '^PASS ' || true)
        unjudged=$(cat "$work/$name/$level"/*/*.status | grep -c '^MISS ' || true)
        if [ "$unjudged" -ne 0 ]; then
            echo "MISS $name on $level: $unjudged runs could not be judged"
            bad=1
        fi
        if [ "$wide_failed" -eq 0 ]; then
            echo "MISS $name on $level: mutant ${break_mutant[$name]} failed no wide run that passes on the current RTL"
            bad=1
            continue
        fi
        caught="$caught, $level failed $wide_failed of ${#wide_runs[@]} wide runs (first $first)"
        caught="$caught and passed $locked_passed of ${#bench_runs[@]} locked runs"
    done
done
[ "$bad" -eq 0 ] || fail "a broken copy was not caught on the wide set"
echo "$title: PASS${caught}"
