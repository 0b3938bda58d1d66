#!/usr/bin/env bash
# usage: scripts/port_compare.sh WORK_DIR SKY130_NETLIST IHP_NETLIST [late-openram]
# late-openram makes the OpenRAM model copy its pins 1 ps after the edge, which is the race of R17,
# and runs one short comparison with the bench on sky130.
# PORT_RUNS, if set, replaces the bench runs, with a comma between runs (for example
# PORT_RUNS="+test=workload,+test=random +seed=1").
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/port_compare.sh WORK_DIR SKY130_NETLIST IHP_NETLIST [late-openram]"
work=${1:?$usage}
netlist_sky130=${2:?$usage}
netlist_ihp=${3:?$usage}
variant=${4:-}
title="port comparison"
[ -z "$variant" ] || [ "$variant" = late-openram ] || { echo "$usage"; exit 1; }

fail() {
    echo "MISS $*"
    echo "$title: FAIL"
    exit 1
}

# TOOLS AND KIT FILES
for tool in verilator make g++ yosys python3 timeout cmp; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty_sky130=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
liberty_ihp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
openram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
ihp_srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist_sky130" "$netlist_ihp" "$liberty_sky130" "$liberty_ihp" \
    "$openram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$openram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$ihp_srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$ihp_srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$ihp_srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "$file is missing"
done

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
    fail "design.json has no clock period"
