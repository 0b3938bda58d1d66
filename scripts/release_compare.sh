#!/usr/bin/env bash
# usage: scripts/release_compare.sh WORK_DIR [broken]
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/release_compare.sh WORK_DIR [broken]"
work=${1:?$usage}
mode=${2:-release}
[ "$mode" = release ] || [ "$mode" = broken ] || { echo "$usage"; exit 1; }
title="RELEASE COMPARISON"
[ "$mode" = release ] || title="RELEASE COMPARISON BROKEN INPUT"

release=611f2c4
stated_runs="sweep_axi axi_reset_result"
stated_core_runs="sweep_core"
release_patch=eco/eco2/rtl.patch
prefix=r15_
parallel=6

fail() {
    echo "MISS $*"
    echo "$title: FAIL, $*"
    exit 1
}

# TOOLS AND MODELS
for tool in verilator make g++ python3 git patch tar timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
harness="tests/harness/fb_clock_gate_cells.v tests/harness/fb_release_lockstep.sv"
for file in $harness tb/fb_tb.sv tb/fb_tb_tests.svh tests/cases/fb_configs.hex tests/cases/fb_golden.hex \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "$file is missing"
done
git cat-file -e "$release^{commit}" 2> /dev/null || fail "git commit $release is not in this repository"
git cat-file -e "$release:$release_patch" 2> /dev/null || fail "$release has no $release_patch"

declare -A design_of=([frame_builder]=design.json [frame_builder_bw10]=designs/frame_builder_bw10.json)
levels="frame_builder frame_builder_bw10"

read_design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); exec(sys.argv[2])' "$1" "$2"
}

run_name() {
    echo "$1" | tr -d '+' | sed -E 's/test=//; s/ seed=/_/; s/ /_/g'
}

rm -rf "$work"
mkdir -p "$work"

# REFERENCE TREE
# Release 1.5 is the rtl tree of its commit with the ECO's RTL patch applied. Its design files of that
# commit give the file list and defines of each level.
reference=$work/ref
mkdir -p "$reference/tree"
git archive "$release" rtl | tar -x -C "$reference/tree" || fail "git archive $release rtl failed"
git show "$release:$release_patch" > "$reference/rtl.patch"
patch -p1 -d "$reference/tree" --batch --forward --no-backup-if-mismatch < "$reference/rtl.patch" \
    > "$reference/patch.log" 2>&1 || { cat "$reference/patch.log"; fail "$release_patch does not apply to $release"; }
[ -z "$(find "$reference/tree" -name '*.rej' -o -name '*.orig')" ] || fail "$release_patch left rejects in $reference/tree"
for level in $levels; do
    git show "$release:${design_of[$level]}" > "$reference/$level.json" ||
        fail "$release has no ${design_of[$level]}"
done
echo "$title: release 1.5 is $release with $(grep -c '^+++ ' "$reference/rtl.patch") files patched by $release_patch"

# RENAMING
# Every module and package that a reference file declares gets the prefix, wherever its name stands as
# a word. Kit cells and memory models are not declared there, so both copies share them.
rename_reference() {
    local tree=$1
    local renamed=$2
    local files
    files=$(for level in $levels; do read_design "$reference/$level.json" 'print("\n".join(d["files"]))'; done | sort -u)
    local names=""
    for file in $files; do
        [ -f "$tree/$file" ] || { echo "MISS $file of release 1.5 is missing"; return 1; }
        names="$names $(sed -n -E 's/^\s*(module|package|interface)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "$tree/$file")"
    done
    local pattern
    pattern=$(echo $names | tr ' ' '|')
    [ -n "$pattern" ] || { echo "MISS no module found in release 1.5"; return 1; }
    for file in $files; do
        mkdir -p "$renamed/$(dirname "$file")"
        sed -E "s/\b($pattern)\b/$prefix\1/g" "$tree/$file" > "$renamed/$file"
    done
    local declared
    declared=$(cat $(for file in $files; do echo "$renamed/$file"; done) |
        sed -n -E 's/^\s*(module|package|interface)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p')
    if echo "$declared" | grep -q -v "^$prefix"; then
        echo "MISS a release 1.5 module kept its name: $(echo "$declared" | grep -v "^$prefix" | tr '\n' ' ')"
        return 1
    fi
    echo "$declared" | grep -q -x "${prefix}frame_builder" || { echo "MISS release 1.5 has no frame_builder"; return 1; }
    echo "$(echo "$declared" | wc -l)"
}

