#!/usr/bin/env bash
# usage: scripts/monitor_check.sh latency|l1 WORK_DIR [RTL_DIR]
# Files in RTL_DIR replace the RTL files of the same name. CHECK_DESIGN, if set, names the design file
# whose sources, defines, macros and clock are taken instead of those in design.json, and BENCH_DESIGN
# the one whose bench runs are taken. LATENCY_WORST, if set, is the worst latency that the design must
# show, not only stay within.
set -euo pipefail
cd "$(dirname "$0")/.."

check=${1:?usage: scripts/monitor_check.sh latency|l1 WORK_DIR [RTL_DIR]}
work=${2:?usage: scripts/monitor_check.sh latency|l1 WORK_DIR [RTL_DIR]}
replacements=${3:-}
design=${CHECK_DESIGN:-design.json}
case $check in
    latency) title="latency check" ;;
    l1) title="L1 deadline check" ;;
    *) echo "unknown check $check"; exit 1 ;;
esac

fail() {
    echo "MISS $*"
    echo "$title: FAIL"
    exit 1
}

# TOOLS AND MODELS
for tool in verilator make g++ python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$design" ] || fail "$design is missing"
read_design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); exec(sys.argv[2])' "$design" "$1"
}
macros=$(read_design 'print(" ".join(d["macros"]))') || fail "$design has no macro list"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=""
for macro in $macros; do
    models="$models $srams/$macro.v"
done
models="$models $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
    [ -f "$model" ] || fail "kit model $model is missing"
done

rm -rf "$work"
mkdir -p "$work/runs"

# SOURCES
files=$(read_design 'print(" ".join(d["files"]))') || fail "$design has no file list"
period=$(read_design 'print(d["clocks"][0]["period_ns"])') || fail "$design has no clock period"
define_names=$(read_design 'print(" ".join(d.get("defines", [])))') || fail "$design cannot be read"
defines=""
for name in $define_names; do
    defines="$defines -D$name"
done
sources=""
for file in $files; do
    source=$file
    if [ -n "$replacements" ] && [ -f "$replacements/$(basename "$file")" ]; then
        source=$replacements/$(basename "$file")
    fi
    [ -f "$source" ] || fail "$source is missing"
    sources="$sources $source"
done
if [ -n "$replacements" ]; then
    echo "replaced from $replacements: $(cd "$replacements" && ls | tr '\n' ' ')"
fi

# BUILD
# The monitors are bound into frame_builder and read the mapper and the commit logic by name, so the
# bench itself is compiled as it stands.
harness="tests/harness/fb_clock_gate_cells.v tests/harness/fb_latency_monitor.sv
    tests/harness/fb_l1_deadline_monitor.sv tests/harness/fb_rtl_monitors.sv"
if ! verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL $defines -Itb --top-module fb_tb -j 4 -Mdir "$work/obj" -o fb_sim \
    $sources $models $harness tb/fb_tb.sv > "$work/build.log" 2>&1; then
    grep '%Error' "$work/build.log" | head -20
    fail "Verilator could not build the bench with the monitors (see $work/build.log)"
fi

# RUNS
case $check in
    latency) echo "$title: decision in fb_mapper to the cell on cell_valid and cell_data, frame_builder RTL with the IHP wrappers${define_names:+ and $define_names defined}, limit 5 clk cycles with cell_ready high from the decision on" ;;
    l1) echo "$title: COMMIT response to a complete L1 page inside frame_builder (RTL with the IHP wrappers${define_names:+ and $define_names defined}), or frame start to a complete page for a commit that waits, limit 2,000 clk cycles" ;;
esac

bad=0
index=0
runs_from=${BENCH_DESIGN:-$design}
[ -f "$runs_from" ] || fail "$runs_from is missing"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$runs_from" \
    > "$work/plusargs.txt" || fail "$runs_from has no bench runs"
