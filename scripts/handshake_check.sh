#!/usr/bin/env bash
# usage: scripts/handshake_check.sh WORK_DIR [broken]
# With broken, two copies of rtl/fb_config.sv with one break each are checked instead, and each must
# miss in its own way.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/handshake_check.sh WORK_DIR [broken]"
work=${1:?$usage}
mode=${2:-current}
[ "$mode" = current ] || [ "$mode" = broken ] || { echo "$usage"; exit 1; }
title="handshake check"
[ "$mode" = current ] || title="handshake check on broken inputs"

fail() {
    echo "MISS $*"
    echo "$title: FAIL"
    exit 1
}

# TOOLS AND SOURCES
for tool in verilator make g++ python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rtl="rtl/fb_pkg.sv rtl/ihp/fb_clock_gate.sv rtl/fb_sync.sv rtl/fb_reset_sync.sv rtl/fb_axi_regs.sv"
harness="tests/harness/fb_clock_gate_cells.v tests/harness/fb_handshake_tb.sv"
for file in design.json $rtl rtl/fb_config.sv $harness tests/harness/fb_handshake_cases.svh; do
    [ -f "$file" ] || fail "$file is missing"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json) ||
    fail "design.json has no clock period"

rm -rf "$work"
mkdir -p "$work"

# BUILD AND RUN
build() {
    local dir=$1
    local config=$2
    mkdir -p "$dir"
    if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itests/harness \
        --top-module fb_handshake_tb -j 4 -Mdir "$dir/obj" -o fb_handshake_sim $rtl "$config" $harness \
        > "$dir/build.log" 2>&1; then
        grep '%Error' "$dir/build.log" | head -10
        echo "MISS Verilator could not build the bench with $config (see $dir/build.log)"
        return 1
    fi
}

simulate() {
    local dir=$1
    if ! timeout 300 "$dir/obj/fb_handshake_sim" +period_ns="$period" > "$dir/run.log" 2>&1; then
        echo "MISS the simulation did not finish (see $dir/run.log)"
        return 1
    fi
    if ! grep -q '^HANDSHAKE CHECK ' "$dir/run.log"; then
        echo "MISS the simulation printed no summary (see $dir/run.log)"
        return 1
    fi
}

summary_of() {
    sed -n -E 's/^HANDSHAKE CHECK ([0-9]+) cases, ([0-9]+) follow-up commits, ([0-9]+) BUSY rises on a COMMIT, ([0-9]+) misses$/\1 \2 \3 \4/p' \
        "$1/run.log"
}

# BROKEN INPUTS
# The watch after the acknowledge's fall raises it again for no AXI reset, so a reset that meets the
# fall on its way leaves RESULT none. The watch lasts 16 or 10 cycles, so a reset that clears a COMMIT
# taken after BUSY falls brings back the outcome before it. The result and cause reset to lost, or the
# acknowledge clears at once, so a core reset changes a crossing source between clk edges. An accepted
# candidate writes the refused result on its way into COMMIT_HOLD, which no port shows, since the page
# overwrites it before the acknowledge falls. The frame arithmetic starts on a discarded copy, or the
# watch starts its count at 2 and misses a reset just before BUSY falls.
if [ "$mode" = broken ]; then
    breaks="no_reoffer long_watch ten_cycle_watch reset_outcome reset_acknowledge refuse_on_accept calc_any_state
        short_watch"
    declare -A break_from=(
        [no_reoffer]="    end else if ((state == COMMIT_WATCH) && axi_reset_seen) begin
      commit_acknowledge <= 1'b1;
    end"
        [long_watch]="          end else if (watch_count == 4'd8) begin"
        [ten_cycle_watch]="          end else if (watch_count == 4'd8) begin"
        [reset_outcome]="  always_ff @(posedge handshake_clk) begin
    if ((state == COMMIT_CONFIRM) && axi_reset_seen) begin"
        [reset_acknowledge]="  always_ff @(posedge clk) begin"
        [refuse_on_accept]="    end else if ((state == COMMIT_CALC) && calc_done && !accept) begin"
        [calc_any_state]="  assign calc_start = (state == COMMIT_CONFIRM) && !axi_reset_seen && (confirm_count == 2'd2);"
        [short_watch]="          watch_count <= '0;")
    declare -A break_to=(
        [no_reoffer]="    end"
        [long_watch]="          end else if (watch_count == 4'd15) begin"
        [ten_cycle_watch]="          end else if (watch_count == 4'd9) begin"
        [reset_outcome]="  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= RESULT_LOST;
      cause <= '0;
    end else if ((state == COMMIT_CONFIRM) && axi_reset_seen) begin"
        [reset_acknowledge]="  always_ff @(posedge clk or negedge rst_n) begin"
        [refuse_on_accept]="    end else if ((state == COMMIT_CALC) && calc_done) begin"
        [calc_any_state]="  assign calc_start = confirm_count == 2'd2;"
        [short_watch]="          watch_count <= 4'd2;")
    declare -A break_miss=(
        [no_reoffer]='^MISS AXI reset alone before BUSY falls .*: RESULT none, (accepted|refused) expected$'
        [long_watch]='^MISS COMMIT after BUSY falls, AXI reset before its copy .*: RESULT (accepted|refused), none expected \(an old result\)$'
        [ten_cycle_watch]='^MISS COMMIT waiting while BUSY is high, AXI reset before its copy .*axi_aclk edge 1 after BUSY falls.*: RESULT (accepted|refused), none expected \(an old result\)$'
        [reset_outcome]='^MISS core reset at the capture edge: acknowledge [01], result 3, cause 0 changed 9\.[0-9]+ ns after a clk edge$'
        [reset_acknowledge]='^MISS core reset alone: acknowledge 0, result [0-3], cause [0-7] changed [0-9.]+ ns after a clk edge$'
        [refuse_on_accept]='^MISS [^:]*: result 2, cause 0 written in state 3, not on the way into COMMIT_FINISH$'
        [calc_any_state]='^MISS AXI reset alone before the fourth clk edge .*: frame arithmetic started [1-9][0-9]* times, 0 expected$'
        [short_watch]='^MISS AXI reset alone before BUSY falls .*acknowledge falling with axi_aclk.*: RESULT none, (accepted|refused) expected$')
    declare -A break_text=(
        [no_reoffer]="must miss with RESULT none for an AXI reset before BUSY falls"
        [long_watch]="must miss with an old result for a COMMIT that an AXI reset clears before its copy"
        [ten_cycle_watch]="must miss with an old result for a COMMIT taken on the first axi_aclk edge after BUSY falls and cleared before its copy"
        [reset_outcome]="must miss with the result changing to lost between clk edges just before the capture edge"
        [reset_acknowledge]="must miss with the acknowledge falling between clk edges"
        [refuse_on_accept]="must miss with the refused result written on the way into COMMIT_HOLD"
        [calc_any_state]="must miss with the frame arithmetic started on a copy that an AXI reset discards"
        [short_watch]="must miss with RESULT none for an AXI reset just before BUSY falls")

    echo "$title: copies of rtl/fb_config.sv with one break each"
    for name in $breaks; do
        mkdir -p "$work/$name"
        cp rtl/fb_config.sv "$work/$name/fb_config.sv"
        python3 -c 'import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