count=$(rename_reference "$reference/tree" "$reference/renamed") || fail "${count#MISS }"
echo "  $count modules and packages of release 1.5 renamed ${prefix}*"

# OUTPUT PORTS
# The harness compares a fixed list of ports, which must be every output of both tops.
output_ports() {
    sed -n -E 's/^\s*output\s+logic\s*(\[[^]]*\])?\s*([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "$1" | sort
}
compared_ports=$(sed -n -E 's/^\s*compare_port\("([a-z0-9_]+)".*/\1/p' tests/harness/fb_release_lockstep.sv | sort)
current_top=$(grep -l -E '^\s*module\s+frame_builder\b' $(read_design design.json 'print(" ".join(d["files"]))') || true)
[ -n "$current_top" ] || fail "no file of design.json declares frame_builder"
[ "$(output_ports "$current_top")" = "$compared_ports" ] ||
    fail "the outputs of $current_top are not the ports that the harness compares"
[ "$(output_ports "$reference/tree/rtl/frame_builder.sv")" = "$compared_ports" ] ||
    fail "the outputs of release 1.5 are not the ports that the harness compares"
echo "  $(echo "$compared_ports" | wc -l) output ports compared in every cycle: $(echo $compared_ports | tr ' ' ',')"

# BUILD
# Each level takes its current files, defines and memory models from its design file, and release
# 1.5's files from its design file of that commit. The defines must agree, since they reach both copies.
build_level() {
    local level=$1
    local renamed=$2
    local obj=$3
    local design=${design_of[$level]}
    [ -f "$design" ] || { echo "MISS $design is missing"; return 1; }
    local defines reference_defines
    defines=$(read_design "$design" 'print(" ".join("-D" + n for n in d.get("defines", [])))')
    reference_defines=$(read_design "$reference/$level.json" 'print(" ".join("-D" + n for n in d.get("defines", [])))')
    if [ "$defines" != "$reference_defines" ]; then
        echo "MISS $level defines '$defines' now and '$reference_defines' in release 1.5"
        return 1
    fi
    local sources=""
    local file macro
    for file in $(read_design "$design" 'print(" ".join(d["files"]))'); do
        [ -f "$file" ] || { echo "MISS $file of $design is missing"; return 1; }
        sources="$sources $file"
    done
    for file in $(read_design "$reference/$level.json" 'print(" ".join(d["files"]))'); do
        sources="$sources $renamed/$file"
    done
    for macro in $( (read_design "$design" 'print("\n".join(d["macros"]))'
        read_design "$reference/$level.json" 'print("\n".join(d["macros"]))') | sort -u); do
        [ -f "$srams/$macro.v" ] || { echo "MISS kit model $srams/$macro.v is missing"; return 1; }
        sources="$sources $srams/$macro.v"
    done
    mkdir -p "$obj"
    if ! timeout 1200 verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL $defines -Itb --top-module fb_tb -j 4 -Mdir "$obj" -o fb_sim \
        $sources "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $harness tb/fb_tb.sv \
        > "$obj/../build.log" 2>&1; then
        grep '%Error' "$obj/../build.log" | head -10
        echo "MISS Verilator could not build $level with release 1.5 beside it (see $obj/../build.log)"
        return 1
    fi
    echo "  $level: $design, ${defines:-no defines}, clk $(read_design "$design" 'print(d["clocks"][0]["period_ns"])') ns"
}

