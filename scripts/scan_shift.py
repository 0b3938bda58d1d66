#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 16
CELL_LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_PREFIX = "RM_IHPSG13_"
CLOCK_PORTS = ["clk", "axi_aclk"]
HELD_HIGH = ["test_mode", "scan_en", "rst_n", "axi_aresetn"]
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")

# The clock gate is described by a state table that Yosys does not import, so its model is written here.
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"MISS   {message}")
    print("SCAN SHIFT: failed")
    sys.exit(1)


def read_netlist(path):
    """Returns the text of the top module and its instances as (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("module frame_builder")
    if start < 0:
        fail(f"{path} has no module frame_builder")
    end = text.find("endmodule", start)
    body = text[start:end]
    instances = []
    for cell, name, pins in INSTANCE.findall(body[body.find(";") + 1:]):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        instances.append((cell, name, dict(CONNECTION.findall(pins))))
    return text, instances


def unused_spare(name, used):
    """Unused spare registers stand outside the chains, so one met on a chain ends it."""
    name = name.lstrip("\\")
    return name.startswith("spare_") and name not in used


def read_used(path):
    """Names of the spare cells that an ECO connected, from the first column of its list."""
    if path is None:
        return set()
    try:
        with open(path) as handle:
            return {line.split("\t")[0].strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read the used spares {path}: {error}")


def trace_chains(instances, assigns, used=frozenset()):
    """Returns, for each chain, its flops in shift order."""
    loads = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))

    def scan_inputs(net, depth=0):
        found = []
        for alias in [net] + assigns.get(net, []):
            for index, pin in loads.get(alias, []):
                cell = instances[index][0]
                if cell.startswith("sg13g2_sdf") and pin == "SCD" and not unused_spare(instances[index][1], used):
                    found.append(index)
                elif PASS_THROUGH.match(cell) and pin == "A" and depth < 32:
                    found += scan_inputs(instances[index][2].get("X", ""), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        for alias in [net] + assigns.get(net, []):
            if alias == port:
                return True
            for index, pin in loads.get(alias, []):
                cell = instances[index][0]
                if PASS_THROUGH.match(cell) and pin == "A" and depth < 32:
                    if reaches_port(instances[index][2].get("X", ""), port, depth + 1):
                        return True
        return False

    chains = []
    seen = set()
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        members = []
        next_flops = scan_inputs(port_in)
        while True:
            if len(next_flops) != 1:
                if not next_flops and members and reaches_port(instances[members[-1]][2]["Q"], port_out):
                    break
                fail(f"chain {chain}: {len(next_flops)} scan inputs follow flop {len(members)}")
            flop = next_flops[0]
            if flop in seen:
                fail(f"chain {chain}: {instances[flop][1]} is on a chain already")
            seen.add(flop)
            members.append(flop)
            next_flops = scan_inputs(instances[flop][2].get("Q", ""))
        chains.append(members)
    return chains


def read_assigns(text):
    """Maps each net to the nets that continuous assignments of the top module join to it."""
    assigns = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        assigns.setdefault(right, []).append(left)
        assigns.setdefault(left, []).append(right)
    return assigns


def cut_chain(text, instances, chains, chain):
    """Returns the netlist with the scan input of the middle flop of the chain tied low."""
    cell, name, pins = instances[chains[chain][len(chains[chain]) // 2]]
    pattern = re.compile(r"(\b" + re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(.*?\.SCD\s*\()([^()]*?)(\))",
                         re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        fail(f"could not cut the scan input of {name}")
    print(f"INFO   chain {chain} cut at {name}, flop {len(chains[chain]) // 2 + 1} of {len(chains[chain])}")
    return text


def testbench(lengths, cycles, seed):
    """A testbench that shifts a random pattern through every chain and counts the bits that differ."""
    generator = random.Random(seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in lengths]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg [15:0] scan_in = 16'd0;")
    lines.append("  wire [15:0] scan_out;")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{CHAINS - 1}];")
    lines.append(f"  integer errors [0:{CHAINS - 1}];")
    lines.append(f"  integer compared [0:{CHAINS - 1}];")
    lines.append("  integer cycle, chain, failed;")
    lines.append("  frame_builder dut (")
    connections = [f"    .{port}(clk)" for port in CLOCK_PORTS]
    connections += [f"    .{port}(1'b1)" for port in HELD_HIGH]
    connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("  always #25 clk = ~clk;")
    lines.append("  initial begin")
    for chain, pattern in enumerate(patterns):
        lines.append(f"    pattern[{chain}] = {cycles}'b{pattern[::-1]};")
    lines.append(f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin")
    lines.append("      errors[chain] = 0;")
    lines.append("      compared[chain] = 0;")
    lines.append("    end")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      for (chain = 0; chain < {CHAINS}; chain = chain + 1)")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("      @(posedge clk);")
    lines.append("      @(negedge clk);")
    for chain, length in enumerate(lengths):
        lines.append(f"      if (cycle + 1 >= {length}) begin")
        lines.append(f"        compared[{chain}] = compared[{chain}] + 1;")
        lines.append(f"        if (scan_out[{chain}] !== pattern[{chain}][cycle + 1 - {length}])")
        lines.append(f"          errors[{chain}] = errors[{chain}] + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("    failed = 0;")
    lines.append(f"    for (chain = 0; chain < {CHAINS}; chain = chain + 1) begin")
    lines.append('      $display("%s chain %0d: %0d bits compared, %0d differ", errors[chain] == 0 && '
                 'compared[chain] > 0 ? "ok    " : "MISS  ", chain, compared[chain], errors[chain]);')
    lines.append("      if (errors[chain] != 0 || compared[chain] == 0) failed = failed + 1;")
    lines.append("    end")
    lines.append('    $display("SCAN SHIFT SIMULATION: %0d of %0d chains failed", failed, 16);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Each chain is traced in the netlist from scan_in[k] to scan_out[k], and a random pattern is then shifted
# through all chains at once with test_mode and scan_en high. After as many clock edges as a chain has
# flops, every bit at its scan_out must equal the bit that entered it that many edges before.
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist of frame_builder")
    parser.add_argument("netlist")
    parser.add_argument("work_dir")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="simulate a copy in which the middle flop of CHAIN takes its scan input from a constant")
    parser.add_argument("--used", metavar="LIST",
                        help="spare cells that an ECO connected, by default eco2_spares_used.txt beside the netlist")
    parser.add_argument("--base", metavar="NETLIST",
                        help="netlist before the ECO, whose chains must be these less the used spare registers")
    arguments = parser.parse_args()
    os.makedirs(arguments.work_dir, exist_ok=True)
    used_list = arguments.used
    beside = os.path.join(os.path.dirname(os.path.abspath(arguments.netlist)), "eco2_spares_used.txt")
    if used_list is None and os.path.isfile(beside):
        used_list = beside
    used = read_used(used_list)

    # CHAINS
    text, instances = read_netlist(arguments.netlist)
    chains = trace_chains(instances, read_assigns(text), used)
    lengths = [len(chain) for chain in chains]
    before = None
    if arguments.base:
        base_text, base_instances = read_netlist(arguments.base)
        before = [len(chain) for chain in trace_chains(base_instances, read_assigns(base_text))]
    for chain, length in enumerate(lengths):
        change = f" (before the ECO {before[chain]})" if before else ""
        print(f"INFO   chain {chain}: {length} flops{change}, {instances[chains[chain][0]][1]} to "
              f"{instances[chains[chain][-1]][1]}")

    # USED SPARE REGISTERS
    # Each must stand on a chain, and with --base each chain must have grown by the ones it took.
    added = [0] * CHAINS
    if used:
        print(f"INFO   used spare cells from {used_list}: {len(used)}")
        position = {flop: (chain, place) for chain, members in enumerate(chains) for place, flop in enumerate(members)}
        for index, (cell, name, _) in enumerate(instances):
            if cell.startswith("sg13g2_sdf") and name.lstrip("\\") in used:
                if index not in position:
                    fail(f"used spare register {name} is on no chain")
                chain, place = position[index]
                added[chain] += 1
                print(f"INFO   used spare register {name} on chain {chain}, flop {place + 1} of {lengths[chain]}, after "
                      f"{instances[chains[chain][place - 1]][1] if place else f'scan_in[{chain}]'}")
    if before:
        grown = [chain for chain in range(CHAINS) if lengths[chain] != before[chain] + added[chain]]
        if grown:
            fail(f"chain lengths against the netlist before the ECO: chains {grown} are "
                 f"{[lengths[chain] for chain in grown]} flops, {[before[chain] + added[chain] for chain in grown]} "
                 f"expected")
        print(f"INFO   chains against the netlist before the ECO: {sum(added)} longer by the used spare registers, "
              f"the rest as they were")
    netlist = arguments.netlist
    if arguments.cut is not None:
        netlist = os.path.join(arguments.work_dir, f"cut_chain_{arguments.cut}.v")
        with open(netlist, "w") as handle:
            handle.write(cut_chain(text, instances, chains, arguments.cut))

    # CELL MODELS
    # Cells come from the kit's Liberty, SRAMs as empty modules, since no chain passes through them.
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    sram_liberty = [f"{cell}_typ_1p20V_25C.lib" for cell in sorted({cell for cell, _, _ in instances
                                                                    if cell.startswith(SRAM_PREFIX)})]
    for name in sram_liberty:
        if not os.path.isfile(os.path.join(srams, name)):
            fail(f"no Liberty {name} in {srams}")
    models = os.path.join(arguments.work_dir, "cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {os.path.join(platform, CELL_LIBERTY)}; "
                    f"write_verilog -noattr {models}"], check=True)
    with open(models, "a") as handle:
        handle.write(CLOCK_GATE_MODEL)
    stubs = os.path.join(arguments.work_dir, "srams.v")
    subprocess.run(["yosys", "-q", "-p", "".join(f"read_liberty -lib {os.path.join(srams, name)}; "
                                                 for name in sram_liberty) + f"write_verilog -blackboxes {stubs}"],
                   check=True)

    # SIMULATION
    cycles = 2 * max(lengths) + 8
    bench = os.path.join(arguments.work_dir, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(lengths, cycles, seed=2026))
    binary = os.path.join(arguments.work_dir, "scan_shift.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, models, stubs, netlist],
                   check=True)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, check=True)
    print(result.stdout, end="")
    summary = re.search(r"SCAN SHIFT SIMULATION: (\d+) of (\d+) chains failed", result.stdout)
    if not summary:
        fail("the simulation printed no summary")
    failed = int(summary.group(1))
    print(f"SCAN SHIFT: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{'all passed' if failed == 0 else f'{failed} failed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