[ "$runs_from" = "$design" ] || echo "  bench runs from $runs_from"
while read -r arguments; do
    index=$((index + 1))
    log=$work/runs/$index.log
    if ! timeout 600 "$work/obj/fb_sim" $arguments +period_ns="$period" > "$log" 2>&1; then
        echo "MISS run $arguments did not finish (see $log)"
        bad=1
    fi
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [ "$verdict" != "BENCH PASS" ]; then
        echo "MISS run $arguments: bench ended with '${verdict:-nothing}' (see $log)"
        bad=1
    fi
    case $check in
        latency) summary=$(grep '^LATENCY cells ' "$log" || true) ;;
        l1) summary=$(grep '^L1 immediate ' "$log" || true) ;;
    esac
    if [ -z "$summary" ]; then
        echo "MISS run $arguments printed no monitor summary (see $log)"
        bad=1
        continue
    fi
    grep -E '^(LATENCY|L1) (MISS|ERROR)' "$log" | sed "s/^/  $arguments: /" || true
    echo "$arguments|$summary" >> "$work/summary.txt"
done < "$work/plusargs.txt"
[ -s "$work/summary.txt" ] || fail "no run gave a summary"

# REPORT
if [ "$check" = latency ]; then
    awk -F'|' -v limit=5 -v expected="${LATENCY_WORST:-}" '
        {
            split($2, f, " ")
            for (k = 2; k < length(f); k += 2) value[f[k]] = f[k + 1]
            if (value["misses"] == "" || value["worst"] == "") { print "MISS summary not understood: " $2; bad = 1; next }
            printf "  %-58s %8d cells %8d checked %7d after a stall, worst %d, after a stall %d\n", $1,
                value["cells"], value["checked"], value["after_stall"], value["worst"], value["worst_after_stall"]
            cells += value["cells"]; checked += value["checked"]; after += value["after_stall"]
            misses += value["misses"]; errors += value["errors"]
            if (value["worst"] > worst) worst = value["worst"]
            if (value["worst_after_stall"] > worst_after) worst_after = value["worst_after_stall"]
        }
        END {
            printf "  total: %d cells, %d checked (%d decided within 16 cycles after a sink stall), worst %d cycles, %d over %d, %d monitor errors\n",
                cells, checked, after, worst, misses, limit, errors
            printf "%d\n", worst > "/dev/stderr"
            if (checked == 0) { print "MISS no cell was checked"; bad = 1 }
            if (after == 0) { print "MISS no cell was checked after a sink stall"; bad = 1 }
            if (expected != "" && worst != expected) { printf "MISS worst %d cycles, exactly %d expected\n", worst, expected; bad = 1 }
            exit (bad || misses > 0 || errors > 0 || worst > limit) ? 1 : 0
        }' "$work/summary.txt" 2> "$work/worst.txt" || bad=1
else
    awk -F'|' -v limit=2000 '
        {
            split($2, f, " ")
            for (k = 2; k < length(f); k += 2) value[f[k]] = f[k + 1]
            if (value["misses"] == "" || value["worst"] == "") { print "MISS summary not understood: " $2; bad = 1; next }
            printf "  %-58s %3d applied at once, worst %4d  %3d waiting, worst %4d from the frame start  %2d refused  %2d lost\n",
                $1, value["immediate"], value["worst"], value["waiting"], value["worst_from_frame_start"],
                value["refused"], value["lost"]
            immediate += value["immediate"]; waiting += value["waiting"]
            misses += value["misses"]; errors += value["errors"]
            if (value["worst"] > worst) worst = value["worst"]
            if (value["worst_from_frame_start"] > worst_waiting) worst_waiting = value["worst_from_frame_start"]
        }
        END {
            printf "  total: %d commits applied at once, worst %d cycles from the COMMIT response; %d waiting, worst %d cycles from their frame start; %d over %d, %d monitor errors\n",
                immediate, worst, waiting, worst_waiting, misses, limit, errors
            printf "%d\n", (worst > worst_waiting) ? worst : worst_waiting > "/dev/stderr"
            if (immediate == 0) { print "MISS no commit was measured"; bad = 1 }
            exit (bad || misses > 0 || errors > 0 || worst > limit || worst_waiting > limit) ? 1 : 0
        }' "$work/summary.txt" 2> "$work/worst.txt" || bad=1
fi

worst=$(cat "$work/worst.txt")
if [ "$bad" -ne 0 ]; then
    echo "$title: FAIL, worst $worst cycles"
    exit 1
fi
echo "$title: PASS, worst $worst cycles"
