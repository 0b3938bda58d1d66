#!/usr/bin/env python3
"""Finds, in a level's final netlist, the nets that the spare cells of release 1.5 read.

usage: plan.py --netlist 6_final.v --liberty FILE... --work DIR

Each function is stated over the netlist's ports and registers. Simulation proposes the nets that
compute it and ABC's cec proves each one, so the ECO reads no net on a guess. WORK/plan.json lists the
proven nets of each function, the best first: nets that a logic cell or register drives before buffered
copies, and nets without a port.
"""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1
CEC_SECONDS = 600


def fail(message):
    print(f"ECO2 PLAN FAIL: {message}")
    sys.exit(1)


# LIBERTY
# Cell name -> {"pins": {pin: direction}, "functions": {pin: text}, "clock_pins": set,
# "sequential": bool}. Bus pins count as pins of their bus name.
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
                if opened:
                    group, name = opened.groups()
                    depth += 1
                    if group == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clock_pins": set(),
                                                       "sequential": False})
                        cell_depth = depth
                    elif group in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                        cell["pins"].setdefault(name, "input")
                    elif group in ("ff", "latch", "statetable", "memory") and cell is not None:
                        cell["sequential"] = True
                    if text.endswith("}"):
                        depth -= 1
                    continue
                if cell is not None:
                    attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell["sequential"] = True
                        if pin is not None:
                            if key == "direction":
                                cell["pins"][pin] = value.strip()
                            elif key == "function":
                                cell["functions"][pin] = value.strip()
                            elif key in ("clock", "clock_gate_clock_pin") and value.strip() == "true":
                                cell["clock_pins"].add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