# RUNS
# A run passes when it finishes, the bench passes, and the harness compared every cycle to the end
# with no port different.
simulate() {
    local level=$1
    local arguments=$2
    local simulator=$3
    local log=$4
    local period status=0
    period=$(read_design "${design_of[$level]}" 'print(d["clocks"][0]["period_ns"])')
    timeout 600 "$simulator" $arguments +period_ns="$period" > "$log" 2>&1 || status=$?
    local test_name verdict summary
    test_name=$(echo "$arguments" | sed -E 's/(^|.* )\+test=([a-z0-9_]+).*/\2/')
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    summary=$(grep '^RELEASE LOCKSTEP: ' "$log" | tail -n 1 || true)

    # STATED DIFFERENCE
    # The core now holds the acknowledge of a commit that an AXI reset meets until the AXI side has
    # settled, which keeps BUSY high longer than in release 1.5 and gives the commit's result. In the runs
    # with AXI resets alone the copies therefore part at a STATUS read after such a reset, in BUSY,
    # CORE_RESET or RESULT (bits 3 to 0 of the word). Each is compared up to that read, where the harness
    # ends it.
    if [[ " $stated_runs " == *" $test_name "* ]]; then
        local first values now before resets
        first=$(grep -m 1 '^RELEASE MISS ' "$log" || true)
        values=$(echo "$first" | sed -n -E \
            's/^RELEASE MISS cycle [0-9]+, port s_axi_rdata: current RTL ([0-9a-f]+), release 1.5 ([0-9a-f]+)$/\1 \2/p')
        resets=$(sed -n -E 's/^RELEASE AXI RESETS: ([0-9]+) alone .*/\1/p' "$log" | tail -n 1)
        if [ "$(grep -c '^RELEASE MISS ' "$log" || true)" -ne 1 ] || [ -z "$values" ]; then
            echo "MISS $level, $arguments: not one difference on s_axi_rdata but '${first:-none}' (see $log)"
            return 1
        fi
        read -r now before <<< "$values"
        if [ $(( (0x$now ^ 0x$before) & ~0xf )) -ne 0 ]; then
            echo "MISS $level, $arguments: s_axi_rdata differs outside bits 3 to 0 (see $log)"
            return 1
        fi
        if [ "${resets:-0}" -lt 1 ]; then
            echo "MISS $level, $arguments: the difference comes before any AXI reset alone (see $log)"
            return 1
        fi
        if ! echo "$summary" | grep -q -E '^RELEASE LOCKSTEP: [1-9][0-9]* cycles compared from cycle [0-9]+, [0-9]+ cells taken, 1 port differences$'; then
            echo "MISS $level, $arguments: the harness ended with '${summary:-nothing}' (see $log)"
            return 1
        fi
        echo "  $level, $arguments: stated difference after $resets AXI resets alone, ${first#RELEASE MISS }"
        echo "    ${summary#RELEASE LOCKSTEP: }"
        return 0
    fi

    # A core reset that starts less than two axi_aclk cycles before BUSY falls now leaves the commit's own
    # outcome, since the core's result and cause no longer reset. In the core reset sweep the copies
    # therefore part at a STATUS read whose RESULT (bits 3 and 2) is accepted or refused here and lost
    # in release 1.5.
    if [[ " $stated_core_runs " == *" $test_name "* ]]; then
        local first values now before resets
        first=$(grep -m 1 '^RELEASE MISS ' "$log" || true)
        values=$(echo "$first" | sed -n -E \
            's/^RELEASE MISS cycle [0-9]+, port s_axi_rdata: current RTL ([0-9a-f]+), release 1.5 ([0-9a-f]+)$/\1 \2/p')
        resets=$(sed -n -E 's/^RELEASE CORE RESETS: ([0-9]+) alone .*/\1/p' "$log" | tail -n 1)
        if [ "$(grep -c '^RELEASE MISS ' "$log" || true)" -ne 1 ] || [ -z "$values" ]; then
            echo "MISS $level, $arguments: not one difference on s_axi_rdata but '${first:-none}' (see $log)"
            return 1
        fi
        read -r now before <<< "$values"
        if [ $(( (0x$now ^ 0x$before) & ~0xc )) -ne 0 ] || [ $(( (0x$before >> 2) & 3 )) -ne 3 ] ||
            [ $(( (0x$now >> 2) & 3 )) -eq 0 ] || [ $(( (0x$now >> 2) & 3 )) -eq 3 ]; then
            echo "MISS $level, $arguments: s_axi_rdata differs other than in RESULT accepted or refused against lost (see $log)"
            return 1
        fi
        if [ "${resets:-0}" -lt 1 ]; then
            echo "MISS $level, $arguments: the difference comes before any core reset alone (see $log)"
            return 1
        fi
        if ! echo "$summary" | grep -q -E '^RELEASE LOCKSTEP: [1-9][0-9]* cycles compared from cycle [0-9]+, [0-9]+ cells taken, 1 port differences$'; then
            echo "MISS $level, $arguments: the harness ended with '${summary:-nothing}' (see $log)"
            return 1
        fi
        echo "  $level, $arguments: stated difference after $resets core resets alone, ${first#RELEASE MISS }"
        echo "    ${summary#RELEASE LOCKSTEP: }"
        return 0
    fi

    if grep -q '^RELEASE MISS ' "$log"; then
        grep '^RELEASE MISS ' "$log" | sed "s/^RELEASE MISS /MISS $level, $arguments: /"
        return 1
    fi
    if [ "$status" -ne 0 ]; then
        echo "MISS $level, $arguments did not finish (exit $status, see $log)"
        return 1
    fi
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "MISS $level, $arguments: bench ended with '${verdict:-nothing}' (see $log)"
        return 1
    fi
    if ! grep -q "^run $test_name: " "$log"; then
        echo "MISS $level, $arguments: no line 'run $test_name:' (see $log)"
        return 1
    fi
    if ! echo "$summary" | grep -q -E '^RELEASE LOCKSTEP: [1-9][0-9]* cycles compared from cycle [0-9]+, [0-9]+ cells taken, 0 port differences$'; then
        echo "MISS $level, $arguments: the harness compared nothing or ended with '${summary:-nothing}' (see $log)"
        return 1
    fi
    echo "  $level, $arguments: $(grep "^run $test_name: " "$log" | sed 's/^run [^:]*: //')"
    echo "    ${summary#RELEASE LOCKSTEP: }"
}

