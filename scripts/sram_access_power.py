#!/usr/bin/env python3
"""SRAM supply power with one access per enabled cycle, beside sign-off's power figure.

usage: sram_access_power.py SRAMS_TSV REPORT_JSON PERIOD_NS LIBERTY...

SRAMS_TSV is srams.tsv from scripts/power_breakdown.tcl (the workload's enable probabilities of every
SRAM port), REPORT_JSON the sign-off report of the same run and LIBERTY the macros' typical views. The
wrappers drive MEN and WEN (or REN) from one net, so a port enabled in a share p of the cycles makes p
accesses per cycle, each at the energy of the Liberty's clock-pin entry for a write (A) or a read (B).
Sign-off's timer takes the two enables as independent and charges p squared. Fails when a file, a
macro's energy or a figure is missing.
"""
import csv
import json
import re
import sys


def energies(path):
    """Write and read energy (J) of each port, from the clock pins' internal power."""
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        sys.exit(f"sram_access_power: no cell in {path}")
    unit = re.search(r"internal_power\s+unit\s*:\s*\"1e-12 \* J/toggle", text)
    if not unit:
        sys.exit(f"sram_access_power: {path} does not give internal power in pJ per toggle")
    found = {}
    entries = {
        "A": r'"A_MEN\s*&\s*A_WEN\s*&\s*!A_REN"',   # write
        "B": r'"B_MEN\s*&\s*!B_WEN\s*&\s*B_REN"',  # read
    }
    for port, condition in entries.items():
        pin = re.search(r"pin\(%s_CLK\)\s*\{(.*?)\n\s*pin\(" % port, text, re.S)
        if not pin:
            sys.exit(f"sram_access_power: no pin {port}_CLK in {path}")
        match = re.search(r"when\s*:\s*" + condition + r'\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                          pin.group(1))
        if not match:
            sys.exit(f"sram_access_power: no access entry on {port}_CLK in {path}")
        found[port] = float(match.group(1)) * 1e-12
    return cell.group(1), found


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    srams_tsv, report_json, period_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
    energy = dict(energies(path) for path in sys.argv[4:])
    with open(srams_tsv) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"sram_access_power: {srams_tsv} is empty")
    figures = json.load(open(report_json)).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"sram_access_power: {report_json} has no figure {key}")

    # PER MACRO TYPE AND PORT
    totals = {}
    for row in rows:
        cell = row["cell"]
        if cell not in energy:
            sys.exit(f"sram_access_power: no Liberty view given for {cell}")
        duty = float(row["men_duty"])
        watts = duty * energy[cell][row["port"]] / (period_ns * 1e-9)
        key = (cell, row["port"])
        count, accesses, power = totals.get(key, (0, 0.0, 0.0))
        totals[key] = (count + 1, accesses + duty, power + watts)

    print("SRAM accesses on the workload, one per enabled cycle, at the typical corner")
    print(f"{'macro':36} {'port':4} {'count':>5} {'accesses/cycle':>15} {'pJ/access':>10} {'mW':>8}")
    sram_mw = 0.0
    for (cell, port), (count, accesses, power) in sorted(totals.items()):
        print(f"{cell:36} {port:4} {count:5d} {accesses:15.4f} {energy[cell][port] * 1e12:10.2f} {power * 1e3:8.3f}")
        sram_mw += power * 1e3
    block = figures["power_mw"] - figures["macro_power_mw"] + sram_mw
    print(f"SRAMs, one access per enabled cycle: {sram_mw:.3f} mW")
    print(f"SRAMs, sign-off (power_mw's macro share): {figures['macro_power_mw']:.3f} mW")
    print(f"sign-off power_mw: {figures['power_mw']:.3f} mW")
    print(f"supply power with one access per enabled cycle: {block:.3f} mW")


if __name__ == "__main__":
    main()