old = "\n" + old + "\n"
if text.count(old) != 1:
    sys.exit(f"the lines to replace stand {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, "\n" + new + "\n"))' "$work/$name/fb_config.sv" "${break_from[$name]}" "${break_to[$name]}" ||
            fail "the $name break does not apply to rtl/fb_config.sv"
        diff -u rtl/fb_config.sv "$work/$name/fb_config.sv" > "$work/$name/break.diff" || true
        echo "  $name, ${break_text[$name]}:"
        grep -E '^[-+] ' "$work/$name/break.diff" | sed -E 's/^([-+])\s+/    \1 /'
    done

    pids=""
    for name in $breaks; do
        build "$work/$name" "$work/$name/fb_config.sv" > "$work/$name/build.txt" 2>&1 &
        pids="$pids $!"
    done
    built=1
    for pid in $pids; do
        wait "$pid" || built=0
    done
    for name in $breaks; do
        cat "$work/$name/build.txt"
    done
    [ "$built" -eq 1 ] || fail "a broken copy could not be built"

    bad=0
    caught=""
    for name in $breaks; do
        if ! simulate "$work/$name"; then
            bad=1
            continue
        fi
        read -r cases follow_ups rises misses <<< "$(summary_of "$work/$name")"
        first=$(grep -m 1 -E "${break_miss[$name]}" "$work/$name/run.log" || true)
        if [ -z "$first" ]; then
            echo "MISS $name: ${misses:-no} misses, none of them the stated one (see $work/$name/run.log)"
            bad=1
            continue
        fi
        echo "  $name: ${misses} misses in $cases cases, among them"
        echo "    $first"
        caught="$caught, $name with $misses misses"
    done
    [ "$bad" -eq 0 ] || fail "a broken input was not caught as stated"
    echo "$title: PASS, every broken copy caught${caught}"
    exit 0
fi

# CURRENT RTL
# Fewer cases than these mean that a family of the bench was cut short.
expected_cases=2325
expected_follow_ups=2325
listed=20

echo "$title: fb_axi_regs and fb_config with the IHP clock gate, stubs for the frame arithmetic, HOLD and page build, clk $period ns"
build "$work" rtl/fb_config.sv || fail "the bench could not be built"
simulate "$work" || fail "the bench did not run to its end"
grep -v -e '^MISS ' -e '^- ' "$work/run.log" | sed 's/^/  /'
grep -m "$listed" '^MISS ' "$work/run.log" || true
listed_misses=$(grep -c '^MISS ' "$work/run.log" || true)
[ "$listed_misses" -le "$listed" ] || echo "  $((listed_misses - listed)) further MISS lines in $work/run.log"

read -r cases follow_ups rises misses <<< "$(summary_of "$work")"
[ -n "${misses:-}" ] || fail "summary line not understood (see $work/run.log)"
[ "$cases" -gt 0 ] && [ "$cases" -ge "$expected_cases" ] || fail "$cases cases, at least $expected_cases expected"
[ "$follow_ups" -gt 0 ] && [ "$follow_ups" -ge "$expected_follow_ups" ] ||
    fail "$follow_ups follow-up commits, at least $expected_follow_ups expected"
[ "$rises" -gt 0 ] || fail "BUSY was never seen to rise"
if [ "$misses" -ne 0 ] || [ "$listed_misses" -ne 0 ]; then
    echo "$title: FAIL, $misses misses in $cases cases"
    exit 1
fi
echo "$title: PASS, $cases cases and $follow_ups follow-up commits with the outcome, copies and BUSY as specified"