# Runs start as slots free up, at most $parallel at once.
start_job() {
    while [ "$(jobs -r -p | wc -l)" -ge "$parallel" ]; do
        wait -n || true
    done
    "$@" &
}

# BROKEN INPUTS
# Four copies of release 1.5 with one change each. The frame's first cell leaves with bit 0 of its data
# inverted, and lane 5 skips the write pointer increment after its cell 5000012c (the bench's cell 300
# of lane 5), so the next cell overwrites it and the lane's stream slips by one cell from there; both
# must show at the ports. The other two run where a stated difference is allowed, and each must be
# refused by its rule: a core reset records none in place of lost (core reset sweep, where RESULT may
# read accepted or refused against lost only), and STATUS bit 8 (running) reads low while a commit of
# this AXI side is in progress (AXI reset sweep, where only bits 3 to 0 may differ).
if [ "$mode" = broken ]; then
    breaks="output_bit lane_pointer core_none status_running"
    stated_breaks="core_none status_running"
    declare -A break_level=([output_bit]=frame_builder [lane_pointer]=frame_builder_bw10
        [core_none]=frame_builder [status_running]=frame_builder_bw10)
    declare -A break_run=([output_bit]="+test=random +seed=1" [lane_pointer]="+test=random +seed=3"
        [core_none]="+test=sweep_core" [status_running]="+test=sweep_axi")
    declare -A break_file=([output_bit]=rtl/fb_cell_out.sv [lane_pointer]=rtl/fb_lane.sv
        [core_none]=rtl/fb_axi_regs.sv [status_running]=rtl/fb_axi_regs.sv)
    declare -A break_from=([output_bit]="      cell_data <= head_next.data;"
        [lane_pointer]="        write_pointer <= write_pointer + 10'd1;"
        [core_none]="      result <= RESULT_LOST;"
        [status_running]="      WORD_STATUS: read_value = {23'd0, running && !core_reset, 1'b0, cause, result, core_reset, busy};")
    declare -A break_to=([output_bit]="      cell_data <= head_next.data ^ {31'd0, head_next.first && head_next.frame};"
        [lane_pointer]="        write_pointer <= write_pointer + {9'd0, input_cell != 32'h5000012C};"
        [core_none]="      result <= RESULT_NONE;"
        [status_running]="      WORD_STATUS: read_value = {23'd0, running && !core_reset && !own_commit, 1'b0, cause, result, core_reset, busy};")
    # The message by which each rule refuses its broken copy.
    declare -A break_refusal=(
        [core_none]="s_axi_rdata differs other than in RESULT accepted or refused against lost"
        [status_running]="s_axi_rdata differs outside bits 3 to 0")

    echo "$title: release 1.5 with the frame's first cell inverted in data bit 0 (output stage), with lane 5"
    echo "  skipping one write pointer increment after its cell 5000012c (lane FIFO), with a core reset recording"
    echo "  RESULT none in place of lost, and with STATUS.RUNNING low while its own commit is in progress"
    for name in $breaks; do
        mkdir -p "$work/$name"
        cp -r "$reference/tree" "$work/$name/tree"
        python3 -c 'import sys
