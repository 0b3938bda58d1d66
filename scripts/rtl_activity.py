#!/usr/bin/env python3
"""usage: rtl_activity.py LEVEL NETLIST SOURCE_ROOT WORK_DIR OUTPUT"""
import json
import os
import re
import subprocess
import sys
import time

DESIGNS = {"frame_builder": "design.json", "frame_builder_bw10": "designs/frame_builder_bw10.json"}
UNMAPPED_LIMIT = 0.02

# Registers that the release 1.5 ECO made from spare cells, by output net
RENAMED = {"eco2_stall": "u_config.errors[2]"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]*)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?\\?(\w+)\s*;", re.M)

SAMPLE_TASKS = """
  task automatic sample(int first, int limit, longint count);
    logic [63:0] changed;
    for (int w = first; w < limit; w++) begin
      if (count == 0) last[w] = now[w];
      changed = now[w] ^ last[w];
      if (changed != 0) begin
        for (int b = 0; b < 64; b++) begin
          if (changed[b]) begin
            toggles[w][b]++;
            if (last[w][b]) high[w][b] += count - since[w][b];
            since[w][b] = count;
          end
        end
        last[w] = now[w];
      end
    end
  endtask

  task automatic report(int first, int limit, longint count);
    for (int w = first; w < limit; w++) begin
      $write("WORD %0d", w);
      for (int b = 0; b < 64; b++) begin
        if (last[w][b]) high[w][b] += count - since[w][b];
        $write(" %0d %0d", toggles[w][b], high[w][b]);
      end
      $write("\\n");
    end
  endtask
"""


