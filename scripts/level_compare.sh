#!/usr/bin/env bash
# usage: scripts/level_compare.sh WORK_DIR [broken [REUSE_DIR]]
# broken passes only when each broken input gets its expected verdict. It takes the traces of an earlier
# comparison in REUSE_DIR when they are newer than every source.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/level_compare.sh WORK_DIR [broken [REUSE_DIR]]"
work=${1:?$usage}
mode=${2:-levels}
reuse=${3:-}
[ "$mode" = levels ] || [ "$mode" = broken ] || { echo "$usage"; exit 1; }
title="LEVEL COMPARISON"
[ "$mode" = levels ] || title="LEVEL COMPARISON BROKEN INPUT"
differences=tests/level_differences.txt

fail() {
    echo "MISS $*"
    echo "$title: FAIL, $*"
    exit 1
}

# TOOLS AND MODELS
for tool in verilator make g++ python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
harness="tests/harness/fb_clock_gate_cells.v tests/harness/fb_level_trace.sv tests/harness/fb_level_binds.sv"
for file in $harness tb/fb_tb.sv tb/fb_tb_tests.svh tests/cases/fb_configs.hex tests/cases/fb_golden.hex \
    scripts/level_compare.py $differences "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "$file is missing"
done

declare -A design_of=([frame_builder]=design.json [frame_builder_bw10]=designs/frame_builder_bw10.json)
levels="frame_builder frame_builder_bw10"

rm -rf "$work"
mkdir -p "$work"

read_design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); exec(sys.argv[2])' "$1" "$2"
}

run_name() {
    echo "$1" | tr -d '+' | sed -E 's/test=//; s/ seed=/_/'
}

# REUSED TRACES
# A trace of REUSE_DIR is taken only when its run passed, it is complete, and no file that goes into the
# simulation is newer than it.
trace_dir=$work
if [ "$mode" = broken ] && [ -n "$reuse" ]; then
    sources="${design_of[*]} $harness tb/fb_tb.sv tb/fb_tb_tests.svh tests/cases/fb_configs.hex tests/cases/fb_golden.hex"
    for level in $levels; do
        [ -f "${design_of[$level]}" ] || fail "${design_of[$level]} is missing"
        sources="$sources $(read_design "${design_of[$level]}" 'print(" ".join(d["files"]))')"
        for macro in $(read_design "${design_of[$level]}" 'print(" ".join(d["macros"]))'); do
            sources="$sources $srams/$macro.v"
        done
    done
    fresh=1
    for trace in workload/frame_builder underflow_lanes/frame_builder underflow_lanes/frame_builder_bw10; do
        if [ ! -f "$reuse/$trace.trace" ] || [ ! -f "$reuse/$trace.status" ] || grep -q '^MISS' "$reuse/$trace.status" ||
            ! tail -n 1 "$reuse/$trace.trace" | grep -q -E '^[0-9]+ end$'; then
            fresh=0
            break
        fi
        for file in $sources; do
            [ "$file" -nt "$reuse/$trace.trace" ] && { fresh=0; break; }
        done
    done
    if [ "$fresh" -eq 1 ]; then
        trace_dir=$reuse
        echo "$title: traces of $reuse reused, newer than every source"
        cat "$reuse/workload/frame_builder.status" "$reuse/underflow_lanes/frame_builder.status" \
            "$reuse/underflow_lanes/frame_builder_bw10.status"
    fi
fi

# BUILD
# Each level takes its own file list, defines, memory models and clock period from its design file.
declare -A period_of
build_level() {
    local level=$1
    local design=${design_of[$level]}
    [ -f "$design" ] || { echo "MISS $design is missing"; return 1; }
    local files defines models
    files=$(read_design "$design" 'print(" ".join(d["files"]))')
    defines=$(read_design "$design" 'print(" ".join("-D" + n for n in d.get("defines", [])))')
    models=$(read_design "$design" 'print(" ".join(d["macros"]))')
    local sources=""
    for file in $files; do
        [ -f "$file" ] || { echo "MISS $file of $design is missing"; return 1; }
        sources="$sources $file"
    done
    for macro in $models; do
        [ -f "$srams/$macro.v" ] || { echo "MISS kit model $srams/$macro.v is missing"; return 1; }
        sources="$sources $srams/$macro.v"
    done
    mkdir -p "$work/$level"
    if ! timeout 1800 verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL $defines -Itb --top-module fb_tb -j 4 -Mdir "$work/$level/obj" -o fb_sim \
        $sources "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $harness tb/fb_tb.sv \
        > "$work/$level/build.log" 2>&1; then
        grep '%Error' "$work/$level/build.log" | head -10
        echo "MISS Verilator could not build the bench on $level (see $work/$level/build.log)"
        return 1
    fi
    echo "  $level: $design, ${defines:-no defines}, clk $(read_design "$design" 'print(d["clocks"][0]["period_ns"])') ns"
}

