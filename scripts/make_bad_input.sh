#!/usr/bin/env bash
# usage: scripts/make_bad_input.sh reset|latency|latency-bw10|l1|netlist OUT_DIR [NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/make_bad_input.sh reset|latency|latency-bw10|l1|netlist OUT_DIR [NETLIST]"
kind=${1:?$usage}
out=${2:?$usage}

rm -rf "$out"
mkdir -p "$out"

# Replaces every line of OUT_DIR/FILE that matches PATTERN, and requires exactly COUNT of them.
edit() {
    local file=$1
    local pattern=$2
    local replacement=$3
    local count=$4
    local found
    found=$(grep -c -E "$pattern" "$out/$file" || true)
    if [ "$found" -ne "$count" ]; then
        echo "make_bad_input: '$pattern' matches $found lines of $file, expected $count" >&2
        exit 1
    fi
    sed -i -E "s/$pattern/$replacement/" "$out/$file"
}

case $kind in

    # The output valid flop loses its reset.
    reset)
        cp rtl/fb_cell_out.sv "$out/"
        edit fb_cell_out.sv "^      cell_valid <= 1'b0;$" "      \/\/ reset removed" 1
        ;;

    # The mapper may issue with six cells ahead instead of four, and the output FIFO gets eight
    # slots so that no cell is lost. The stream stays correct, but a cell decided after a sink stall
    # reaches the port six cycles later.
    latency)
        cp rtl/fb_mapper.sv rtl/fb_cell_out.sv "$out/"
        edit fb_mapper.sv "^  assign space = outstanding <= 3'd4;$" "  assign space = outstanding <= 3'd6;" 1
        edit fb_cell_out.sv "^  localparam int SLOTS = 4;$" "  localparam int SLOTS = 8;" 1
        edit fb_cell_out.sv "^  logic \[2:0\]   stored;$" "  logic [3:0]   stored;" 1
        edit fb_cell_out.sv "^  logic \[1:0\]   (write_slot|read_slot);$" "  logic [2:0]   \1;" 2
        edit fb_cell_out.sv "stored (!=|==) 3'd0" "stored \1 4'd0" 3
        edit fb_cell_out.sv "stored ([+-]) 3'd1" "stored \1 4'd1" 2
        edit fb_cell_out.sv "(write_slot|read_slot) \+ 2'd1" "\1 + 3'd1" 2
        edit fb_cell_out.sv "write_slot == 2'\(k\)" "write_slot == 3'(k)" 1
        ;;

    # With FB_BW10 the mapper may issue with seven cells ahead instead of six, and the output FIFO gets
    # six slots. A cell decided after a sink stall then reaches the port six cycles later.
    latency-bw10)
        cp rtl/fb_mapper.sv rtl/fb_cell_out.sv "$out/"
        edit fb_mapper.sv "^  assign space = outstanding <= 3'd5;$" "  assign space = outstanding <= 3'd6;" 1
        edit fb_cell_out.sv "^  localparam int SLOTS = 5; " "  localparam int SLOTS = 6; " 1
        ;;

    # The L1 builder waits 1,500 cycles before it writes the CRC word of every page.
    l1)
        cp rtl/fb_l1_builder.sv "$out/"
        edit fb_l1_builder.sv "^  build_state_t +state;$" "&\n  logic [10:0]  pad_wait;" 1
        edit fb_l1_builder.sv "^      page_complete <= 1'b0;$" "&\n      pad_wait <= '0;" 2
        edit fb_l1_builder.sv "^          state <= BUILD_CRC;$" \
            "          pad_wait <= pad_wait + 11'd1;\n          if (pad_wait == 11'd1500) state <= BUILD_CRC;" 1
        ;;

    # An inverter is put in front of the head register bit that drives cell_data[5].
    netlist)
        netlist=${3:?$usage}
        [ -f "$netlist" ] || { echo "make_bad_input: $netlist is missing" >&2; exit 1; }
        inverter=sky130_fd_sc_hd__inv_1
        grep -q 'sky130_fd_sc_hd__' "$netlist" || inverter=sg13g2_inv_1
        awk -v inverter="$inverter" '
            /^module frame_builder *\(/ { in_header = 1 }
            { lines[NR] = $0 }
            in_header && /\);$/ { header_end = NR; in_header = 0 }
            /^ *\.Q\(cell_data\[5\]\),$/ { flops++; q_line = NR }
            END {
                if (header_end == 0 || flops != 1 || lines[q_line - 1] !~ /^ *\.D\(.*\),$/) exit 1
                source = lines[q_line - 1]
                sub(/^ *\.D\(/, "", source)
                sub(/\),$/, "", source)
                lines[q_line - 1] = "    .D(bad_cell_data_5),"
                for (n = 1; n <= NR; n++) {
                    print lines[n]
                    if (n == header_end) {
                        print "  wire bad_cell_data_5;"
                        print "  " inverter " bad_inverter (.A(" source "), .Y(bad_cell_data_5));"
                    }
                }
            }' "$netlist" > "$out/netlist.v" || {
            echo "make_bad_input: no single flop with a D pin drives cell_data[5] in $netlist" >&2
            exit 1
        }
        changed=$(diff "$netlist" "$out/netlist.v" | grep -c '^[<>]' || true)
        [ "$changed" -eq 4 ] || { echo "make_bad_input: $changed netlist lines changed, expected 4" >&2; exit 1; }
        ;;

    *)
        echo "make_bad_input: unknown kind $kind" >&2
        exit 1
        ;;
esac

echo "make_bad_input: $kind copy in $out"
