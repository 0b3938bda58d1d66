#!/usr/bin/env bash
# usage: scripts/reset_check.sh WORK_DIR [RTL_DIR]
# Files in RTL_DIR replace the RTL files of the same name. CHECK_DESIGN, if set, names the design file
# whose sources, defines, macros and clock are taken instead of those in design.json.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:?usage: scripts/reset_check.sh WORK_DIR [RTL_DIR]}
replacements=${2:-}
design=${CHECK_DESIGN:-design.json}

fail() {
    echo "MISS $*"
    echo "reset check: FAIL"
    exit 1
}

# TOOLS AND MODELS
for tool in iverilog vvp yosys python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$design" ] || fail "$design is missing"
read_design() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); exec(sys.argv[2])' "$design" "$1"
}
macros=$(read_design 'print(" ".join(d["macros"]))') || fail "$design has no macro list"
defines=$(read_design 'print(" ".join(d.get("defines", [])))') || fail "$design cannot be read"
period=$(read_design 'print(d["clocks"][0]["period_ns"])') || fail "$design has no clock period"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
for macro in $macros; do
    models="$models $srams/$macro.v"
done
models="$models $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
    [ -f "$model" ] || fail "kit model $model is missing"
done

rm -rf "$work"
mkdir -p "$work/rtl"

# SOURCES
source_of() {
    if [ -n "$replacements" ] && [ -f "$replacements/$(basename "$1")" ]; then
        echo "$replacements/$(basename "$1")"
    else
        echo "$1"
    fi
}

files=$(read_design 'print(" ".join(d["files"]))') || fail "$design has no file list"
sources=""
for file in $files; do
    [ -f "$(source_of "$file")" ] || fail "$(source_of "$file") is missing"
    sources="$sources $(source_of "$file")"
done
if [ -n "$replacements" ]; then
    echo "replaced from $replacements: $(cd "$replacements" && ls | tr '\n' ' ')"
fi

# Icarus has no unpacked array parameters, so the run-time copy of the AXI slave declares its two
# constant tables as variables with the same initial values.
axi_regs=$(source_of rtl/fb_axi_regs.sv)
sed -E 's/^(\s*)localparam (logic \[[0-9:]+\] SHADOW_(INDEX|MASK) \[SHADOW_WORDS\])/\1\2/' "$axi_regs" \
    > "$work/rtl/fb_axi_regs.sv"
changed=$(diff "$axi_regs" "$work/rtl/fb_axi_regs.sv" | grep -c '^>' || true)
[ "$changed" -eq 2 ] || fail "expected 2 constant tables in fb_axi_regs.sv, changed $changed lines"
sources=${sources/$axi_regs/$work/rtl/fb_axi_regs.sv}

# Icarus cannot index a packed array inside a packed struct with a variable, which the frame
# arithmetic and the L1 builder do. Yosys elaborates these two modules into word-level Verilog that
# keeps their asynchronous resets as written, and the clock gates inside them stay kit cells.
printf 'module fb_clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);\nendmodule\n' \
    > "$work/rtl/fb_clock_gate_stub.sv"

slang_defines=""
icarus_defines=""
for define in $defines; do
    slang_defines="$slang_defines -D $define"
    icarus_defines="$icarus_defines -D$define"
done

elaborate() {
    local module=$1
    shift
    local inputs=""
    for file in "$@"; do
        inputs="$inputs $(source_of "$file")"
    done
    yosys -q -l "$work/elaborate_$module.log" -p "read_slang -D SYNTHESIS $slang_defines --compat=vcs --ignore-assertions \
        --keep-hierarchy --blackboxed-module fb_clock_gate --top $module $inputs $work/rtl/fb_clock_gate_stub.sv;
        hierarchy -top $module; write_verilog -noattr $work/rtl/$module.v" > /dev/null 2>&1 ||
        fail "Yosys could not elaborate $module (see $work/elaborate_$module.log)"
    grep -q "^module $module(" "$work/rtl/$module.v" || fail "no module $module in $work/rtl/$module.v"
    ! grep -q "^module fb_clock_gate" "$work/rtl/$module.v" || fail "$module.v defines the clock gate"
    sources=${sources/$(source_of "rtl/$module.sv")/$work/rtl/$module.v}
}

elaborate fb_frame_calc rtl/fb_pkg.sv rtl/fb_frame_calc.sv
elaborate fb_l1_builder rtl/fb_pkg.sv rtl/fb_crc32.sv rtl/fb_l1_builder.sv

# The elaborated module is the one for the top's NUM_LANES, which the parent still passes.
num_lanes=$(sed -nE 's/^\s*parameter int NUM_LANES = ([0-9]+).*/\1/p' "$(source_of rtl/frame_builder.sv)")
[ -n "$num_lanes" ] || fail "no NUM_LANES default in frame_builder.sv"
sed -i -E "0,/^module fb_frame_calc\(.*\);/s//&\n  parameter NUM_LANES = $num_lanes;/" "$work/rtl/fb_frame_calc.v"

# COMPILE
# The kit's cell models need -gno-specify, and their edge-sensitive paths draw a "sorry" that is
# harmless without timing.
if ! iverilog -g2012 -gno-specify -DFUNCTIONAL $icarus_defines -Pfb_reset_tb.PERIOD_NS="$period" \
    -s fb_reset_tb -o "$work/reset.vvp" $sources $models \
    tests/harness/fb_reset_tb.sv > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -20
    fail "Icarus could not compile the design (see $work/compile.log)"
fi
unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' \
    "$work/compile.log" | grep -c -i -e error -e sorry || true)
[ "$unexpected" -eq 0 ] || fail "$unexpected unexpected compiler messages (see $work/compile.log)"

# RUN
echo "reset check: frame_builder RTL with the IHP wrappers and the kit's cell and SRAM models${defines:+, $defines defined}, Icarus $(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([^ ]*\).*/\1/p'), four-state from an unknown start"
timeout 600 vvp -n "$work/reset.vvp" > "$work/run.log" 2>&1 || fail "the simulation did not finish (see $work/run.log)"
grep -v '^VCD' "$work/run.log" | sed -E '/^MISS /!s/^/  /'

grep -q '^resets released .* after 16 clk cycles (8 axi_aclk cycles)$' "$work/run.log" ||
    fail "the resets were not held for their minimum length"
summary=$(grep '^RESET CHECK ' "$work/run.log") || fail "the simulation printed no summary"
! grep -q -e '^ERROR' -e '^MISS' "$work/run.log" || { echo "reset check: FAIL"; exit 1; }
[[ "$summary" =~ ,\ 0\ unknown$ ]] || fail "summary line not understood: $summary"
echo "reset check: PASS"