# Liberty function -> Python expression over the dictionary v and the mask M.
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            result = expression()
            if take() != ")":
                fail(f"function {text}: unbalanced parentheses")
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            fail(f"function {text}: unknown token {token}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    source = expression()
    if position != len(tokens):
        fail(f"function {text}: unparsed tail")
    return eval(f"lambda v, M: {source}")


# NETLIST
class Netlist:
    """A flat structural Verilog netlist, resolved to single-bit nets."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
        statements = []
        current = []
        for item in token.findall(text):
            if item == ";":
                statements.append(current)
                current = []
            else:
                current.append(item)
        modules = sum(1 for statement in statements if statement and statement[0] == "module")
        if modules != 1:
            fail(f"{path} holds {modules} modules, expected one flat module")
        for statement in statements:
            if not statement or statement[0] in ("module", "endmodule"):
                if statement and statement[0] == "endmodule" and len(statement) > 1:
                    statement = statement[1:]
                else:
                    continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement[1:])
            elif keyword == "assign":
                split = statement.index("=")
                left = self.bits(statement[1:split])
                right = self.bits(statement[split + 1:])
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(statement)
        self.resolve()

    # An escaped identifier keeps its brackets as OpenDB names them, behind a backslash.
    @staticmethod
    def name(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def declare(self, keyword, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            msb, lsb = int(tokens[1]), int(tokens[3])
            width = (msb, lsb)
            tokens = tokens[close + 1:]
        for item in tokens:
            if item == ",":
                continue
            name = self.name(item)
            if width is not None:
                self.widths[name] = width
            if keyword in ("input", "output", "inout"):
                bits = self.expand(name)
                (self.inputs if keyword == "input" else self.outputs).extend(bits)

    def expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def bits(self, tokens):
        result = []
        position = 0
        while position < len(tokens):
            item = tokens[position]
            if item in ("{", "}", ","):
                position += 1
                continue
            constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", item)
            if constant:
                width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
                digits = digits.replace("_", "").lower().replace("x", "0").replace("z", "0")
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                result.extend("1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1))
                position += 1
                continue
            name = self.name(item)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    result.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            result.extend(self.expand(name))
            position += 1
        return result

    def instance(self, tokens):
        master, name = tokens[0], self.name(tokens[1])
        if tokens[2] != "(":
            fail(f"{self.path}: cannot read the statement of {name}")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.bits(tokens[position + 3:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    def resolve(self):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.aliases:
            a, b = find(left), find(right)
            if a != b:
                # Constants and ports win, so that a port keeps its own name.
                if b in ("1'b0", "1'b1") or b in self.inputs:
                    parent[a] = b
                else:
                    parent[b] = a
        self.find = find


# SIGNATURES
def variable_value(name):
    digest = hashlib.sha256(name.encode()).digest()
    seed = int.from_bytes(digest[:8], "little")
    value = 0
    state = seed or 1
    for chunk in range(PATTERN_BITS // 64):
        state ^= (state << 13) & 0xFFFFFFFFFFFFFFFF
        state ^= state >> 7
        state ^= (state << 17) & 0xFFFFFFFFFFFFFFFF
        value |= state << (64 * chunk)
    return value & MASK


class Design:
    """A netlist cut at registers, clock gates, macros and ports."""

    def __init__(self, netlist, cells, inserted):
        self.netlist = netlist
        self.cells = cells
        find = netlist.find
        self.driver = {}
        self.loads = {}
        self.variables = {}
        self.endpoints = {}
        self.gates = {}
        self.instance_of_key = {}
        for bit in netlist.inputs:
            self.variables[find(bit)] = f"PI:{bit}"
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: {name} is a {master}, which no Liberty file describes")
            outputs = [pin for pin in pins if cell["pins"].get(pin) == "output"]
            sequential = cell["sequential"] or not cell["functions"]
            key = name
            if sequential and re.fullmatch(r"_\d+_", name):
                named = [find(nets[0]) for pin, nets in pins.items() if pin in outputs and nets]
                if len(named) != 1 or re.fullmatch(r"_\d+_|net\d+", named[0]):
                    fail(f"{netlist.path}: register {name} has neither a name nor a named output net")
                key = f"<{named[0]}>"
            if sequential:
                if key in self.instance_of_key:
                    fail(f"{netlist.path}: two registers go by {key}")
                self.instance_of_key[key] = name
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin}")
                for index, net in enumerate(nets):
                    net = find(net)
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, label)
                        if sequential:
                            self.variables[net] = f"Q:{key}/{label}"
                    else:
                        self.loads.setdefault(net, []).append((name, label))
                        if sequential and pin not in cell["clock_pins"]:
                            self.endpoints[f"E:{key}/{label}"] = net
            if not sequential and outputs:
                self.gates[name] = (master, {pin: find(nets[0]) for pin, nets in pins.items()})
        # Ports that the flow adds (scan) are not part of the function.
        for bit in netlist.outputs:
            port = re.sub(r"\[\d+\]$", "", bit)
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
                self.endpoints[f"PO:{bit}"] = find(bit)

    def signatures(self, fixed=None, patterns=None):
        """fixed: variable -> 0 or 1 for every pattern; patterns: variable -> its pattern value."""
        values = {"1'b0": 0, "1'b1": MASK}
        for net, variable in self.variables.items():
            if fixed and variable in fixed:
                values[net] = MASK if fixed[variable] else 0
            elif patterns and variable in patterns:
                values[net] = patterns[variable]
            else:
                values[net] = variable_value(variable)
        functions = {}
        for master in {master for master, _ in self.gates.values()}:
            cell = self.cells[master]
            functions[master] = {pin: compile_function(text, cell["pins"]) for pin, text in cell["functions"].items()}
        gate_of_net = {}
        for name, (master, pins) in self.gates.items():
            for pin, net in pins.items():
                if self.cells[master]["pins"][pin] == "output":
                    gate_of_net[net] = name

        def evaluate(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                name = gate_of_net.get(top)
                if name is None:
                    values[top] = 0          # undriven nets read 0
                    stack.pop()
                    continue
                master, pins = self.gates[name]
                inputs = [pins[pin] for pin in pins if self.cells[master]["pins"][pin] != "output"]
                missing = [item for item in inputs if item not in values]
                if missing:
                    if len(stack) > 200000:
                        fail(f"{self.netlist.path}: a combinational loop through {name}")
                    stack.extend(missing)
                    continue
                arguments = {pin: values[pins[pin]] for pin in pins if self.cells[master]["pins"][pin] != "output"}
                for pin, function in functions[master].items():
                    values[pins[pin]] = function(arguments, MASK)
                stack.pop()

        for net in list(gate_of_net) + list(self.endpoints.values()):
            evaluate(net)
        self.gate_of_net = gate_of_net
        return values


# PROOFS
# Two combinational netlists with the same inputs (every cut variable of either) and outputs (the
# points to compare) are written as Verilog, turned into AIGs by Yosys and compared by ABC's cec.
def write_cone_netlist(design, points, variables, path, fixed=None):
    names = {}

    def net_name(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in design.variables:
            variable = design.variables[net]
            if fixed and variable in fixed:
                return "1'b1" if fixed[variable] else "1'b0"
            return f"v{variables[variable]}"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    needed = set()
    stack = [net for net in points.values()]
    while stack:
        net = stack.pop()
        name = design.gate_of_net.get(net)
        if name is None or name in needed or net in design.variables:
            continue
        needed.add(name)
        master, pins = design.gates[name]
        stack.extend(pins[pin] for pin in pins if design.cells[master]["pins"][pin] != "output")
    with open(path, "w") as stream:
        ports = [f"v{index}" for index in range(len(variables))] + [f"p{index}" for index in range(len(points))]
        stream.write(f"module compare({', '.join(ports)});\n")
        for index in range(len(variables)):
            stream.write(f"  input v{index};\n")
        for index in range(len(points)):
            stream.write(f"  output p{index};\n")
        body = []
        for name in sorted(needed):
            master, pins = design.gates[name]
            connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
            body.append(f"  {master} g{len(body)} ({connections});\n")
        for index, net in enumerate(points.values()):
            body.append(f"  assign p{index} = {net_name(net)};\n")
        for name in names.values():
            stream.write(f"  wire {name};\n")
        stream.writelines(body)
        stream.write("endmodule\n")


# FUNCTIONS
# Address words are s_axi_araddr[11:2]; a quarter of the patterns address word 0 (ID), a quarter word 5
# (ERRORS), the rest any word.
def address_patterns():
    patterns = {}
    for bit in range(2, 12):
        random_bits = variable_value(f"PI:s_axi_araddr[{bit}]")
        value = 0
        for index in range(PATTERN_BITS):
            kind = index % 4
            if kind == 0:
                one = 0
            elif kind == 1:
                one = (5 >> (bit - 2)) & 1
            else:
                one = (random_bits >> index) & 1
            value |= one << index
        patterns[f"PI:s_axi_araddr[{bit}]"] = value
    return patterns


def find_register(design, pattern):
    found = [variable for variable in set(design.variables.values())
             if variable.startswith("Q:") and re.fullmatch(pattern, variable[2:].rsplit("/", 1)[0])]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}: {sorted(found)[:4]}")
    return found[0]


def find_instance(design, pattern):
    found = [name for name in design.netlist.instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} instances match {pattern}: {sorted(found)[:4]}")
    return found[0]


def word_value(values, word):
    result = MASK
    for bit in range(2, 12):
        net = values[f"PI:s_axi_araddr[{bit}]"]
        result &= net if (word >> (bit - 2)) & 1 else MASK ^ net
    return result


def main():
    parser = argparse.ArgumentParser(description="Finds the nets that the release 1.5 spares read.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    cells = read_liberty(arguments.liberty)
    design = Design(Netlist(arguments.netlist), cells, [])
    patterns = address_patterns()
    values = design.signatures(patterns=patterns)
    net_of_variable = {variable: net for net, variable in design.variables.items()}
    variable_values = {variable: values[net] for variable, net in net_of_variable.items()}
    for name, value in patterns.items():
        variable_values.setdefault(name, value)

    def pi(name):
        return variable_values[f"PI:{name}"]

    # Registers and pins by name: the ERRORS flag UNDERFLOW and its source in the mapper, and the
    # read-data registers of bits 0, 2 and 8.
    errors0 = find_register(design, r"u_config\.errors\\\[0\\\]\$_DFF_PN0_")
    underflow = find_register(design, r"u_mapper\.error_underflow\$_DFF_PN0_")
    errors0_instance = errors0[2:].rsplit("/", 1)[0]
    rdata = {bit: find_instance(design, rf"u_axi_regs\.s_axi_rdata\\\[{bit}\\\]\$_DFF_PN0_") for bit in (2, 8)}

    # Targets: name -> (signature, how to prove it). A proof is either the cone of a net with some
    # variables fixed, or a sum of products over variables (a list of {variable: polarity}).
    targets = {}
    errors0_d = design.netlist.find(design.netlist.instances[design.instance_of_key[errors0_instance]][1]["D"][0])
    fixed = {errors0: 1, underflow: 0}
    cofactor = design.signatures(fixed=fixed, patterns=patterns)[errors0_d]
    # ERRORS flags: D = accept ? set : flag | set, so with the flag at 1 and UNDERFLOW's source at 0
    # the D input of UNDERFLOW is the inverse of the accept.
    targets["accept_n"] = (cofactor, {"cone": errors0_d, "fixed": fixed})
    for port in ("cell_valid", "cell_first"):
        net = design.endpoints[f"PO:{port}"]
        targets[port] = (values[net], {"cone": net, "fixed": {}})
    targets["cell_ready"] = (pi("cell_ready"), {"terms": [{"PI:cell_ready": 1}]})
    for bit in (2, 8):
        net = design.netlist.find(design.netlist.instances[rdata[bit]][1]["D"][0])
        targets[f"read_value_{bit}"] = (values[net], {"cone": net, "fixed": {}})
    words = {"word_id": 0, "word_errors": 5}
    for name, word in words.items():
        term = {f"PI:s_axi_araddr[{bit}]": (word >> (bit - 2)) & 1 for bit in range(2, 12)}
        targets[name] = (word_value(variable_values, word), {"terms": [term]})
    # ~core_reset as the other ERRORS bits see it: the D input of the read-data register of bit 0 at
    # address word 5 with UNDERFLOW at 1. The synchronizer's register resets to 1 and is stored
    # inverted, so its output alone does not give the polarity.
    rdata0 = find_instance(design, r"u_axi_regs\.s_axi_rdata\\\[0\\\]\$_DFF_PN0_")
    rdata0_d = design.netlist.find(design.netlist.instances[rdata0][1]["D"][0])
    fixed = {errors0: 1}
    fixed.update({f"PI:s_axi_araddr[{bit}]": (5 >> (bit - 2)) & 1 for bit in range(2, 12)})
    targets["core_reset_n"] = (design.signatures(fixed=fixed, patterns=patterns)[rdata0_d],
                               {"cone": rdata0_d, "fixed": fixed})
    # The new register's reset and scan enable are those of UNDERFLOW's register, from any net of
    # their buffer trees.
    errors0_pins = design.netlist.instances[design.instance_of_key[errors0_instance]][1]
    for name, pin in (("core_rst_n", "RESET_B"), ("scan_enable", "SCE")):
        net = design.netlist.find(errors0_pins[pin][0])
        targets[name] = (values[net], {"cone": net, "fixed": {}})
    trees = ("core_rst_n", "scan_enable")

    # Candidates by signature. Nets that a logic cell or a register drives come first, then those with
    # fewer loads; nets on a port come last.
    by_value = {}
    for net, value in values.items():
        if net not in ("1'b0", "1'b1"):
            by_value.setdefault(value, []).append(net)
    ports = set(design.netlist.inputs) | set(design.netlist.outputs)

    def rank(net):
        driver = design.driver.get(net)
        buffered = driver is not None and re.match(r"sg13g2_(buf|dlygate)", design.netlist.instances[driver[0]][0])
        return (net in ports, bool(buffered), len(design.loads.get(net, [])), net)

    variables = {}
    for variable in sorted(set(design.variables.values()) | set(patterns)):
        variables.setdefault(variable, len(variables))
    plan = {"netlist": os.path.abspath(arguments.netlist), "functions": {}, "registers": {
        "errors0": design.instance_of_key[errors0_instance], "rdata2": rdata[2], "rdata8": rdata[8]}}
    for name, (signature, proof) in targets.items():
        candidates = sorted(by_value.get(signature, []), key=rank)[:5000 if name in trees else 12]
        proved = prove_candidates(design, variables, name, candidates, proof, work, arguments.liberty[0])
        plan["functions"][name] = proved
        print(f"ECO2 PLAN: {name}: {len(candidates)} nets by simulation, {len(proved)} proved: "
              f"{' '.join(proved[:6])}")
    with open(os.path.join(work, "plan.json"), "w") as stream:
        json.dump(plan, stream, indent=1, sort_keys=True)


# PROOFS
def write_terms(points, terms, variables, path):
    with open(path, "w") as stream:
        ports = [f"v{index}" for index in range(len(variables))] + [f"p{index}" for index in range(len(points))]
        stream.write(f"module compare({', '.join(ports)});\n")
        for index in range(len(variables)):
            stream.write(f"  input v{index};\n")
        for index in range(len(points)):
            stream.write(f"  output p{index};\n")
        products = []
        for term in terms:
            literals = [f"{'' if polarity else '~'}v{variables[variable]}" for variable, polarity in sorted(term.items())]
            products.append("(" + " & ".join(literals) + ")")
        for index in range(len(points)):
            stream.write(f"  assign p{index} = {' | '.join(products)};\n")
        stream.write("endmodule\n")


def prove_candidates(design, variables, label, candidates, proof, work, liberty):
    pending = list(candidates)
    for round_number in range(1, 20):
        if not pending:
            return []
        points = {index: net for index, net in enumerate(pending)}
        stem = os.path.join(work, label)
        write_cone_netlist(design, points, variables, f"{stem}_net.v")
        if "cone" in proof:
            write_cone_netlist(design, {index: proof["cone"] for index in points}, variables, f"{stem}_target.v",
                               fixed=proof["fixed"])
        else:
            write_terms(points, proof["terms"], variables, f"{stem}_target.v")
        for side in ("net", "target"):
            script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {stem}_{side}.v; hierarchy -top compare; "
                      f"flatten; techmap; aigmap; opt_clean; write_aiger -symbols {stem}_{side}.aig")
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"Yosys could not write {stem}_{side}.aig: {result.stderr.strip()[-400:]}")
        command = f"cec -T {CEC_SECONDS} -C 1000000 {stem}_net.aig {stem}_target.aig"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        output = result.stdout
        if "Networks are equivalent" in output:
            return pending
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", output)
        if "NOT EQUIVALENT" not in output or not failed:
            print(f"ECO2 PLAN: {label}: cec undecided, no net of it taken")
            return []
        outputs = {int(item[1:]) for item in failed.group(1).split() if re.fullmatch(r"p\d+", item)}
        if not outputs:
            fail(f"cannot read the failing outputs of cec: {failed.group(0)}")
        pending = [net for index, net in enumerate(pending) if index not in outputs]
    fail(f"{label}: more than 20 rounds of cec")


if __name__ == "__main__":
    main()