simulate() {
    local level=$1
    local arguments=$2
    local name
    name=$(run_name "$arguments")
    local log=$work/$name/$level.log
    local trace=$work/$name/$level.trace
    local status=0
    timeout 300 "$work/$level/obj/fb_sim" $arguments +period_ns="${period_of[$level]}" +level_trace="$trace" \
        > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
        echo "MISS $level, $arguments did not finish (exit $status, see $log)"
        return 1
    fi
    local verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "MISS $level, $arguments: bench ended with '${verdict:-nothing}' (see $log)"
        return 1
    fi
    local test_name
    test_name=$(echo "$arguments" | sed -E 's/(^|.* )\+test=([a-z0-9_]+).*/\2/')
    if ! grep -q "^run $test_name: " "$log"; then
        echo "MISS $level, $arguments: no line 'run $test_name:' (see $log)"
        return 1
    fi
    if grep -q '^LEVEL TRACE ERROR' "$log" || [ ! -s "$trace" ]; then
        echo "MISS $level, $arguments wrote no trace (see $log)"
        return 1
    fi
    echo "  $level, $arguments: $(grep "^run $test_name: " "$log" | sed 's/^run [^:]*: //')"
}

if [ "$mode" = levels ]; then
    echo "$title: frame_builder and frame_builder_bw10 RTL, each under the bench at its own clock, port events compared"
    runs=("+test=workload" "+test=underflow_lanes" "+test=stall" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3")
elif [ "$trace_dir" = "$work" ]; then
    echo "$title: no fresh traces to reuse, so both levels are built for workload and underflow_lanes"
    runs=("+test=workload" "+test=underflow_lanes")
else
    runs=()
fi

if [ "${#runs[@]}" -gt 0 ]; then
    start=$SECONDS
    pids=""
    for level in $levels; do
        build_level "$level" > "$work/build_$level.txt" 2>&1 &
        pids="$pids $!"
    done
    built=1
    for pid in $pids; do
        wait "$pid" || built=0
    done
    cat "$work"/build_*.txt
    [ "$built" -eq 1 ] || fail "a level could not be built"
    for level in $levels; do
        period_of[$level]=$(read_design "${design_of[$level]}" 'print(d["clocks"][0]["period_ns"])') ||
            fail "${design_of[$level]} has no clock period"
    done
    echo "  built in $((SECONDS - start)) s"

    # RUNS
    start=$SECONDS
    pids=""
    for arguments in "${runs[@]}"; do
        name=$(run_name "$arguments")
        mkdir -p "$work/$name"
        for level in $levels; do
            [ "$mode" = broken ] && [ "$name" = workload ] && [ "$level" != frame_builder ] && continue
            simulate "$level" "$arguments" > "$work/$name/$level.status" 2>&1 &
            pids="$pids $!"
        done
    done
    for pid in $pids; do
        wait "$pid" || true
    done
    echo "  simulated in $((SECONDS - start)) s"
fi

# BROKEN INPUTS
if [ "$mode" = broken ]; then
    echo "$title: frame_builder's workload trace against itself, a copy with one cell a cycle late and one with a cell"
    echo "  changed; the underflow_lanes traces with one stated ERRORS read changed, and with one STATUS poll off the list"
    for trace in workload/frame_builder underflow_lanes/frame_builder underflow_lanes/frame_builder_bw10; do
        if [ "$trace_dir" = "$work" ]; then
            cat "$work/$trace.status"
            grep -q '^MISS' "$work/$trace.status" && fail "the run of $trace failed"
        fi
    done
    trace=$trace_dir/workload/frame_builder.trace
    python3 scripts/level_compare.py delay "$trace" "$work/delayed.trace" | tee "$work/delayed.txt"
    python3 scripts/level_compare.py change "$trace" "$work/changed.trace" | tee "$work/changed.txt"
    read -r index from to < <(sed -n -E 's/^BROKEN cell event ([0-9]+) delayed from cycle ([0-9]+) to ([0-9]+)$/\1 \2 \3/p' \
        "$work/delayed.txt")
    [ -n "${to:-}" ] || fail "no delayed copy made"

    underflow=$trace_dir/underflow_lanes
    python3 scripts/level_compare.py change-read $differences underflow_lanes "$underflow/frame_builder_bw10.trace" \
        "$work/read_changed.trace" | tee "$work/read_changed.txt"
    stated_key=$(sed -n 's/^BROKEN stated key: //p' "$work/read_changed.txt")
    changed_key=$(sed -n 's/^BROKEN changed key: //p' "$work/read_changed.txt")
    [ -n "$stated_key" ] && [ -n "$changed_key" ] || fail "no copy with a changed ERRORS read made"
    removed=$(grep -m 1 '^underflow_lanes | axi_read | reads [0-9/]*: 008=' $differences || true)
    [ -n "$removed" ] || fail "$differences states no STATUS poll of underflow_lanes"
    removed_key=$(echo "$removed" | awk -F ' [|] ' '{print $3}')
    grep -v -x -F "$removed" $differences > "$work/short_list.txt"
    echo "BROKEN stated difference left off the list: $removed_key"

    start=$SECONDS
    pids=""
    for copy in itself delayed changed read_changed short_list; do
        mkdir -p "$work/$copy"
        case $copy in
            itself) arguments=("$copy" "$trace" "$trace" "$work/$copy" none frame_builder "$copy") ;;
            delayed | changed) arguments=("$copy" "$trace" "$work/$copy.trace" "$work/$copy" none frame_builder "$copy") ;;
            read_changed) arguments=(underflow_lanes "$underflow/frame_builder.trace" "$work/$copy.trace" "$work/$copy"
                $differences) ;;
            short_list) arguments=(underflow_lanes "$underflow/frame_builder.trace" "$underflow/frame_builder_bw10.trace"
                "$work/$copy" "$work/short_list.txt") ;;
        esac
        (
            status=0
            python3 scripts/level_compare.py compare "${arguments[@]}" > "$work/$copy.log" 2>&1 || status=$?
            echo "$status" > "$work/$copy.status"
        ) &
        pids="$pids $!"
    done
    for pid in $pids; do
        wait "$pid"
    done
    for copy in itself delayed changed read_changed short_list; do
        sed "s/^/  $copy: /" "$work/$copy.log"
    done
    echo "  compared in $((SECONDS - start)) s"

    bad=0
    expect() {
        grep -q -E "$2" "$work/$1.log" || { echo "MISS $1: no line matching '$2'"; bad=1; }
    }
    refuse() {
        ! grep -q -E "$2" "$work/$1.log" || { echo "MISS $1: a line matches '$2'"; bad=1; }
    }
    expect_text() {
        grep -q -F "$2" "$work/$1.log" || { echo "MISS $1: no line with '$2'"; bad=1; }
    }
    misses() {
        [ "$(grep -c '^  MISS' "$work/$1.log" || true)" -eq "$2" ] || { echo "MISS $1: not exactly $2 MISS lines"; bad=1; }
    }

    # Against itself every offset is 0 and nothing differs.
    [ "$(cat "$work/itself.status")" -eq 0 ] || { echo "MISS itself: the comparison failed"; bad=1; }
    expect itself "^RUN itself: content equal$"
    expect itself "^  cell .*content equal, offsets 0\.\.0, most"
    refuse itself "offsets ([^0]|0\.\.[^0])|of offset from|MISS|not compared"

    # One cell late: content equal, and the cell groups alone show +1 at exactly that cell and 0 after it.
    [ "$(cat "$work/delayed.status")" -eq 0 ] || { echo "MISS delayed: a timing difference failed the comparison"; bad=1; }
    expect delayed "^RUN delayed: content equal$"
    changes="^    3 changes of offset from event 0 \(cycles [0-9]+ and [0-9]+\): 0, event $index \(cycles $from and $to\): \+1, event $((index + 1)) \(cycles [0-9]+ and [0-9]+\): 0$"
    for group in cell_offer cell; do
        grep -A1 -E "^  $group +events" "$work/delayed.log" > "$work/delayed_$group.txt" || true
        grep -q -E "^  $group +events .*content equal, offsets 0\.\.\+1, most often 0 \([0-9]+ of [0-9]+\)$" \
            "$work/delayed_$group.txt" || { echo "MISS delayed: $group does not show offsets 0..+1"; bad=1; }
        grep -q -E "$changes" "$work/delayed_$group.txt" ||
            { echo "MISS delayed: $group does not show +1 at cell event $index alone"; bad=1; }
    done
    [ "$(grep -c -E 'offsets (0\.\.[^0]|[^0])' "$work/delayed.log")" -eq 2 ] ||
        { echo "MISS delayed: a group besides the cells shows an offset"; bad=1; }

    # One cell changed: a MISS at exactly that cell, and the comparison fails.
    [ "$(cat "$work/changed.status")" -eq 1 ] || { echo "MISS changed: the comparison did not fail"; bad=1; }
    for group in cell_offer cell; do
        expect changed "^  MISS changed $group: not a stated difference: events $index\.\.$index, 1 differ, first '[0-9a-f]{8} [01]{3} [0-3]' / '[0-9a-f]{8} [01]{3} [0-3]' \(cycles $from/$from\)"
    done
    expect_text changed "  MISS changed lane_to_cell: not a stated difference: 1 data cells of changed match no lane transfer"
    misses changed 3

    # One stated ERRORS read changed: that read is no longer the stated difference, and the new value is not stated.
    [ "$(cat "$work/read_changed.status")" -eq 1 ] || { echo "MISS read_changed: the comparison did not fail"; bad=1; }
    expect_text read_changed "  MISS underflow_lanes axi_read: not a stated difference: $changed_key (cycles "
    expect_text read_changed "  MISS underflow_lanes axi_read: stated difference not seen: $stated_key"
    misses read_changed 2

    # One STATUS poll left off the list: exactly that poll is reported.
    [ "$(cat "$work/short_list.status")" -eq 1 ] || { echo "MISS short_list: the comparison did not fail"; bad=1; }
    expect_text short_list "  MISS underflow_lanes axi_read: not a stated difference: $removed_key (cycles "
    misses short_list 1

    if [ "$bad" -ne 0 ]; then
        echo "$title: FAIL, the comparison did not report the broken inputs as expected"
        exit 1
    fi
    echo "$title: PASS, equal against itself, cell event $index reported +1 when a cycle late and as a MISS when changed," \
        "an ERRORS read changed to $(sed -n -E 's/^BROKEN ERRORS read .* to ([0-9a-f]+)$/\1/p' "$work/read_changed.txt")" \
        "and a STATUS poll left off the list reported as MISS"
    exit 0