def split_bit(name):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
    return match.group(1), int(match.group(2) or 0)


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in DESIGNS:
        sys.exit(__doc__)
    level, netlist, root, work, output = sys.argv[1:]
    root = os.path.abspath(root)
    work = os.path.abspath(work)
    design = json.load(open(f"{root}/{DESIGNS[level]}"))
    period = design["clocks"][0]["period_ns"]
    clocks = [clock["port"] for clock in design["clocks"]]
    started = time.time()

    # NETLIST
    text = open(netlist).read()
    registers, gates, macros, ports = [], [], [], []
    for cell, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        if re.match(r"sg13g2_(sdf|df|dll|dlh)", cell):
            registers.append((name, pins))
        elif cell.startswith("sg13g2_slgcp"):
            gates.append(name)
        elif cell.startswith("RM_IHPSG13"):
            macros.append((name, sorted(pin for pin in pins if not re.fullmatch(r"(\w_)?CLK", pin))))
    for _, msb, lsb, name in PORT.findall(text):
        ports += [(name, bit) for bit in (range(int(lsb), int(msb) + 1) if msb else [None])]

    # RTL BITS
    # A register takes its own name, or the name of its output net when synthesis left it without one.
    # Yosys builds a register that resets to one from a reset-to-zero cell between two inverters, so its
    # Q is the RTL bit inverted. The clock tree copies a gate as u_cell_N, on the same enable.
    signals = {}
    bit_of = {}
    unmapped = {"register": [], "clock gate": [], "SRAM pin": [], "port": []}
    unused = []

    def want(path, bit, sampler=clocks[0]):
        words = max(signals.get(path, (0, sampler))[0], bit // 64 + 1)
        signals[path] = (words, sampler)
        return path, bit

    for name, pins in registers:
        output_net = pins.get("Q", "")
        if not output_net:
            unused.append((name, pins))
            continue
        if re.fullmatch(r"_\d+_|spare_\d+_\d+", name):
            source, inverted = RENAMED.get(output_net, output_net), False
        else:
            source, inverted = re.sub(r"\$_\w+$", "", name), bool(re.search(r"\$_\w+_[NP][NP]1[NP]?_$", name))
        if re.fullmatch(r"_\d+_|net\d+", source):
            unmapped["register"].append((name, "no RTL name"))
            continue
        bit_of[name] = (*want(*split_bit(source)), inverted)
    for name in gates:
        wrapper = re.sub(r"\.u_cell(_\d+)?$", "", name)
        bit_of[f"{name}.GATE"] = (*want(f"{wrapper}.enable", 0, f"{wrapper}.clk"), False)
        bit_of[f"{name}.SCE"] = (*want(f"{wrapper}.test_enable", 0, f"{wrapper}.clk"), False)
    for name, pins in macros:
        for pin in pins:
            want(f"{name}.{pin}", 0)
    for name, bit in ports:
        if name not in clocks:
            want(name, bit or 0)

    # PROBE
    # A signal is sampled just before each rising edge of its clock, where the edge takes its value. A
    # gate's enable is sampled on the gate's own clock and everything else on the first clock, whose edges
    # include the second clock's. A signal that the RTL lacks is dropped when Verilator names it, and the
    # bench is built again.
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(f"{work}/tests"):
        os.symlink(f"{root}/tests", f"{work}/tests")
    srams = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [f"{root}/{f}" for f in design["files"]] + [f"{srams}/{m}.v" for m in design["macros"]]
    sources += [f"{srams}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", f"{root}/tests/harness/fb_clock_gate_cells.v",
                f"{work}/rtl_activity_probe.sv", f"{root}/tb/fb_tb.sv"]
    defines = [f"-D{d}" for d in design.get("defines", [])]
    missing = set()
    while True:
        samplers = clocks + sorted({signals[p][1] for p in signals if p not in missing} - set(clocks))
        paths = sorted(p for p in signals if p not in missing)
        first_word, assigns, ranges = {}, [], []
        for sampler in samplers:
            first = len(assigns)
            for path in (p for p in paths if signals[p][1] == sampler):
                first_word[path] = len(assigns)
                assigns += [(path, f"  assign now[{len(assigns) + j}] = 64'(fb_tb.dut.{path} >> {64 * j});")
                            for j in range(signals[path][0])]
            ranges.append((first, len(assigns)))
        lines = [(None, line) for line in [
            "module rtl_activity_probe;",
            f"  localparam int WORDS = {len(assigns)};",
            "  logic [63:0] now [WORDS];",
            "  logic [63:0] last [WORDS];",
            "  longint toggles [WORDS][64];",
            "  longint high [WORDS][64];",
            "  longint since [WORDS][64];",
            f"  longint edges [{len(samplers)}] = '{{default: 0}};",
            *SAMPLE_TASKS.split("\n")]]
        lines += assigns
        for index, (sampler, (first, limit)) in enumerate(zip(samplers, ranges)):
            lines += [(sampler, f"  always @(posedge fb_tb.dut.{sampler}) begin"),
                      (None, f"    sample({first}, {limit}, edges[{index}]);"),
                      (None, f"    edges[{index}]++;"), (None, "  end")]
        lines += [(None, "  final begin")]
        for index, (sampler, (first, limit)) in enumerate(zip(samplers, ranges)):
            lines += [(None, f"    report({first}, {limit}, edges[{index}]);"),
                      (None, f'    $display("EDGES {sampler} %0d", edges[{index}]);')]
        lines += [(None, '    $display("END %.4f", $realtime);')]
        lines += [(path, f'    $display("SIGNAL {path} %0d %0d", $bits(fb_tb.dut.{path}), $low(fb_tb.dut.{path}));')
                  for path in paths]
        lines += [(None, line) for line in ["  end", "", "endmodule", "",
                                            "bind fb_tb rtl_activity_probe u_rtl_activity ();", ""]]
        open(f"{work}/rtl_activity_probe.sv", "w").write("\n".join(line for _, line in lines))

        # BUILD
        build = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", *defines, f"-I{root}/tb",
                 "--top-module", "fb_tb", "-j", "4", "-Mdir", f"{work}/obj", "-o", "fb_sim", *sources]
        with open(f"{work}/build.log", "w") as log:
            if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0:
                break
        errors = re.findall(r"^%Error: (\S+?):(\d+):\d+: (.*)$", open(f"{work}/build.log").read(), re.M)
        dropped = {lines[int(line) - 1][0] if file.endswith("rtl_activity_probe.sv") else None
                   for file, line, message in errors}
        if not errors or None in dropped:
            sys.exit(f"rtl_activity: Verilator could not build the bench (see {work}/build.log)")
        missing |= {p for p in signals if p in dropped or signals[p][1] in dropped}

    # RUN
    plusargs = next(p for p in design["bench"]["plusargs"] if "test=workload" in p).split()
    run = [f"{work}/obj/fb_sim", "+verilator+seed+1", *plusargs, f"+period_ns={period}"]
    with open(f"{work}/run.log", "w") as log:
        subprocess.run(run, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = open(f"{work}/run.log").read()
    if re.findall(r"^BENCH (PASS|FAIL)", text, re.M)[-1:] != ["PASS"]:
        sys.exit(f"rtl_activity: the workload run did not pass (see {work}/run.log)")

    # COUNTS
    counts = {}
    for line in re.findall(r"^WORD .*$", text, re.M):
        values = [int(v) for v in line.split()[1:]]
        counts[values[0]] = list(zip(values[1::2], values[2::2]))
    edges = {m.group(1): int(m.group(2)) for m in re.finditer(r"^EDGES (\S+) (\d+)$", text, re.M)}
    shape = {m.group(1): (int(m.group(2)), int(m.group(3)))
             for m in re.finditer(r"^SIGNAL (\S+) (\d+) (-?\d+)$", text, re.M)}
    end = re.search(r"^END (\S+)$", text, re.M)
    if len(counts) != len(assigns) or not end or set(shape) != set(paths) or set(edges) != set(samplers):
        sys.exit(f"rtl_activity: the probe's counts are incomplete (see {work}/run.log)")
    seconds = float(end.group(1)) * 1e-9

    def activity(path, bit, inverted=False):
        width, low = shape[path]
        position = bit - low
        if position < 0 or position >= width:
            return None
        toggles, high = counts[first_word[path] + position // 64][position % 64]
        duty = high / max(edges[signals[path][1]], 1)
        return toggles / seconds, 1.0 - duty if inverted else duty

    # ACTIVITY FILE
    # A register group with a bit beyond its RTL signal was encoded again by synthesis (a one-hot state),
    # so none of its bits is taken.
    entries = []
    for name, bit in ports:
        port = name if bit is None else f"{name}[{bit}]"
        if name in clocks:
            entries.append((port, (2 * edges[name] / seconds, 0.5)))
        elif name in shape:
            entries.append((port, activity(name, bit or 0)))
        else:
            unmapped["port"].append((port, "not in the RTL"))
    recoded = {path for path, bit, inverted in bit_of.values() if path in shape and activity(path, bit) is None}
    for name, pins in registers:
        if name not in bit_of:
            continue
        path, bit, inverted = bit_of[name]
        if path not in shape or path in recoded:
            reason = "encoded again by synthesis" if path in recoded else "not in the RTL"
            unmapped["register"].append((name, f"{path}[{bit}] {reason}"))
            continue
        value = activity(path, bit, inverted)
        entries += [(f"{name}.D", value), (f"{name}.Q", value)]
    gate_duty = []
    for name in gates:
        enable, scan = bit_of[f"{name}.GATE"][0], bit_of[f"{name}.SCE"][0]
        if not re.search(r"\.u_cell(_\d+)?$", name) or enable not in shape or scan not in shape:
            unmapped["clock gate"].append((name, "no fb_clock_gate enable"))
            continue
        gate_duty.append((name, activity(enable, 0)))
        entries += [(f"{name}.GATE", activity(enable, 0)), (f"{name}.SCE", activity(scan, 0))]
    for name, pins in macros:
        for pin in pins:
            path = f"{name}.{pin}"
            if path not in shape or shape[path][0] > 64:
                unmapped["SRAM pin"].append((path, "not in the RTL"))
                continue
            width, low = shape[path]
            entries += [(path if width == 1 else f"{path}[{low + bit}]", activity(path, low + bit))
                        for bit in range(width)]

    # An unused spare register has its inputs tied and no output. Its pins are written as idle, because
    # the power analysis finds no activity to propagate from a tie cell.
    for name, pins in unused:
        entries += [(f"{name}.{pin}", (0.0, 0.0)) for pin, net in pins.items() if net]

    # SUMMARY
    counted = len(registers) - len(unused)
    print(f"{level}: {re.search(r'^run workload: .*$', text, re.M).group(0)}, {float(end.group(1)):.1f} ns")
    print(f"registers {counted} (unused spares {len(unused)}), clock gates {len(gates)}, SRAMs {len(macros)}, "
          f"ports {len(ports)}, entries {len(entries)}")
    for kind, names in unmapped.items():
        print(f"unmapped {kind}s: {len(names)}")
        for name, reason in names:
            print(f"  {name}\t{reason}")
    print("gate\tenable_rate\tenable_duty")
    for name, (rate, duty) in gate_duty:
        print(f"{name}\t{rate:.6g}\t{duty:.6f}")
    print(f"run time {time.time() - started:.0f} s")
    if unmapped["clock gate"] or unmapped["SRAM pin"] or unmapped["port"]:
        sys.exit("rtl_activity: a clock gate, SRAM pin or port has no RTL signal")
    if len(unmapped["register"]) > UNMAPPED_LIMIT * counted:
        sys.exit(f"rtl_activity: {len(unmapped['register'])} of {counted} registers have no RTL bit")
    with open(output, "w") as out:
        for name, (rate, duty) in entries:
            name = re.sub(r"([\[\]$\\\"{}])", r"\\\1", name)
            out.write(f'set "::so::activity({name})" {{{rate:g} {duty:g}}}\n')


if __name__ == "__main__":
    main()
