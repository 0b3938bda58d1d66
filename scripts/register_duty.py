#!/usr/bin/env python3
"""usage: register_duty.py LEVEL POWER_FOLDER SOURCE_ROOT WORK_DIR"""
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

DESIGNS = {"frame_builder": "design.json", "frame_builder_bw10": "designs/frame_builder_bw10.json"}

# Registers that the release 1.5 ECO made from spare cells, by output net
RENAMED = {"eco2_stall": "u_config.errors[2]"}

# NATURAL ENABLES
# {p} is the instance that holds the register. The mapper's output stage follows select_a, or select_b
# on the derivative, which is left in {last}.
LANE = r"g_lane\[\d+\]\.u_lane\."
ENABLES = [
    (LANE + r"write_pointer", "{p}.input_valid"),
    (LANE + r"read_pointer", "{p}.pop"),
    (LANE + r"(stored|lane_ready|holds_cell|holds_two)", "{p}.accept || {p}.input_valid || {p}.pop"),
    (LANE + r"input_valid", "{p}.accept || {p}.input_valid"),
    (LANE + r"u_ram\.read_bank", "{p}.read_done"),
    (LANE + r"u_ram\.capture_bank", "{p}.read_done_twice"),
    (r"u_cell_out\.write_slot", "{p}.store"),
    (r"u_cell_out\.read_slot", "{p}.from_storage"),
    (r"u_cell_out\.stored", "{p}.store || {p}.from_storage"),
    (r"u_mapper\.outstanding", "{p}.issue || {p}.cell_taken"),
    (r"u_mapper\.(select|first|last|frame|final_l1)_i", "{p}.issue || |{p}.select_i"),
    (r"u_mapper\.(select|first|last|frame|final_l1)_a", "|{p}.select_i || |{p}.select_a"),
    (r"u_mapper\.(select|first|last|frame|final_l1)_b", "|{p}.select_a || |{p}.select_b"),
    (r"u_mapper\.(mux_select|mux_first|mux_last|mux_frame|final_l1_m)", "|{p}.{last} || |{p}.mux_select"),
    (r"u_l1_tx\.write_pointer", "{p}.pending"),
    (r"u_l1_tx\.read_pointer", "{p}.pop"),
    (r"u_l1_tx\.entry_valid", "{p}.pending || {p}.pop"),
    (r"u_l1_tx\.(reading|read_index)", "{p}.stream_start || {p}.read_enable"),
    (r"u_l1_tx\.read_capture", "{p}.read_enable || {p}.pending"),
    (r"u_l1_tx\.(l1_tx_data|l1_tx_last)", "{p}.pop"),
    (r"u_l1_tx\.l1_tx_valid", "{p}.pop || ({p}.l1_tx_valid && {p}.l1_tx_ready)"),
    (r"u_l1_tx\.page_started", "{p}.frame_start || {p}.stream_start"),
    (r"u_l1_tx\.next_page_streamed", "{p}.frame_start || ({p}.l1_tx_valid && {p}.l1_tx_last && {p}.l1_tx_ready)"),
    (r"u_l1_rx\.write_slot", "{p}.accepted"),
    (r"u_l1_rx\.read_slot", "{p}.pop_done"),
    (r"u_l1_rx\.claimable", "{p}.accepted || {p}.pop"),
    (r"u_frame_calc\.(state|step|group|plp|seq_count|group_count|divide_error|done)", "{p}.state != 0 || {p}.start || {p}.done"),
    (r"u_config\.(state|confirm_count|commit_acknowledge|result|cause)", "{p}.state != 0 || {p}.request_seen"),
    (r"u_config\.errors", "{p}.accept || {p}.error_stall || {p}.error_l1_sync || {p}.error_underflow"),
    (r"u_config\.errors_lane", "{p}.accept || |{p}.error_underflow_lane"),
    (r"u_l1_builder\.(state|page_complete)", "{p}.state != 0 || {p}.restart"),
    (r"u_axi_regs\.s_axi_\w+", "{p}.s_axi_awvalid || {p}.s_axi_arvalid || {p}.s_axi_bvalid || {p}.s_axi_rvalid"),
    (r"u_axi_regs\.(busy|commit_request|own_commit|outcome_armed)", "{p}.busy || {p}.busy_next"),
    (r"u_axi_regs\.settle", "!{p}.settled"),
]


def rows(path):
    with open(path) as handle:
        return [{k: v.replace("\\", "") for k, v in row.items()} for row in csv.DictReader(handle, delimiter="\t")]