path, old, new = sys.argv[1:4]
lines = open(path).read().split("\n")
if lines.count(old) != 1:
    sys.exit(f"{old.strip()} stands {lines.count(old)} times in {path}")
lines[lines.index(old)] = new
open(path, "w").write("\n".join(lines))' "$work/$name/tree/${break_file[$name]}" "${break_from[$name]}" "${break_to[$name]}" ||
            fail "the $name break does not apply to release 1.5"
        diff -u "$reference/tree/${break_file[$name]}" "$work/$name/tree/${break_file[$name]}" > "$work/$name/break.diff" || true
        echo "  $name on ${break_level[$name]}, ${break_run[$name]}: ${break_file[$name]}:" \
            "$(grep -E '^\+ ' "$work/$name/break.diff" | sed -E 's/^\+\s+//')"
        count=$(rename_reference "$work/$name/tree" "$work/$name/renamed") || fail "${count#MISS }"
    done

    start=$SECONDS
    for name in $breaks; do
        start_job build_level "${break_level[$name]}" "$work/$name/renamed" "$work/$name/obj" > "$work/$name/build.txt" 2>&1
    done
    built=1
    while [ "$(jobs -r -p | wc -l)" -gt 0 ]; do
        wait -n || built=0
    done
    for name in $breaks; do
        cat "$work/$name/build.txt"
        grep -q '^MISS' "$work/$name/build.txt" && built=0
    done
    [ "$built" -eq 1 ] || fail "a broken copy could not be built"
    echo "  built in $((SECONDS - start)) s"

    start=$SECONDS
    for name in $breaks; do
        start_job simulate "${break_level[$name]}" "${break_run[$name]}" "$work/$name/obj/fb_sim" "$work/$name/run.log" \
            > "$work/$name/status.txt" 2>&1
    done
    wait
    echo "  simulated in $((SECONDS - start)) s"

    bad=0
    caught=""
    for name in $breaks; do
        sed "s/^/  $name: /" "$work/$name/status.txt"
        if [[ " $stated_breaks " == *" $name "* ]]; then
            # The run must be refused by its stated difference rule, at a difference the harness saw.
            first=$(grep -m 1 '^RELEASE MISS ' "$work/$name/run.log" || true)
            if [ -z "$first" ] || ! grep -q -F -- "${break_refusal[$name]}" "$work/$name/status.txt"; then
                echo "MISS $name: the stated difference rule did not refuse the broken copy with '${break_refusal[$name]}'"
                bad=1
                continue
            fi
            echo "  $name: first difference ${first#RELEASE MISS }"
            caught="$caught, $name refused at$(echo "$first" | sed -E 's/^RELEASE MISS (cycle [0-9]+), port ([a-z0-9_]+):.*/ \1 on \2/')"
            continue
        fi
        first=$(grep -m 1 '^MISS .*: cycle [0-9]*, port ' "$work/$name/status.txt" || true)
        if [ -z "$first" ]; then
            echo "MISS $name: the broken copy passed or its run failed otherwise"
            bad=1
            continue
        fi
        caught="$caught, $name at$(echo "$first" | sed -E 's/.*: (cycle [0-9]+), port ([a-z0-9_]+):.*/ \1 on \2/')"
    done

    # The output stage's break must show in bit 0 of cell_data alone.
    values=$(grep -m 1 '^MISS ' "$work/output_bit/status.txt" |
        sed -n -E 's/^MISS .*: cycle [0-9]+, port cell_data: current RTL ([0-9a-f]+), release 1.5 ([0-9a-f]+)$/\1 \2/p' || true)
    read -r now before <<< "${values:-0 0}"
    [ $((0x$now ^ 0x$before)) -eq 1 ] || { echo "MISS output_bit: the first difference is not bit 0 of cell_data"; bad=1; }

    # The lane's break must show first where the current RTL sends lane 5's cell 5000012c.
    grep -m 1 '^MISS ' "$work/lane_pointer/status.txt" |
        grep -q -E ': cycle [0-9]+, port cell_data: current RTL 5000012c, release 1.5 5000012d$' ||
        { echo "MISS lane_pointer: the first difference is not lane 5's cell 5000012c"; bad=1; }

    [ "$bad" -eq 0 ] || fail "a broken input was not caught as expected"
    echo "$title: PASS, all four broken copies of release 1.5 caught${caught}"
    exit 0
