#!/usr/bin/env bash
# usage: scripts/register_check.sh WORK_DIR [broken]
# With broken, copies of rtl/fb_axi_regs.sv and rtl/fb_config.sv with one break each are checked
# instead, and the check is run once without verilator and once without its testbench.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/register_check.sh WORK_DIR [broken]"
work=${1:?$usage}
mode=${2:-current}
[ "$mode" = current ] || [ "$mode" = broken ] || { echo "$usage"; exit 1; }
title="register check"
[ "$mode" = current ] || title="register check on broken inputs"

fail() {
    echo "MISS $*"
    echo "$title: FAIL"
    exit 1
}

# TOOLS AND SOURCES
verilator=${VERILATOR:-verilator}
tools="$verilator make g++ python3 timeout"
[ "$mode" = current ] || tools="$tools sby yosys yosys-abc"
for tool in $tools; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rtl="rtl/fb_pkg.sv rtl/ihp/fb_clock_gate.sv rtl/fb_sync.sv rtl/fb_reset_sync.sv"
harness="tests/harness/fb_clock_gate_cells.v tests/harness/fb_register_tb.sv"
for file in design.json $rtl rtl/fb_axi_regs.sv rtl/fb_config.sv $harness tests/harness/fb_config_miter.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json) ||
    fail "design.json has no clock period"

rm -rf "$work"
mkdir -p "$work"

# BUILD AND RUN
build() {
    local dir=$1
    local axi_regs=$2
    local config=$3
    mkdir -p "$dir"
    if ! timeout 600 "$verilator" --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -Itests/harness --top-module fb_register_tb -j 4 -Mdir "$dir/obj" -o fb_register_sim $rtl "$axi_regs" \
        "$config" $harness > "$dir/build.log" 2>&1; then
        grep '%Error' "$dir/build.log" | head -10
        echo "MISS Verilator could not build the bench with $axi_regs and $config (see $dir/build.log)"
        return 1
    fi
}

simulate() {
    local dir=$1
    if ! timeout 300 "$dir/obj/fb_register_sim" +period_ns="$period" > "$dir/run.log" 2>&1; then
        echo "MISS the simulation did not finish (see $dir/run.log)"
        return 1
    fi
    if ! grep -q '^REGISTER CHECK ' "$dir/run.log"; then
        echo "MISS the simulation printed no summary (see $dir/run.log)"
        return 1
    fi
}

summary_of() {
    sed -n -E 's/^REGISTER CHECK ([0-9]+) cases, ([0-9]+) reads, ([0-9]+) writes, ([0-9]+) misses$/\1 \2 \3 \4/p' \
        "$1/run.log"
}

# Fewer than these mean that a family of the bench was cut short.
expected_cases=5301
expected_reads=5241
expected_writes=1435

