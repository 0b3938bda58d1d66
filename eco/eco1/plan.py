#!/usr/bin/env python3
"""Plans a functional ECO: the gates of a new netlist to copy into a placed design.

usage: plan.py --old NETLIST --new NETLIST --work DIR --liberty FILE... [--inserted PORT...]

The old netlist is written from the routed database, the new one is the synthesized netlist of the
patched RTL. Registers, macros and ports keep their names in both, and they cut the logic into
combinational cones. A register that Yosys left unnamed (_123_) goes by the net on its output. A register, clock-gate or macro input whose cone computes another function
in the new netlist is changed, and so is every register that only the new netlist has. Their
cones are copied from the new netlist back to nets that compute the same function in the old
one. Simulation proposes the equal functions and ABC's cec proves each of them, so that the
patch rests on no guess. WORK_DIR/plan.json lists the cells to add and the pins to connect.
"""
import argparse
import fnmatch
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
    print(f"ECO PLAN FAIL: {message}")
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

    def signatures(self):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, variable in self.variables.items():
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
        self.values = values
        self.gate_of_net = gate_of_net


# PROOFS
# Two combinational netlists with the same inputs (every cut variable of either) and outputs (the
# points to compare) are written as Verilog, turned into AIGs by Yosys and compared by ABC's cec.
def write_cone_netlist(design, points, variables, path):
    names = {}

    def net_name(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in design.variables:
            return f"v{variables[design.variables[net]]}"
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


def prove(old, new, pairs, work, label, liberty):
    """pairs: list of (old net, new net). Returns the indices whose nets differ or stay undecided."""
    if not pairs:
        return set()
    variables = {}
    for design in (old, new):
        for variable in sorted(set(design.variables.values())):
            variables.setdefault(variable, len(variables))
    pending = list(range(len(pairs)))
    differ = set()
    for round_number in range(1, 200):
        for design, side in ((old, 0), (new, 1)):
            points = {index: pairs[index][side] for index in pending}
            stem = os.path.join(work, f"{label}_{'old' if side == 0 else 'new'}")
            write_cone_netlist(design, points, variables, f"{stem}.v")
            script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {stem}.v; hierarchy -top compare; "
                      f"flatten; techmap; aigmap; opt_clean; write_aiger -symbols {stem}.aig")
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"Yosys could not write {stem}.aig: {result.stderr.strip()[-400:]}")
        command = f"cec -T {CEC_SECONDS} -C 1000000 {os.path.join(work, label)}_old.aig {os.path.join(work, label)}_new.aig"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        output = result.stdout
        if "Networks are equivalent" in output:
            return differ
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", output)
        if "NOT EQUIVALENT" not in output or not failed:
            # An undecided comparison proves nothing: every point still open counts as changed.
            print(f"ECO PLAN: {label}: cec undecided in round {round_number}, {len(pending)} points taken as changed")
            return differ | set(pending)
        outputs = {int(item[1:]) for item in failed.group(1).split() if re.fullmatch(r"p\d+", item)}
        if not outputs:
            fail(f"cannot read the failing outputs of cec: {failed.group(0)}")
        caught = {pending[item] for item in outputs}
        differ |= caught
        pending = [index for index in pending if index not in caught]
        if not pending:
            return differ
    fail(f"{label}: more than 200 rounds of cec")


