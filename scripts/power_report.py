#!/usr/bin/env python3
"""Tables of a power breakdown written by scripts/power_breakdown.tcl.

usage: power_report.py FOLDER [--rst] [--report REPORT_JSON]

Prints the groups (clock, sequential, combinational, macro; internal, switching, leakage), the clock
network by role, the clock gates with their registers and enable duty, the registers that no gate serves,
the SRAM ports' accesses per cycle and the power by unit. With --report, sign-off's figures of the same
run are printed beside the groups. When scripts/clock_branches.tcl has written its tables into the same
folder, the clock taps, their branches and the delay cells of the balance follow. Fails when a table is
missing or a line does not parse.
"""
import csv
import json
import os
import re
import sys
from collections import defaultdict

VOLTS = 1.2


def read(folder, name):
    with open(f"{folder}/{name}") as handle:
        rows = [{k: v.replace("\\", "") for k, v in row.items()} for row in csv.DictReader(handle, delimiter="\t")]
    if not rows:
        sys.exit(f"power_report: {folder}/{name} is empty")
    return rows


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)", name)
    if not match:
        return None
    unit = match.group(1)
    return "lanes (8)" if unit.startswith("g_lane") else unit


def table(rows, header, rst):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = lambda row: "  ".join(str(v).ljust(w) for v, w in zip(row, widths))
    if rst:
        rule = "  ".join("=" * w for w in widths)
        print()
        print(rule)
        print(line(header))
        print(rule)
        for row in rows:
            print(line(row))
        print(rule)
    else:
        print(line(header))
        for row in rows:
            print(line(row))
    print()


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    args = sys.argv[1:]
    rst = "--rst" in args
    report = None
    if "--report" in args:
        report = json.load(open(args[args.index("--report") + 1]))
    folder = args[0]
    instances = read(folder, "instances.tsv")
    clock = read(folder, "clock.tsv")
    nets = read(folder, "nets.tsv")
    gates = read(folder, "gates.tsv")
    registers = read(folder, "registers.tsv")
    srams = read(folder, "srams.tsv")

    power = {}
    for row in instances:
        power[row["instance"]] = [float(row[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")]
    clock_cells = {row["instance"]: row for row in clock}
    register_names = {row["register"].replace("\\", "") for row in registers}

    # GROUPS
    groups = defaultdict(lambda: [0.0] * 4)
    for row in instances:
        name, cell = row["instance"], row["cell"]
        if name in clock_cells:
            group = "clock"
        elif cell.startswith("RM_IHPSG13"):
            group = "macro"
        elif name in register_names or re.match(r"sg13g2_(sdf|df|dll|dlh)", cell):
            group = "sequential"
        else:
            group = "combinational"
        for i in range(4):
            groups[group][i] += power[name][i]
            groups["total"][i] += power[name][i]
    print("Groups (mW)")
    rows = [[g, mw(v[0]), mw(v[1]), mw(v[2]), mw(v[3])] for g, v in
            ((g, groups[g]) for g in ("clock", "sequential", "combinational", "macro", "total"))]
    table(rows, ["group", "internal", "switching", "leakage", "total"], rst)
    if report:
        figures = report["figures"]
        keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
        table([[k, f"{figures[k]:.3f}"] for k in keys], ["sign-off figure", "mW"], rst)

    # CLOCK NETWORK BY ROLE
    # Switching power of a cell is that of the net it drives. For leaf nets it is shown apart, split into
    # wire and sink pins by their capacitance.
    net_by_driver = {row["driver"]: row for row in nets if row["driver"]}
    roles = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leaf_wire = leaf_pins = 0.0
    leaf_nets = 0
    for name, row in clock_cells.items():
        internal, switching, leakage, total = power[name]
        role = row["role"]
        entry = roles[role]
        entry[0] += 1
        entry[1] += internal + leakage
        net = net_by_driver.get(name)
        if net and int(net["sinks"]) > 0:
            wire, pins = float(net["wire_f"]), float(net["pin_f"])
            share = wire / (wire + pins) if wire + pins > 0 else 0.0
            leaf_wire += switching * share
            leaf_pins += switching * (1 - share)
            leaf_nets += 1
        else:
            entry[2] += switching
        entry[3] += total
    order = ["trunk", "tap_pad", "branch", "pad", "leaf", "gate", "load"]
    labels = {"trunk": "root and trunk", "tap_pad": "tap padding", "branch": "branches", "pad": "branch padding",
              "leaf": "leaf buffers", "gate": "clock gates", "load": "dummy loads"}
    rows = []
    for role in order:
        if role in roles:
            count, cell_power, switching, _ = roles[role]
            rows.append([labels[role], count, mw(cell_power), mw(switching), mw(cell_power + switching)])
    rows.append([f"leaf nets: wire ({leaf_nets} nets)", "", "", mw(leaf_wire), mw(leaf_wire)])
    rows.append(["leaf nets: sink pins", "", "", mw(leaf_pins), mw(leaf_pins)])
    total = sum(v[3] for v in roles.values())
    rows.append(["clock network", sum(v[0] for v in roles.values()), "", "", mw(total)])
    print("Clock network by role (mW; cell = internal and leakage, net = switching of the net it drives)")
    table(rows, ["role", "cells", "cell", "net", "total"], rst)

    cells = defaultdict(int)
    for row in clock:
        cells[(row["role"], row["cell"])] += 1
    print("Clock cells by role and size")
    table([[labels[r], c, n] for (r, c), n in sorted(cells.items(), key=lambda x: (order.index(x[0][0]), x[0][1]))],
          ["role", "cell", "count"], rst)
    fill = defaultdict(int)
    for row in nets:
        if int(row["sinks"]) > 0:
            fill[int(row["sinks"])] += 1
    print("Leaf nets by sinks (fill of the fanout limit)")
    table([[k, v] for k, v in sorted(fill.items())], ["sinks", "nets"], rst)

    # GATING
    # Clones that the flow made of one gate (u_cell_2 and on) are shown as one gate.
    banks = {}
    for row in gates:
        name = re.sub(r"\.u_cell(_\d+)?$", "", row["gate"])
        rate = float(row["gclk_rate"]) / float(row["clock_rate"]) if float(row["clock_rate"]) else 0.0
        bank = banks.setdefault(name, [0, 0, rate])
        bank[0] += 1
        bank[1] += int(row["registers"])
    rows = [[name, unit_of(name), clones, registers, f"{duty:.3f}"]
            for name, (clones, registers, duty) in sorted(banks.items())]
    print("Clock gates (enable duty: gated clock edges per clock edge on the workload)")
    table(rows, ["gate", "unit", "cells", "registers", "enable duty"], rst)

    ungated = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for row in registers:
        if row["gate"] == "?":
            sys.exit(f"power_report: register {row['register']} is not on a clock network")
        if row["gate"]:
            continue
        name = row["register"]
        label = name
        if re.match(r"(_\d+_|spare_\d+_\d+)$", name) and row.get("output"):
            label = row["output"]
        entry = ungated[unit_of(label) or "top"]
        entry[0] += 1
        entry[1] += power[name][3]
        base = re.sub(r"(\[\d+\])?(\$_\w+)?$", "", label.split(".")[-1])
        entry[2][base] += 1
    rows = []
    for unit, (count, watts, names) in sorted(ungated.items(), key=lambda x: -x[1][1]):
        listed = ", ".join(f"{n} ({c})" if c > 1 else n for n, c in sorted(names.items()))
        rows.append([unit, count, mw(watts), listed])
    print("Registers that no clock gate serves (power: the registers' own)")
    table(rows, ["unit", "registers", "mW", "registers (bits)"], rst)

    rows = []
    for row in srams:
        rows.append([row["sram"].replace("\\", ""), row["port"], f"{float(row['men_duty']):.3f}",
                     f"{float(row['wen_duty']):.3f}", f"{float(row['ren_duty']):.3f}",
                     mw(power[row["sram"]][3]) if row["port"] == "A" else ""])
    print("SRAM ports (static probability of each enable on the workload; power of the macro)")
    table(rows, ["sram", "port", "MEN", "WEN", "REN", "mW"], rst)

    # BY UNIT
    # Clock cells go to the unit of the registers below them, the trunk and shared branches to 'clock'.
    below = {}
    children = defaultdict(list)
    for row in clock:
        children[row["driver"]].append(row["instance"])
    units = defaultdict(lambda: [0.0, 0.0])
    cell_unit = {}
    for name, row in clock_cells.items():
        unit = unit_of(name)
        if unit is None:
            match = re.search(r"_((?:g_lane\\?\[\d+\\?\]\.u_lane|u_\w+)\..*)$", name)
            unit = unit_of(match.group(1)) if match else None
        cell_unit[name] = unit or "clock trunk and shared"
    for row in instances:
        name = row["instance"]
        if name in clock_cells:
            units[cell_unit[name]][1] += power[name][3]
        else:
            units[unit_of(name) or "top level and repair"][0] += power[name][3]
    rows = [[u, mw(v[0]), mw(v[1]), mw(v[0] + v[1])] for u, v in sorted(units.items(), key=lambda x: -sum(x[1]))]
    print("Power by unit (mW; clock = clock cells named after a unit's gated net or registers)")
    table(rows, ["unit", "logic, registers, SRAM", "clock", "total"], rst)

    if os.path.exists(f"{folder}/taps.tsv"):
        branch_tables(folder, rst)


def cell_counts(cells):
    counts = defaultdict(int)
    for cell in cells.split():
        counts[cell.split(":")[1].replace("sg13g2_", "")] += 1
    return ", ".join(f"{n} {c}" for c, n in sorted(counts.items()))


def branch_tables(folder, rst):
    taps = read(folder, "taps.tsv")
    branches = read(folder, "branches.tsv")
    pads = read(folder, "pads.tsv")

    # TAPS
    # Unpadded: less the delays of the tap's own cells and of each branch's cells, summed from their
    # input-to-output arrival steps.
    rows = [[t["tap"], t["branches"], t["sram_pins"], t["registers"], t["tap_pads"], t["tap_pad_ns"],
             t["net_unpadded_ns"], t["net_ns"], t["mean_unpadded_ns"], t["mean_ns"], t["branch_min_ns"],
             t["branch_mean_ns"], t["branch_max_ns"], t["branch_pads"], t["latest_ns"]] for t in taps]
    print("Clock taps at the slow corner (ns; branch latency unpadded, over the branches of registers and gates)")
    table(rows, ["tap", "branches", "SRAM pins", "registers", "tap pads", "tap pad delay", "tap unpadded",
                 "tap padded", "registers unpadded", "registers padded", "branch min", "branch mean", "branch max",
                 "branch pads", "latest sink"], rst)
    rows = [[t["tap"], cell_counts(t["tap_cells"]) or "none"] for t in taps]
    print("Delay cells of each tap")
    table(rows, ["tap", "cells"], rst)
    rows = []
    for t in taps:
        for sink in t["latest_sinks"].split("; "):
            name, x, y, arrival = re.match(r"(\S+) \((\S+), (\S+)\) (\S+)$", sink).groups()
            rows.append([t["tap"], name, x, y, arrival])
    print("Latest sinks of each tap (um, ns)")
    table(rows, ["tap", "sink", "x", "y", "arrival"], rst)

    # DELAY CELLS
    counts = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for pad in pads:
        entry = counts[pad["tap"]][pad["kind"]]
        entry[0] += 1
        entry[1] += float(pad["delay_ns"])
    kinds = ["tap", "gate", "sram", "registers"]
    rows = []
    for tap in [t["tap"] for t in taps]:
        cells = [f"{counts[tap][k][0]} ({counts[tap][k][1]:.2f})" for k in kinds]
        total = sum(counts[tap][k][0] for k in kinds)
        rows.append([tap, *cells, total])
    rows.append(["all", *[f"{sum(counts[t][k][0] for t in counts)} ({sum(counts[t][k][1] for t in counts):.2f})"
                          for k in kinds], len(pads)])
    print("Delay cells by tap and branch kind (count, summed delay in ns)")
    table(rows, ["tap", *kinds, "cells"], rst)

    # BRANCHES
    ranked = sorted(branches, key=lambda b: -float(b["pad_ns"]))
    rows = [[b["tap"], b["kind"], b["entry"], b["registers"], b["pads"], b["pad_ns"], b["before_branch_pads_ns"],
             b["mean_ns"], cell_counts(b["pad_cells"])] for b in ranked[:15]]
    print("Branches with the most padding (ns)")
    table(rows, ["tap", "kind", "entry", "registers", "pads", "pad delay", "before branch pads", "padded", "cells"], rst)
    rows = [[b["tap"], b["kind"], b["entry"], b["registers"], b["mean_ns"], b["pads"], b["pad_ns"],
             b["before_branch_pads_ns"], b["unpadded_ns"], b["pad_cells"] or "none"] for b in branches]
    print("Every branch (ns; before branch pads: less its own cells; unpadded: less the tap's cells too)")
    table(rows, ["tap", "kind", "entry", "registers", "mean arrival", "pads", "pad delay", "before branch pads",
                 "unpadded", "cells"], rst)


if __name__ == "__main__":
    main()