fi

# COMPARISON
failed=0
start=$SECONDS
pids=""
for arguments in "${runs[@]}"; do
    name=$(run_name "$arguments")
    run_bad=0
    for level in $levels; do
        grep -q '^MISS' "$work/$name/$level.status" && run_bad=1
    done
    echo "$run_bad" > "$work/$name/run_bad"
    [ "$run_bad" -eq 0 ] || continue
    (
        status=0
        python3 scripts/level_compare.py compare "$name" "$work/$name/frame_builder.trace" \
            "$work/$name/frame_builder_bw10.trace" "$work/$name" $differences > "$work/$name/compare.log" 2>&1 || status=$?
        echo "$status" > "$work/$name/compare.status"
    ) &
    pids="$pids $!"
done
for pid in $pids; do
    wait "$pid"
done
names=()
for arguments in "${runs[@]}"; do
    name=$(run_name "$arguments")
    names+=("$name")
    cat "$work/$name/frame_builder.status" "$work/$name/frame_builder_bw10.status"
    if [ "$(cat "$work/$name/run_bad")" -ne 0 ]; then
        failed=$((failed + 1))
        continue
    fi
    cat "$work/$name/compare.log"
    [ "$(cat "$work/$name/compare.status")" -le 1 ] || failed=$((failed + 1))
done
echo "  compared in $((SECONDS - start)) s"
python3 scripts/level_compare.py total "$work" "$failed" $differences "${names[@]}"