def signal_of(row):
    name = row["register"]
    if re.match(r"(_\d+_|spare_\d+_\d+)$", name):
        name = RENAMED.get(row["output"], row["output"])
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in DESIGNS:
        sys.exit(__doc__)
    level, power, root, work = sys.argv[1:]
    root = os.path.abspath(root)
    work = os.path.abspath(work)
    design = json.load(open(f"{root}/{DESIGNS[level]}"))
    bw10 = "FB_BW10" in design.get("defines", [])
    period = design["clocks"][0]["period_ns"]

    # GROUPS
    clock_of_net = {row["net"]: row["clock"] for row in rows(f"{power}/nets.tsv")}
    groups = defaultdict(lambda: {"bits": 0, "clock": None})
    gated = set()
    for row in rows(f"{power}/registers.tsv"):
        signal = signal_of(row)
        if row["gate"]:
            gated.add(signal)
            continue
        group = groups[signal]
        group["bits"] += 1
        clock = clock_of_net[row["clock"]]
        if group["clock"] not in (None, clock):
            sys.exit(f"register_duty: {signal} is on both clocks")
        group["clock"] = clock
    names = sorted(groups)
    for name in names:
        groups[name]["enable"] = ""
        parent = "fb_tb.dut." + name.rsplit(".", 1)[0]
        for pattern, expression in ENABLES:
            if re.fullmatch(pattern, name):
                last = "select_b" if bw10 else "select_a"
                groups[name]["enable"] = expression.format(p=parent, last=last)
                break

    # PROBE
    os.makedirs(work, exist_ok=True)
    lines = ["module register_duty_probe;", f"  localparam int GROUPS = {len(names)};",
             "  logic [63:0] now [GROUPS];", "  logic [63:0] last [GROUPS];", "  logic enable [GROUPS];",
             "  longint changes [GROUPS] = '{default: 0};", "  longint enabled [GROUPS] = '{default: 0};",
             "  longint edges [2] = '{default: 0};", ""]
    for index, name in enumerate(names):
        lines.append(f"  assign now[{index}] = 64'(fb_tb.dut.{name});")
        enable = groups[name]["enable"] or "1'b0"
        lines.append(f"  assign enable[{index}] = {enable};")
    for slot, clock in enumerate(("clk", "axi_aclk")):
        members = [i for i, name in enumerate(names) if groups[name]["clock"] == clock]
        lines += ["", f"  always @(posedge fb_tb.dut.{clock}) begin"]
        for i in members:
            lines.append(f"    if (edges[{slot}] != 0 && now[{i}] != last[{i}]) changes[{i}]++;")
            lines.append(f"    if (enable[{i}]) enabled[{i}]++;")
            lines.append(f"    last[{i}] = now[{i}];")
        lines += [f"    edges[{slot}]++;", "  end"]
    lines += ["", "  final begin"]
    for index, name in enumerate(names):
        slot = 0 if groups[name]["clock"] == "clk" else 1
        lines.append(f'    $display("DUTY {name} %0d %0d %0d %0d", $bits(fb_tb.dut.{name}), '
                     f"changes[{index}], enabled[{index}], edges[{slot}]);")
    lines += ["  end", "", "endmodule", "", "bind fb_tb register_duty_probe u_register_duty ();", ""]
    open(f"{work}/register_duty_probe.sv", "w").write("\n".join(lines))

    # BUILD AND RUN
    srams = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [f"{root}/{f}" for f in design["files"]] + [f"{srams}/{m}.v" for m in design["macros"]]
    sources += [f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", f"{root}/tests/harness/fb_clock_gate_cells.v",
                f"{work}/register_duty_probe.sv", f"{root}/tb/fb_tb.sv"]
    defines = [f"-D{d}" for d in design.get("defines", [])]
    build = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", *defines, f"-I{root}/tb",
             "--top-module", "fb_tb", "-j", "4", "-Mdir", f"{work}/obj", "-o", "fb_sim", *sources]
    with open(f"{work}/build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"register_duty: Verilator could not build the bench (see {work}/build.log)")
    # The bench reads tests/cases from the working folder, which is the work folder with a link.
    if not os.path.exists(f"{work}/tests"):
        os.symlink(f"{root}/tests", f"{work}/tests")
    run = [f"{work}/obj/fb_sim", "+verilator+seed+1", "+test=workload", f"+period_ns={period}"]
    with open(f"{work}/run.log", "w") as log:
        subprocess.run(run, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = open(f"{work}/run.log").read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if verdicts[-1:] != ["PASS"]:
        sys.exit(f"register_duty: the workload run did not pass (see {work}/run.log)")

    # TABLE
    found = {}
    for match in re.finditer(r"^DUTY (\S+) (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        found[match.group(1)] = [int(v) for v in match.group(2, 3, 4, 5)]
    missing = [n for n in names if n not in found]
    if missing:
        sys.exit(f"register_duty: no count for {', '.join(missing)}")
    print(f"{level}: {re.search(r'^run workload: .*$', text, re.M).group(0)}")
    print("group\tclock\tbits\trtl_bits\tedges\tchanged\tduty\tenabled\tenable_share\tnote\tenable")
    lanes = defaultdict(list)
    for name in names:
        width, changed, enabled, edges = found[name]
        group = groups[name]
        notes = []
        if name in gated:
            notes.append("partly gated")
        if width != group["bits"]:
            notes.append("recoded" if width < group["bits"] else "bits removed")
        share = f"{enabled / edges:.4f}" if group["enable"] else ""
        print("\t".join([name, group["clock"], str(group["bits"]), str(width), str(edges), str(changed),
                         f"{changed / edges:.4f}", str(enabled) if group["enable"] else "", share,
                         ",".join(notes), group["enable"].replace("fb_tb.dut.", "")]))
        if name.startswith("g_lane["):
            lanes[re.sub(r"^g_lane\[\d+\]", "g_lane[*]", name)].append(
                (group["bits"], changed / edges, enabled / edges if group["enable"] else None))

    # LANES: duty and enable share over the eight lanes
    print()
    print("group\tlanes\tbits_per_lane\tduty_min\tduty_mean\tduty_max\tenable_min\tenable_mean\tenable_max")
    for name, values in sorted(lanes.items()):
        duties = [v[1] for v in values]
        cells = [name, str(len(values)), str(values[0][0])]
        cells += [f"{f(duties):.4f}" for f in (min, lambda d: sum(d) / len(d), max)]
        shares = [v[2] for v in values if v[2] is not None]
        cells += [f"{f(shares):.4f}" for f in (min, lambda d: sum(d) / len(d), max)] if shares else ["", "", ""]
        print("\t".join(cells))


if __name__ == "__main__":
    main()