runs=("+test=workload" "+test=underflow_lanes" "+test=stall" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3")
if [ -n "${PORT_RUNS:-}" ]; then
    IFS=, read -r -a runs <<< "$PORT_RUNS"
fi
[ "${#runs[@]}" -gt 0 ] || fail "PORT_RUNS names no run"
for arguments in "${runs[@]}"; do
    [[ "$arguments" =~ (^|\ )\+test=[a-z0-9_]+(\ |$) ]] || fail "run '$arguments' names no +test"
done
duts="sky130 ihp"
if [ "$variant" = late-openram ]; then
    runs=("+test=random +seed=1")
    duts=sky130
fi

rm -rf "$work"
mkdir -p "$work/sky130" "$work/ihp"

# CELL MODELS
# Yosys turns each cell's Liberty function into Verilog, with flops as non-blocking always blocks,
# and skips the clock gates, whose models are in the harness. Every cell the netlist uses must
# then have a model.
cell_models() {
    local kit=$1
    local liberty=$2
    local netlist=$3
    yosys -q -l "$work/$kit/liberty.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/$kit/cells.v" \
        > /dev/null 2>&1 || fail "Yosys could not read $liberty"
    sed -n -E 's/^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*/\1/p' "$netlist" |
        grep -v '^module$' | sort | uniq -c | awk '{print $2, $1}' > "$work/$kit/cell_types.txt"
    [ -s "$work/$kit/cell_types.txt" ] || fail "no cell instances found in $netlist"
    local missing=""
    while read -r type count; do
        grep -q -E "^module $type\s*\(" "$work/$kit/cells.v" tests/harness/fb_clock_gate_cells.v \
            "$openram"/*.v "$ihp_srams"/*.v || missing="$missing $type"
    done < "$work/$kit/cell_types.txt"
    [ -z "$missing" ] || fail "$netlist uses cells without a model:$missing"
    echo "  $kit: $(awk '{n += $2} END {print n}' "$work/$kit/cell_types.txt") instances of $(wc -l < "$work/$kit/cell_types.txt") cell types in $netlist, all modelled"
}

echo "$title: output streams of the sky130 and IHP netlists under the project bench, cycle by cycle"
cell_models sky130 "$liberty_sky130" "$netlist_sky130"
cell_models ihp "$liberty_ihp" "$netlist_ihp"

# NETLISTS
# Both netlists are built into each simulation. The bench drives one as its dut, and the other takes
# the same input wires in lockstep under the name frame_builder_shadow.
for kit in sky130 ihp; do
    eval "netlist=\$netlist_$kit"
    [ "$(grep -c '^module ' "$netlist")" -eq 1 ] || fail "$netlist is not one flat module"
    grep -q -E '^module frame_builder\s*\(' "$netlist" || fail "$netlist has no module frame_builder"
    sed -E 's/^module frame_builder(\s*)\(/module frame_builder_shadow\1(/' "$netlist" > "$work/$kit/shadow.v"
done

# The OpenRAM model prints every access unless VERBOSE is 0.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed -E 's/^(\s*parameter VERBOSE = )1( ;.*)$/\10\2/' "$openram/$macro.v" > "$work/sky130/$macro.v"
    grep -q '^\s*parameter VERBOSE = 0 ;' "$work/sky130/$macro.v" || fail "VERBOSE not found in $openram/$macro.v"
    if [ "$variant" = late-openram ]; then
        sed -i -E 's/^(    )(csb[01]_reg = csb[01];)$/\1#0.001 \2/' "$work/sky130/$macro.v"
        [ "$(grep -c '#0.001 csb' "$work/sky130/$macro.v")" -eq 2 ] || fail "no pin copies found in $macro.v"
    fi
done

# BUILD
# R17: the OpenRAM model copies its pins with blocking assignments on the rising edge, and the netlist
# flops that drive those pins update on the same edge. The harness keeps that race out because every
# flop model is a non-blocking always block, and Verilator runs every process woken by a clock edge,
# the model's included, before it commits any non-blocking update of that edge, so the model always
# takes the values from before the edge. The race monitors bound into every memory model compare what
# the model took with its pins sampled before the edge, and any difference fails the comparison.
models="$work/sky130/cells.v $work/ihp/cells.v tests/harness/fb_clock_gate_cells.v
    $work/sky130/sky130_sram_2kbyte_1rw1r_32x512_8.v $work/sky130/sky130_sram_1kbyte_1rw1r_32x256_8.v
    $ihp_srams/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $ihp_srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $ihp_srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
harness="tests/harness/fb_port_trace.sv tests/harness/fb_lockstep.sv tests/harness/fb_sram_race_monitor.sv
    tests/harness/fb_netlist_monitors.sv"

for dut in $duts; do
    shadow=ihp
    [ "$dut" = sky130 ] || shadow=sky130
    eval "netlist=\$netlist_$dut"
    mkdir -p "$work/$dut-dut"
    if ! verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL -Itb --top-module fb_tb -j 4 -Mdir "$work/$dut-dut/obj" -o fb_sim \
        "$netlist" "$work/$shadow/shadow.v" $models $harness tb/fb_tb.sv > "$work/$dut-dut/build.log" 2>&1; then
        grep '%Error' "$work/$dut-dut/build.log" | head -20
        fail "Verilator could not build the bench on the $dut netlist (see $work/$dut-dut/build.log)"
    fi
done

# RUNS
bad=0
total_cycles=0
total_cells=0
for dut in $duts; do
    shadow=ihp
    [ "$dut" = sky130 ] || shadow=sky130
    for arguments in "${runs[@]}"; do
        name=$work/$dut-dut/$(echo "$arguments" | tr -d '+' | tr ' =' '_-')
        if ! timeout 1800 "$work/$dut-dut/obj/fb_sim" $arguments +period_ns="$period" +trace="$name.$dut.trace" \
            +shadow_trace="$name.$shadow.trace" > "$name.log" 2>&1; then
            echo "MISS bench on $dut, $shadow in lockstep, $arguments did not finish (see $name.log)"
            bad=1
        fi
        verdict=$(grep -E '^BENCH (PASS|FAIL)' "$name.log" | tail -n 1 || true)
        if [ "$verdict" != "BENCH PASS" ]; then
            echo "MISS bench on $dut, $arguments: bench ended with '${verdict:-nothing}' (see $name.log)"
            bad=1
        fi

        # A test that the bench does not have ends in BENCH FAIL, and the name on the run line must be
        # the one asked for.
        test_name=$(echo "$arguments" | sed -E 's/(^|.* )\+test=([a-z0-9_]+).*/\2/')
        if grep -q "unknown test $test_name\$" "$name.log"; then
            echo "MISS the bench has no test $test_name"
            bad=1
        elif ! grep -q "^run $test_name: " "$name.log"; then
            echo "MISS bench on $dut, $arguments: no line 'run $test_name:' (see $name.log)"
            bad=1
        fi
        monitors=$(grep -c -E '^RACE (openram|ihp) ' "$name.log" || true)
        read -r accesses mismatches < <(awk '/^RACE (openram|ihp) / {a += $(NF-2); m += $NF} END {print a + 0, m + 0}' "$name.log")
        [ "$monitors" -eq 26 ] || { echo "MISS $monitors race monitors reported, expected 26 (see $name.log)"; bad=1; }
        if [ "$mismatches" -ne 0 ]; then
            grep '^RACE ' "$name.log" | grep -v ' mismatches ' | head -5
            bad=1
        fi
        for trace in "$name.$dut.trace" "$name.$shadow.trace"; do
            [ -s "$trace" ] || { echo "MISS no trace in $trace"; bad=1; continue 2; }
        done

        cycles=$(wc -l < "$name.$dut.trace")
        cells=$(awk '$2 == 1 && $3 == 1 {n++} END {print n + 0}' "$name.$dut.trace")

        # AXI transfers counted on the rising edges of awready and arready
        read -r writes reads < <(awk '{w = substr($12, 1, 1); r = $15}
            w == 1 && last_w != 1 {writes++} r == 1 && last_r != 1 {reads++} {last_w = w; last_r = r}
            END {print writes + 0, reads + 0}' "$name.$dut.trace")
        echo "  bench on $dut, $shadow in lockstep, $arguments: $(grep '^run ' "$name.log" | tail -n 1 | sed 's/^run [^:]*: //'), $accesses memory accesses checked for R17, $mismatches taken after the edge"
        if cmp -s "$name.$dut.trace" "$name.$shadow.trace"; then
            echo "    traces equal: $cycles cycles, $cells cells taken, $writes AXI writes and $reads reads"
            total_cycles=$((total_cycles + cycles))
            total_cells=$((total_cells + cells))
        else
            line=$( (cmp "$name.$dut.trace" "$name.$shadow.trace" 2>&1 || true) | sed -n -E 's/.* line ([0-9]+).*/\1/p')
            echo "MISS traces differ from line ${line:-?} of $cycles"
            if [ -n "$line" ]; then
                echo "    cycle valid ready data first,last,frame kind lane_ready tx_valid tx_data tx_last rx_ready awready,wready bvalid bresp arready rvalid rresp rdata"
                printf '    %-7s %s\n' "$dut:" "$(sed -n "${line}p" "$name.$dut.trace")" \
                    "$shadow:" "$(sed -n "${line}p" "$name.$shadow.trace")"
            fi
            bad=1
        fi
    done
done

if [ "$bad" -ne 0 ]; then
    echo "$title: FAIL"
    exit 1
fi
echo "$title: PASS, $total_cycles cycles and $total_cells cells equal over $(($(echo $duts | wc -w) * ${#runs[@]})) runs"