fi

# COMPARISON
echo "$title: current RTL and release 1.5 in lockstep under the bench, every output port in every cycle"
start=$SECONDS
for level in $levels; do
    start_job build_level "$level" "$reference/renamed" "$work/$level/obj" > "$work/build_$level.txt" 2>&1
done
built=1
while [ "$(jobs -r -p | wc -l)" -gt 0 ]; do
    wait -n || built=0
done
cat "$work"/build_*.txt
grep -q '^MISS' "$work"/build_*.txt && built=0
[ "$built" -eq 1 ] || fail "a level could not be built"
echo "  built in $((SECONDS - start)) s"

# Every run of the bench, the resets from a random start among them.
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') ||
    fail "design.json lists no bench runs"
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
start=$SECONDS
for arguments in "${runs[@]}"; do
    name=$(run_name "$arguments")
    mkdir -p "$work/$name"
    for level in $levels; do
        start_job simulate "$level" "$arguments" "$work/$level/obj/fb_sim" "$work/$name/$level.log" \
            > "$work/$name/$level.status" 2>&1
    done
done
wait
echo "  simulated in $((SECONDS - start)) s"

# VERDICT
failed=0
cycles=0
cells=0
for arguments in "${runs[@]}"; do
    name=$(run_name "$arguments")
    for level in $levels; do
        cat "$work/$name/$level.status"
        if grep -q '^MISS' "$work/$name/$level.status"; then
            failed=$((failed + 1))
            continue
        fi
        read -r run_cycles run_cells < <(sed -n -E \
            's/^    ([0-9]+) cycles compared from cycle [0-9]+, ([0-9]+) cells taken, .*/\1 \2/p' "$work/$name/$level.status")
        cycles=$((cycles + run_cycles))
        cells=$((cells + run_cells))
    done
done
total=$((${#runs[@]} * 2))
if [ "$failed" -ne 0 ]; then
    echo "$title: FAIL, $failed of $total runs missed"
    exit 1
fi
stated=$(cat "$work"/*/*.status | grep -c 'stated difference' || true)
echo "$title: PASS, $total runs on both levels, $cycles cycles and $cells cells equal at every output port to release 1.5" \
    "($stated runs compared up to the stated difference in STATUS after an AXI reset or a core reset)"