# PLAN
def main():
    parser = argparse.ArgumentParser(description="Plans a functional ECO from two netlists.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[])
    arguments = parser.parse_args()
    work = arguments.work
    liberties = arguments.liberty
    os.makedirs(work, exist_ok=True)
    cells = read_liberty(liberties)
    old = Design(Netlist(arguments.old), cells, arguments.inserted)
    new = Design(Netlist(arguments.new), cells, arguments.inserted)
    old.signatures()
    new.signatures()
    print(f"ECO PLAN: old netlist {len(old.netlist.instances)} cells, new netlist {len(new.netlist.instances)} cells")

    # Changed endpoints: those that only the new netlist has, and those that differ.
    added = sorted(point for point in new.endpoints if point not in old.endpoints)
    common = sorted(point for point in new.endpoints if point in old.endpoints)
    ports_old = set(old.netlist.inputs) | set(old.netlist.outputs)
    ports_new = set(new.netlist.inputs) | set(new.netlist.outputs)
    if ports_old != ports_new:
        fail(f"the ports differ: {sorted(ports_old ^ ports_new)[:10]}")
    changed = [point for point in common if old.values[old.endpoints[point]] != new.values[new.endpoints[point]]]
    same = [point for point in common if point not in changed]
    print(f"ECO PLAN: {len(added)} endpoints only in the new netlist, {len(changed)} differ in simulation, "
          f"{len(same)} to prove equal")
    pairs = [(old.endpoints[point], new.endpoints[point]) for point in same]
    unproved = prove(old, new, pairs, work, "endpoints", liberties[0])
    changed += [same[index] for index in sorted(unproved)]
    changed.sort()
    print(f"ECO PLAN: {len(changed)} endpoints changed: {' '.join(changed)}")

    new_keys = sorted({point[2:].rsplit("/", 1)[0] for point in added})
    for key in new_keys:
        if key in old.instance_of_key:
            fail(f"{key} has new pins in the new netlist")

    # Nets of the old netlist by signature. Constants are left to tie cells.
    by_value = {}
    for net, value in old.values.items():
        ones = bin(value).count("1")
        if 2 <= ones <= PATTERN_BITS - 2 and net not in ("1'b0", "1'b1"):
            by_value.setdefault(value, []).append(net)

    # Nets that a logic cell or a register drives come first, then those with fewer loads.
    def rank(net):
        driver = old.driver.get(net)
        buffered = driver is not None and re.match(r"sg13g2_(buf|dlygate)", old.netlist.instances[driver[0]][0])
        return (bool(buffered), len(old.loads.get(net, [])), net)

    def candidates(net):
        return sorted(by_value.get(new.values[net], []), key=rank)[:4]

    # Walk the cones of the changed endpoints, proving each proposed match before it is used.
    roots = [new.endpoints[point] for point in changed]
    roots += [new.endpoints[point] for point in added]
    matched = {}
    copied = set()
    frontier = list(roots)
    visited = set()
    round_number = 0
    while frontier:
        round_number += 1
        proposals = []
        for net in frontier:
            if net in visited:
                continue
            visited.add(net)
            if net in ("1'b0", "1'b1"):
                continue
            variable = new.variables.get(net)
            if variable is not None:
                continue
            for candidate in candidates(net):
                proposals.append((candidate, net))
        refused = prove(old, new, proposals, work, f"match{round_number}", liberties[0])
        for index, (candidate, net) in enumerate(proposals):
            if index not in refused and net not in matched:
                matched[net] = candidate
        next_frontier = []
        for net in frontier:
            if net in matched or net in new.variables or net in ("1'b0", "1'b1"):
                continue
            gate = new.gate_of_net.get(net)
            if gate is None:
                fail(f"net {net} of the new netlist has no driver")
            if gate in copied:
                continue
            copied.add(gate)
            master, pins = new.gates[gate]
            next_frontier.extend(pins[pin] for pin in pins if cells[master]["pins"][pin] != "output")
        frontier = [net for net in next_frontier if net not in visited]

    # Variables of the new netlist: ports and registers exist in the old one under the same name,
    # except the new registers, whose outputs become new nets.
    old_variable_net = {variable: net for net, variable in old.variables.items()}

    def connection(net):
        if net in ("1'b0", "1'b1"):
            return {"constant": int(net == "1'b1")}
        if net in matched:
            return {"net": matched[net]}
        variable = new.variables.get(net)
        if variable is not None:
            if variable in old_variable_net:
                return {"net": old_variable_net[variable]}
            return {"new": net}
        return {"new": net}

    plan = {"changed": changed, "added_endpoints": added, "cells": [], "registers": [], "rewire": []}
    for gate in sorted(copied):
        master, pins = new.gates[gate]
        plan["cells"].append({"name": gate, "master": master,
                              "pins": {pin: connection(net) for pin, net in sorted(pins.items())}})
    for key in new_keys:
        name = new.instance_of_key[key]
        master, pins = new.netlist.instances[name]
        connections = {}
        for pin, nets in pins.items():
            if len(nets) != 1:
                fail(f"new instance {name} has a bus pin {pin}")
            net = new.netlist.find(nets[0])
            if pin in cells[master]["clock_pins"]:
                source = new.variables.get(net)
                if source is None:
                    gate = new.gate_of_net.get(net)
                    fail(f"the clock of {name} comes through gate {gate}, not from a port or clock gate")
                connections[pin] = {"clock": source}
            else:
                connections[pin] = connection(net)
        plan["registers"].append({"name": name, "key": key, "master": master, "pins": connections})
    for point in changed:
        if not point.startswith("E:"):
            fail(f"{point} changed: only register, clock-gate and macro inputs can be patched")
        key, pin = point[2:].rsplit("/", 1)
        plan["rewire"].append({"instance": old.instance_of_key[key], "pin": pin,
                               "to": connection(new.endpoints[point])})
    with open(os.path.join(work, "plan.json"), "w") as stream:
        json.dump(plan, stream, indent=1, sort_keys=True)
    print(f"ECO PLAN: {len(plan['cells'])} gates to copy, {len(plan['registers'])} registers to add, "
          f"{len(plan['rewire'])} register inputs to connect anew, {len(matched)} nets matched")


if __name__ == "__main__":
    main()