# BROKEN INPUTS
# The copies reproduce the survivors 21, 22 and 105 of sign-off's mutant draw with seed 610. In
# seed610_21 the STATUS match that decides the response ignores address bit 10, so a read of word
# 0x102 gets OKAY. Its data path still decodes the word as unmapped and returns 0. seed610_22
# reloads STALL from its cause alone whenever the gated flag register is clocked, so a later set of
# another flag clears it. seed610_105 holds confirm_count in COMMIT_IDLE and clears it in every other
# state but COMMIT_CONFIRM. COMMIT_CONFIRM is entered only from COMMIT_IDLE, where both versions hold
# 0 by then, so no output of fb_config changes. Its run is a listed miss, and a proof of fb_config
# against the copy at every output stands in its place. The same proof must fail on seed610_22.
if [ "$mode" = broken ]; then
    start=$SECONDS
    breaks="seed610_21 seed610_22 seed610_105"
    declare -A break_file=(
        [seed610_21]=rtl/fb_axi_regs.sv
        [seed610_22]=rtl/fb_config.sv
        [seed610_105]=rtl/fb_config.sv)
    declare -A break_from=(
        [seed610_21]="        read_mapped = |read_hit;"
        [seed610_22]="      errors <= errors | {error_stall, error_l1_sync, error_underflow};"
        [seed610_105]="      endcase")
    declare -A break_to=(
        [seed610_21]="        read_mapped = (|read_hit) || (read_word == (WORD_STATUS | 10'h100));"
        [seed610_22]="      errors <= {1'b0, errors[1:0]} | {error_stall, error_l1_sync, error_underflow};"
        [seed610_105]="      endcase
      if (state != COMMIT_CONFIRM) begin
        confirm_count <= (state == COMMIT_IDLE) ? confirm_count : '0;
      end")
    declare -A break_miss=(
        [seed610_21]='^MISS [^:]*: read of unmapped 40a gave OKAY with 00000000, SLVERR with 0 expected$'
        [seed610_22]='^MISS STALL set [^:]*, after a set of UNDERFLOW on lane 0: ERRORS read gave OKAY with 0101, OKAY with 0105 expected$')
    declare -A break_text=(
        [seed610_21]="read_word[8] stuck at 0 in the STATUS match of read_mapped, must miss with OKAY for unmapped word 0x102"
        [seed610_22]="errors[2] stuck at 0 at the OR input, must miss with STALL cleared by a set of UNDERFLOW"
        [seed610_105]="COMMIT_IDLE match inverted for confirm_count, a listed miss with 0 misses")

    echo "$title: copies of the RTL with one break each"
    for name in $breaks; do
        source_file=${break_file[$name]}
        mkdir -p "$work/$name"
        cp "$source_file" "$work/$name/"
        python3 -c 'import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
old = "\n" + old + "\n"
if text.count(old) != 1:
    sys.exit(f"the lines to replace stand {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, "\n" + new + "\n"))' "$work/$name/$(basename "$source_file")" "${break_from[$name]}" \
            "${break_to[$name]}" || fail "the $name break does not apply to $source_file"
        diff -u "$source_file" "$work/$name/$(basename "$source_file")" > "$work/$name/break.diff" || true
        echo "  $name, ${break_text[$name]}:"
        grep -E '^[-+] ' "$work/$name/break.diff" | sed -E 's/^([-+])\s+/    \1 /'
    done

    # Simulations
    bad=0
    caught=""
    for name in $breaks; do
        axi_regs=rtl/fb_axi_regs.sv
        config=rtl/fb_config.sv
        [ "${break_file[$name]}" = rtl/fb_axi_regs.sv ] && axi_regs=$work/$name/fb_axi_regs.sv
        [ "${break_file[$name]}" = rtl/fb_config.sv ] && config=$work/$name/fb_config.sv
        if ! build "$work/$name" "$axi_regs" "$config" || ! simulate "$work/$name"; then
            bad=1
            continue
        fi
        read -r cases reads writes misses <<< "$(summary_of "$work/$name")"
        if [ -z "${misses:-}" ] || [ "$cases" -lt "$expected_cases" ] || [ "$reads" -lt "$expected_reads" ] ||
            [ "$writes" -lt "$expected_writes" ]; then
            echo "MISS $name: summary not understood or the bench was cut short (see $work/$name/run.log)"
            bad=1
            continue
        fi
        if [ "$name" = seed610_105 ]; then
            if [ "$misses" -ne 0 ]; then
                echo "MISS $name: listed as a miss with 0 misses, and it gave $misses (see $work/$name/run.log)"
                bad=1
                continue
            fi
            echo "  $name: not caught, $misses misses in $cases cases (listed miss)"
            continue
        fi
        first=$(grep -m 1 -E "${break_miss[$name]}" "$work/$name/run.log" || true)
        if [ -z "$first" ]; then
            echo "MISS $name: $misses misses, none of them the stated one (see $work/$name/run.log)"
            bad=1
            continue
        fi
        echo "  $name: caught, $misses misses in $cases cases, among them"
        echo "    $first"
        caught="$caught, $name caught with $misses misses"
    done

    # Proofs of fb_config against the seed610_105 and seed610_22 copies
    # An undecided proof or an unreached cover is a miss.
    for name in seed610_105 seed610_22; do
        dir=$work/miter_$name
        mkdir -p "$dir"
        sed 's/^module fb_config$/module fb_config_changed/' "$work/$name/fb_config.sv" > "$dir/fb_config_changed.sv"
        [ "$(grep -c '^module fb_config_changed$' "$dir/fb_config_changed.sv")" -eq 1 ] ||
            fail "the $name copy of fb_config could not be renamed"
        cat > "$dir/miter.sby" << EOF
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 60
multiclock on
timeout 240

[engines]
prove: abc pdr
cover: smtbmc

[script]
read_slang --top fb_config_miter fb_pkg.sv fb_clock_gate_cells.v fb_clock_gate.sv fb_sync.sv fb_config.sv fb_config_changed.sv fb_config_miter.sv
prep -top fb_config_miter

[files]
$PWD/rtl/fb_pkg.sv
$PWD/tests/harness/fb_clock_gate_cells.v
$PWD/rtl/ihp/fb_clock_gate.sv
$PWD/rtl/fb_sync.sv
$PWD/rtl/fb_config.sv
$dir/fb_config_changed.sv
$PWD/tests/harness/fb_config_miter.sv
EOF
    done

    proof_start=$SECONDS
    sby -f "$work/miter_seed610_105/miter.sby" prove > "$work/miter_seed610_105/prove.log" 2>&1 || true
    proof_time=$((SECONDS - proof_start))
    if grep -q 'DONE (PASS' "$work/miter_seed610_105/prove.log"; then
        echo "  seed610_105: fb_config equals the copy at every output from reset (abc pdr, $proof_time s)"
    else
        grep -h 'failed assertion\|DONE' "$work/miter_seed610_105/prove.log" | sed 's/^.*summary: *//; s/^/    /'
        echo "MISS seed610_105: the proof of equal outputs did not pass (see $work/miter_seed610_105/prove.log)"
        bad=1
    fi
    sby -f "$work/miter_seed610_105/miter.sby" cover > "$work/miter_seed610_105/cover.log" 2>&1 || true
    reached=$(grep -c 'reached cover statement' "$work/miter_seed610_105/cover.log" || true)
    if grep -q 'DONE (PASS' "$work/miter_seed610_105/cover.log" && [ "$reached" -eq 4 ]; then
        echo "  seed610_105: 4 of 4 covers reached, the copy's confirm_count differing in COMMIT_IDLE among them"
    else
        echo "MISS seed610_105: $reached of 4 covers reached (see $work/miter_seed610_105/cover.log)"
        bad=1
    fi
    sby -f "$work/miter_seed610_22/miter.sby" prove > "$work/miter_seed610_22/prove.log" 2>&1 || true
    failed=$(grep -h 'failed assertion' "$work/miter_seed610_22/prove.log" | sed 's/^.*failed assertion \([^ ]*\) .*$/\1/' || true)
    if grep -q 'DONE (FAIL' "$work/miter_seed610_22/prove.log" && [ "$failed" = fb_config_miter.errors_equal ] &&
        [ -f "$work/miter_seed610_22/miter_prove/engine_0/trace.vcd" ]; then
        echo "  seed610_22: the same proof fails on $failed, with a trace"
    else
        echo "MISS seed610_22: the proof did not fail on errors_equal alone (see $work/miter_seed610_22/prove.log)"
        bad=1
    fi

    # A missing tool and a missing testbench
    missing_tool=$(VERILATOR="$(realpath -ms "$work/absent/verilator")" bash scripts/register_check.sh "$work/no_tool" 2>&1) &&
        fail "the check passed without verilator"
    echo "$missing_tool" | grep -q "^MISS .*/absent/verilator is not installed$" ||
        fail "the check without verilator failed in another way: $missing_tool"
    echo "  without verilator: $(echo "$missing_tool" | tr '\n' ' ')"
    tree=$work/no_testbench
    mkdir -p "$tree/scripts" "$tree/rtl/ihp" "$tree/tests/harness"
    cp scripts/register_check.sh "$tree/scripts/"
    cp design.json "$tree/"
    cp rtl/*.sv "$tree/rtl/"
    cp rtl/ihp/fb_clock_gate.sv "$tree/rtl/ihp/"
    cp tests/harness/fb_clock_gate_cells.v tests/harness/fb_config_miter.sv "$tree/tests/harness/"
    missing_file=$(bash "$tree/scripts/register_check.sh" "$(realpath -ms "$tree/work")" 2>&1) &&
        fail "the check passed without its testbench"
    echo "$missing_file" | grep -q "^MISS tests/harness/fb_register_tb.sv is missing$" ||
        fail "the check without its testbench failed in another way: $missing_file"
    echo "  without its testbench: $(echo "$missing_file" | tr '\n' ' ')"

    [ "$bad" -eq 0 ] || fail "a broken input did not give its stated result"
    echo "$title: PASS${caught}, seed610_105 a listed miss (0 misses, proved equal at every output of fb_config)," \
        "missing tool and testbench fail, $((SECONDS - start)) s"
    exit 0
fi

# CURRENT RTL
listed=20
start=$SECONDS

echo "$title: fb_axi_regs and fb_config with the IHP clock gate, stubs for the frame arithmetic and page build, clk $period ns"
build "$work" rtl/fb_axi_regs.sv rtl/fb_config.sv || fail "the bench could not be built"
simulate "$work" || fail "the bench did not run to its end"
grep -v -e '^MISS ' -e '^- ' "$work/run.log" | sed 's/^/  /'
grep -m "$listed" '^MISS ' "$work/run.log" || true
listed_misses=$(grep -c '^MISS ' "$work/run.log" || true)
[ "$listed_misses" -le "$listed" ] || echo "  $((listed_misses - listed)) further MISS lines in $work/run.log"

read -r cases reads writes misses <<< "$(summary_of "$work")"
[ -n "${misses:-}" ] || fail "summary line not understood (see $work/run.log)"
[ "$cases" -ge "$expected_cases" ] || fail "$cases cases, at least $expected_cases expected"
[ "$reads" -ge "$expected_reads" ] || fail "$reads reads, at least $expected_reads expected"
[ "$writes" -ge "$expected_writes" ] || fail "$writes writes, at least $expected_writes expected"
if [ "$misses" -ne 0 ] || [ "$listed_misses" -ne 0 ]; then
    echo "$title: FAIL, $misses misses in $cases cases"
    exit 1
fi
echo "$title: PASS, $cases cases ($reads reads, $writes writes) as the register map, the AXI responses and the ERRORS rules state, $((SECONDS - start)) s"
