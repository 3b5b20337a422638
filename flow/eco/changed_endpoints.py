#!/usr/bin/env python3
"""Changed endpoints between two synthesized netlists, and the patch of their cones."""

import argparse
import functools
import hashlib
import os
import random
import re
import subprocess
import sys

sys.setrecursionlimit(1000000)

REGISTER_SUFFIX = re.compile(r"\$_(S?DFF|ALDFF|DFFSR|DLATCH|SDFFCE|SDFFE)\w*$")
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def fail(message):
    print(f"ECO-ERROR: {message}")
    sys.exit(1)


# Liberty

def liberty_cells(path):
    """Cells of a Liberty file: pin directions, clock pins, output functions
    and whether the cell holds state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        cell = {"inputs": [], "outputs": {}, "clocks": [], "state": False}
        cell["state"] = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    cell["clocks"].append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        if any(f is None or "IQ" in f for f in cell["outputs"].values()):
            cell["state"] = True
        cells[name] = cell
    if not cells:
        fail(f"no cells in {path}")
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    fail("unbalanced Liberty group")


@functools.lru_cache(maxsize=None)
def parse_function(text):
    """Liberty function to a tree: ('var', pin), ('const', v), ('not', x),
    ('and'|'or'|'xor', [x, ...])."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        terms = [and_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expression())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def and_expression():
        terms = [xor_expression()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_expression())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def xor_expression():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            node = ("not", unary())
        else:
            node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = or_expression()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = or_expression()
    if position != len(tokens):
        fail(f"cannot read function {text}")
    return tree


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~({verilog_expression(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(term, names) for term in tree[1]) + ")"


# macros and hardened blocks

def block_pins(path):
    """Pin directions of the macros in a LEF, or of the modules in a Verilog file."""
    text = open(path).read()
    blocks = {}
    if path.endswith(".lef"):
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction:
                    pins[pin.group(1)] = direction.group(1).lower()
            blocks[macro.group(1)] = pins
    else:
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(3)):
                direction, high, low, name = declaration.groups()
                if high is None:
                    pins[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        pins[f"{name}[{bit}]"] = direction
            blocks[module.group(1)] = pins
    return blocks


# netlists

class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.read(open(path).read(), top)

    def read(self, text, top):
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not match:
            fail(f"no module {top} in {self.path}")
        body = match.group(2)
        statements = self.statements(body)
        for statement in statements:
            head = statement.split(None, 1)[0] if statement.split() else ""
            if head in ("input", "output", "wire"):
                self.declare(head, statement)
            elif head == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                left, right = self.bits(match.group(1)), self.bits(match.group(2))
                if len(left) != len(right):
                    fail(f"{self.path}: cannot read {statement[:80]}")
                self.aliases.update(zip(left, right))
            elif head:
                self.instance(statement)

    @staticmethod
    def statements(body):
        # Escaped identifiers may hold ';', so statements are split outside them.
        parts = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = re.compile(r"\s").search(body, index)
                end = len(body) if end is None else end.start()
                current.append(body[index:end])
                index = end
                continue
            if char == "/" and body.startswith("/*", index):
                index = body.index("*/", index) + 2
                continue
            if char == "/" and body.startswith("//", index):
                index = body.index("\n", index)
                continue
            if char == ";":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return parts

    def declare(self, kind, statement):
        match = re.match(r"(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        _, high, low, names = match.groups()
        for name in [n.strip() for n in names.split(",")]:
            name = identifier(name)
            bits = [name]
            if high is not None:
                self.vectors[name] = (int(high), int(low))
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in pin_connections(connections):
            pins[pin] = self.bits(expression)
        self.instances[identifier(name)] = {"master": master, "pins": pins}

    def bits(self, expression):
        expression = expression.strip()
        if expression == "":
            return []
        if expression.startswith("{"):
            return [bit for part in split_concatenation(expression[1:-1]) for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ]+)", expression)
        if constant:
            width, base, digits = constant.groups()
            value = int(digits, 2 if base == "b" else 16)
            return [f"'{(value >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if expression.startswith("\\"):
            return [identifier(expression)]
        select = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
        if select:
            return [f"{select.group(1)}[{select.group(2)}]"]
        part = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]


def identifier(text):
    """A name in the database's spelling: escaped names keep their brackets escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].replace("[", "\\[").replace("]", "\\]")
    return text


def pin_connections(text):
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            return
        open_paren = text.index("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        position = open_paren
        while True:
            char = text[position]
            if char == "\\":
                position = re.compile(r"\s").search(text, position).start()
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        yield pin, text[open_paren + 1:position]
        index = position + 1


def split_concatenation(text):
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = re.compile(r"\s").search(text, index)
            end = len(text) if end is None else end.start()
            current.append(text[index:end])
            index = end
            continue
        if char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def pin_bits(pins, pin):
    """A bus pin's bit names, most significant first, from the pin directions."""
    if pin in pins:
        return [pin]
    bits = sorted((int(m.group(1)) for p in pins for m in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", p)] if m),
                  reverse=True)
    return [f"{pin}[{bit}]" for bit in bits]


class Design:
    """A netlist seen as cones between cut points. Registers, latches, clock
    gates, macros and hardened blocks are cut: their outputs are free
    variables, and a register goes by its name without the synthesis suffix
    ($_DFF_PP0_, $_DFFE_PP1P_ and so on). Every input pin of a cut point and
    every output port is an endpoint."""

    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.cut_names = {}
        self.endpoints = {}
        self.registers = {}
        for bit in netlist.inputs:
            self.driver[bit] = ("port", bit)
        for name, instance in netlist.instances.items():
            master = instance["master"]
            if master in cells:
                cell = cells[master]
                directions = {pin: "input" for pin in cell["inputs"]}
                directions.update({pin: "output" for pin in cell["outputs"]})
                is_cut = cell["state"]
            elif master in blocks:
                directions = blocks[master]
                is_cut = True
            else:
                fail(f"{netlist.path}: no view of {master} ({name})")
            key = register_name(name) if is_cut and master in cells else name
            if is_cut:
                if key in self.cut_names:
                    fail(f"{netlist.path}: two cut points named {key}")
                self.cut_names[key] = name
                if master in cells:
                    self.registers[key] = name
            for pin, bits in instance["pins"].items():
                if master in blocks:
                    names = pin_bits(directions, pin)
                    if len(names) != len(bits):
                        fail(f"{netlist.path}: {name}/{pin} has {len(bits)} bits, its view {len(names)}")
                else:
                    names = [pin]
                for pin_name, bit in zip(names, bits):
                    direction = directions.get(pin_name)
                    if direction is None:
                        fail(f"{netlist.path}: {master} has no pin {pin_name}")
                    if direction == "output":
                        if bit.startswith("'"):
                            continue
                        if bit in self.driver:
                            fail(f"{netlist.path}: net {bit} has two drivers")
                        self.driver[bit] = ("cut", key, pin_name) if is_cut else ("cell", name, pin_name)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_name))
                        if is_cut:
                            self.endpoints[("pin", key, pin_name)] = bit
        for left, right in netlist.aliases.items():
            self.driver[left] = ("alias", right)
            self.loads.setdefault(right, []).append(("", ""))
        for bit in netlist.outputs:
            self.endpoints[("port", bit, "")] = bit
        self.hashes = {}

    def net_hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        if net.startswith("'"):
            value = "const" + net[1]
        elif net not in self.driver:
            value = "open"
        else:
            driver = self.driver[net]
            if driver[0] == "alias":
                value = self.net_hash(driver[1])
            elif driver[0] == "port":
                value = "port:" + driver[1]
            elif driver[0] == "cut":
                value = f"cut:{driver[1]}/{driver[2]}"
            else:
                instance = self.netlist.instances[driver[1]]
                function = self.cells[instance["master"]]["outputs"][driver[2]]
                if function in self.cell_inputs(instance):
                    value = self.net_hash(instance["pins"][function][0])
                else:
                    inputs = ",".join(f"{pin}={self.net_hash(bits[0])}" for pin, bits in sorted(instance["pins"].items())
                                      if pin in self.cells[instance["master"]]["inputs"] and bits)
                    value = hashlib.sha1(f"{function}|{inputs}".encode()).hexdigest()
        self.hashes[net] = value
        return value

    def resolve(self, net):
        while self.driver.get(net, ("",))[0] == "alias":
            net = self.driver[net][1]
        return net

    def cell_inputs(self, instance):
        return self.cells[instance["master"]]["inputs"]



# formal comparison

class Writer:
    """Both cones as one combinational module, cut points as inputs."""

    def __init__(self, design, prefix, variables):
        self.design = design
        self.prefix = prefix
        self.variables = variables
        self.wires = {}
        self.lines = []

    def net(self, net):
        net = self.design.resolve(net)
        if net.startswith("'"):
            return f"1'b{net[1]}"
        if net in self.wires:
            return self.wires[net]
        driver = self.design.driver.get(net)
        if driver is None:
            fail(f"{self.design.netlist.path}: net {net} has no driver")
        if driver[0] == "port":
            key = "port:" + driver[1]
        elif driver[0] == "cut":
            key = f"cut:{driver[1]}/{driver[2]}"
        else:
            key = None
        if key is not None:
            name = self.variables.setdefault(key, f"v_{len(self.variables)}")
            self.wires[net] = name
            return name
        return None

    def emit(self, root):
        # Iterative post-order, since cones can be thousands of cells deep.
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            net = self.design.resolve(net)
            if net in self.wires or net.startswith("'"):
                continue
            if self.net(net) is not None:
                continue
            instance = self.design.netlist.instances[self.design.driver[net][1]]
            cell = self.design.cells[instance["master"]]
            inputs = {pin: bits[0] for pin, bits in instance["pins"].items() if pin in cell["inputs"] and bits}
            if len(inputs) != len(cell["inputs"]):
                fail(f"{self.design.netlist.path}: {self.design.driver[net][1]} has an open input")
            if not expanded:
                stack.append((net, True))
                for bit in inputs.values():
                    stack.append((bit, False))
                continue
            tree = parse_function(cell["outputs"][self.design.driver[net][2]])
            names = {pin: self.net(bit) for pin, bit in inputs.items()}
            wire = f"{self.prefix}_{len(self.wires)}"
            self.wires[net] = wire
            self.lines.append(f"  wire {wire} = {verilog_expression(tree, names)};")
        return self.net(root) if not root.startswith("'") else f"1'b{root[1]}"


# Each point is driven through a gate of its own, so that no other wire of
# the cone becomes its name in the formal tool's report. Returns the indices
# of the pairs that are not proved equal.
def prove(gold, gold_nets, gate, gate_nets, work, yosys, name):
    variables = {}
    modules = {}
    for label, design, nets, prefix in (("gold", gold, gold_nets, "g"), ("gate", gate, gate_nets, "h")):
        writer = Writer(design, prefix, variables)
        drives = [f"  assign ep_{index} = {writer.emit(net)} ^ 1'b0;" for index, net in enumerate(nets)]
        modules[label] = (writer.lines, drives)
    ports = sorted(set(variables.values()))
    with open(os.path.join(work, f"{name}.v"), "w") as channel:
        for label in ("gold", "gate"):
            lines, drives = modules[label]
            channel.write(f"module {label}(\n")
            channel.write("".join(f"  input {port},\n" for port in ports))
            channel.write(",\n".join(f"  output ep_{index}" for index in range(len(gold_nets))))
            channel.write("\n);\n")
            channel.write("\n".join(lines + drives))
            channel.write("\nendmodule\n")
    status = os.path.join(work, f"{name}_status.txt")
    with open(os.path.join(work, f"{name}.ys"), "w") as channel:
        channel.write(f"read_verilog {name}.v\n")
        channel.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
        channel.write("equiv_struct\nequiv_simple\n")
        channel.write(f"tee -o {name}_status.txt equiv_status\n")
    if os.path.exists(status):
        os.remove(status)
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        result = subprocess.run(yosys.split() + ["-s", f"{name}.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(status):
        fail(f"the formal comparison stopped (exit {result.returncode}), see {work}/{name}.log")
    text = open(status).read()
    counted = re.search(r"Found (\d+) \$equiv cells", text)
    if not counted or int(counted.group(1)) != len(gold_nets):
        fail(f"the formal comparison checked {counted.group(1) if counted else 'no'} of {len(gold_nets)} points")
    unproven = sorted(int(index) for index in re.findall(r"Unproven \$equiv \S+: \\ep_(\d+)_gold", text))
    if not re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text) and unproven:
        fail(f"cannot read {status}")
    return unproven


# Bit-parallel simulation of a design's nets from random values of the cut
# points, whose signatures pick the pairs of nets worth a proof.
class Simulator:
    WIDTH = 256

    def __init__(self, design, inputs):
        self.design = design
        self.inputs = inputs
        self.values = {}
        self.mask = (1 << self.WIDTH) - 1

    def evaluate(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return self.mask if tree[1] else 0
        if kind == "not":
            return ~self.evaluate(tree[1], pins) & self.mask
        values = [self.evaluate(term, pins) for term in tree[1]]
        result = values[0]
        for value in values[1:]:
            result = result & value if kind == "and" else result | value if kind == "or" else result ^ value
        return result

    def value(self, root):
        stack = [root]
        while stack:
            net = self.design.resolve(stack[-1])
            if net in self.values:
                self.values[stack.pop()] = self.values[net]
                continue
            if net.startswith("'"):
                self.values[net] = self.mask if net[1] == "1" else 0
                continue
            driver = self.design.driver.get(net)
            if driver is None:
                self.values[net] = 0
                continue
            if driver[0] == "port":
                self.values[net] = self.inputs.setdefault("port:" + driver[1], random.getrandbits(self.WIDTH))
                continue
            if driver[0] == "cut":
                self.values[net] = self.inputs.setdefault(f"cut:{driver[1]}/{driver[2]}", random.getrandbits(self.WIDTH))
                continue
            instance = self.design.netlist.instances[driver[1]]
            cell = self.design.cells[instance["master"]]
            inputs = {pin: bits[0] for pin, bits in instance["pins"].items() if pin in cell["inputs"] and bits}
            missing = [bit for bit in inputs.values() if self.design.resolve(bit) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {pin: self.values[self.design.resolve(bit)] for pin, bit in inputs.items()}
            self.values[net] = self.evaluate(parse_function(cell["outputs"][driver[2]]), pins)
        return self.values[self.design.resolve(root)]


# patch

def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if text == "" or re.search(r"[\s{}\\\[\]$;\"]", text):
        return "{" + text + "}"
    return text


def verify(change, layout, args):
    """Functional mode of the routed ECO against the change: every endpoint
    of the change must be proved equal. Scan pins, lockup latches and the
    rewired scan ports exist only in the layout and are left out."""
    missing = sorted(set(change.registers) - set(layout.registers))
    if missing:
        fail(f"{len(missing)} registers of the change are not in the layout, first: {missing[:5]}")
    points = sorted(e for e in change.endpoints
                    if not (e[0] == "port" and any(e[1].startswith(port + "[") or e[1] == port for port in args.scan_ports)))
    absent = [e for e in points if e not in layout.endpoints]
    if absent:
        fail(f"{len(absent)} endpoints of the change are not in the layout, first: {absent[:5]}")
    differing = [e for e in points if change.net_hash(change.endpoints[e]) != layout.net_hash(layout.endpoints[e])]
    unproven = []
    if differing:
        unproven = prove(change, [change.endpoints[e] for e in differing], layout, [layout.endpoints[e] for e in differing],
                         args.work, args.yosys, "verify")
    with open(os.path.join(args.work, "verify.txt"), "w") as channel:
        channel.write(f"endpoints {len(points)}, alike in structure {len(points) - len(differing)}, "
                      f"proved {len(differing) - len(unproven)}, not proved {len(unproven)}\n")
        for index in unproven:
            channel.write("\t".join(differing[index]) + "\n")
    print(f"layout against the change: {len(points)} endpoints, {len(points) - len(differing)} alike in structure, "
          f"{len(differing) - len(unproven)} proved, {len(unproven)} not proved")
    if unproven:
        fail(f"{len(unproven)} endpoints differ, see {args.work}/verify.txt")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="netlist of the routed release")
    parser.add_argument("--after", required=True, help="netlist of the change")
    parser.add_argument("--routed", help="netlist of the routed release's database")
    parser.add_argument("--verify", action="store_true",
                        help="compare the change (--before) with the routed result of the ECO (--after) instead")
    parser.add_argument("--scan-ports", nargs="*", default=[], help="ports that scan stitching rewired (verify)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells")
    parser.add_argument("--blocks", nargs="+", default=[], help="LEF or Verilog of macros and hardened blocks")
    parser.add_argument("--yosys", required=True, help="command of the formal tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    cells = liberty_cells(args.liberty)
    blocks = {}
    for path in args.blocks:
        blocks.update(block_pins(path))
    before = Design(Netlist(args.before, args.top), cells, blocks)
    after = Design(Netlist(args.after, args.top), cells, blocks)

    if args.verify:
        verify(before, after, args)
        return
    if not args.routed:
        fail("--routed names no netlist")

    # registers
    new_registers = sorted(set(after.registers) - set(before.registers))
    gone_registers = sorted(set(before.registers) - set(after.registers))
    renamed = [(before.registers[key], after.registers[key]) for key in sorted(set(before.registers) & set(after.registers))
               if before.registers[key] != after.registers[key]]
    for key in new_registers + gone_registers:
        master = (after if key in after.registers else before).netlist.instances[
            (after if key in after.registers else before).registers[key]]["master"]
        if master not in SCAN_TWINS:
            fail(f"{key} ({master}) is new or gone, and only registers with a scan twin can be")
    for key in set(after.cut_names) - set(after.registers):
        if key not in before.cut_names:
            fail(f"macro or block {key} is new")

    # endpoints
    shared = sorted(set(before.endpoints) & set(after.endpoints))
    only_before = sorted(set(before.endpoints) - set(after.endpoints))
    only_after = sorted(set(after.endpoints) - set(before.endpoints))
    for endpoint in only_before + only_after:
        if endpoint[1] not in new_registers and endpoint[1] not in gone_registers:
            fail(f"endpoint {endpoint} is in one netlist only")
    differing = [e for e in shared if before.net_hash(before.endpoints[e]) != after.net_hash(after.endpoints[e])]
    print(f"endpoints: {len(shared)} in both, {len(shared) - len(differing)} alike in structure, "
          f"{len(differing)} to prove")
    # A point that the formal tool leaves undecided counts as changed.
    changed = []
    if differing:
        unproven = prove(before, [before.endpoints[e] for e in differing], after, [after.endpoints[e] for e in differing],
                         args.work, args.yosys, "endpoints")
        changed = [differing[index] for index in unproven]
    print(f"changed endpoints: {len(changed)} of {len(differing)} proved or refuted")

    clock_pins = {(name, pin) for name, cell in cells.items() for pin in cell["clocks"]}

    def is_clock(design, endpoint):
        if endpoint[0] != "pin":
            return False
        master = design.netlist.instances[design.cut_names[endpoint[1]]]["master"]
        return (master, endpoint[2]) in clock_pins

    for endpoint in changed:
        if is_clock(after, endpoint):
            fail(f"the clock of {endpoint[1]}/{endpoint[2]} changes, which a cone copy cannot follow")

    # Nets that reach an unchanged data pin of a register as they are carry
    # the same function in the database, so cones stop there.
    unchanged = set(shared) - set(changed)
    reuse = {}
    for endpoint in unchanged:
        if endpoint[0] == "pin" and endpoint[1] in after.registers and not is_clock(after, endpoint):
            net = after.endpoints[endpoint]
            if not net.startswith("'"):
                reuse.setdefault(net, []).append((after.registers[endpoint[1]], endpoint[2]))

    # Nets of the routed database whose logic is, buffers aside, the same
    # as a cone net's also stop the cone; the one nearest its logic is
    # taken. Buffered copies of ports and registers are left out, so that no
    # cone hangs on a clock, reset or scan enable tree.
    routed = Design(Netlist(args.routed, args.top), cells, blocks)
    ranked = {}
    for net, driver in routed.driver.items():
        if driver[0] != "cell" or net.startswith("'"):
            continue
        instance = routed.netlist.instances[driver[1]]
        function = cells[instance["master"]]["outputs"][driver[2]]
        if function in ("0", "1"):
            continue
        rank = 1 if function in cells[instance["master"]]["inputs"] else 0
        if rank and (driver[1].startswith("hold") or instance["master"].startswith("sg13g2_dlygate")):
            rank = 2
        ranked[net] = rank
    existing = {}
    copies = {}
    for net, rank in ranked.items():
        key = routed.net_hash(net)
        if key.startswith(("port:", "cut:")):
            continue
        if key not in existing or rank < existing[key][0]:
            existing[key] = (rank, net)
        if rank < 2:
            copies.setdefault(key, []).append(net)

    def routed_leaf(net):
        """A routed net with the buffered copies of it that can serve as well"""
        others = sorted(set(copies.get(routed.net_hash(net), [])) - {net})
        return ("net", net, others)

    targets = list(changed)
    for key in new_registers:
        for endpoint in after.endpoints:
            if endpoint[0] == "pin" and endpoint[1] == key and not is_clock(after, endpoint):
                targets.append(endpoint)

    def leaf(net):
        """The leaf that a cone net is, or None if its cell is copied"""
        driver = after.driver.get(net)
        if net.startswith("'"):
            return ("constant", net[1])
        if driver is None:
            fail(f"net {net} of a cone has no driver")
        if driver[0] == "port":
            return ("port", driver[1])
        if driver[0] == "cut":
            key = driver[1]
            if key in after.registers:
                return ("register", after.registers[key], driver[2])
            return ("pin", key, driver[2])
        instance = after.netlist.instances[driver[1]]
        function = cells[instance["master"]]["outputs"][driver[2]]
        if function in ("0", "1"):
            return ("constant", function)
        if net in reuse:
            return ("reuse", sorted(reuse[net]))
        if after.net_hash(net) in existing:
            return routed_leaf(existing[after.net_hash(net)][1])
        if net in matched:
            return routed_leaf(matched[net])
        return None

    def cone_nets(roots):
        """Nets of the cones whose cells are copied"""
        found = []
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if leaf(net) is not None:
                continue
            found.append(net)
            instance = after.netlist.instances[after.driver[net][1]]
            for pin, bits in instance["pins"].items():
                if pin in cells[instance["master"]]["inputs"] and bits:
                    stack.append(bits[0])
        return found

    # Nets of the routed database whose logic differs but whose function
    # is the same: pairs with equal signatures in simulation, proved.
    matched = {}
    roots = [after.endpoints[e] for e in targets]
    random.seed(1)
    inputs = {}
    after_values = Simulator(after, inputs)
    routed_values = Simulator(routed, inputs)
    signatures = {}
    for net in ranked:
        value = routed_values.value(net)
        if value in (0, routed_values.mask):
            continue
        if value not in signatures or ranked[net] < signatures[value][0]:
            signatures[value] = (ranked[net], net)
    leaf_values = set(inputs.values())
    candidates = []
    for net in cone_nets(roots):
        value = after_values.value(net)
        if value in signatures and value not in leaf_values:
            candidates.append((signatures[value][1], net))
    if candidates:
        unproven = set(prove(routed, [c[0] for c in candidates], after, [c[1] for c in candidates],
                             args.work, args.yosys, "matches"))
        matched = {net: routed_net for index, (routed_net, net) in enumerate(candidates) if index not in unproven}
    print(f"routed nets of the same function: {len(matched)} proved of {len(candidates)} candidates")

    # cones
    cone = set()
    leaves = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found = leaf(net)
        if found is not None:
            leaves[net] = found
            continue
        driver = after.driver[net]
        cone.add(driver[1])
        instance = after.netlist.instances[driver[1]]
        for pin, bits in instance["pins"].items():
            if pin in cells[instance["master"]]["inputs"] and bits:
                stack.append(bits[0])

    # patch for the layout
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"
        return net_names[net]

    patch = os.path.join(args.work, "patch.tcl")
    with open(patch, "w") as channel:
        channel.write(f"# ECO patch of {args.top}: {args.before} to {args.after}\n")
        channel.write("set eco_renamed {\n")
        for old, new in renamed:
            channel.write(f"  {tcl([old, new])}\n")
        channel.write("}\nset eco_gone {\n")
        for key in gone_registers:
            channel.write(f"  {tcl(before.registers[key])}\n")
        channel.write("}\nset eco_new_registers {\n")
        clock_nets = {}
        for key in new_registers:
            name = after.registers[key]
            master = after.netlist.instances[name]["master"]
            for endpoint in after.endpoints:
                if endpoint[0] == "pin" and endpoint[1] == key and is_clock(after, endpoint):
                    net = after.endpoints[endpoint]
                    clock_nets[net] = net_name(net)
                    channel.write(f"  {tcl([name, SCAN_TWINS[master], endpoint[2], net_name(net)])}\n")
        # Unchanged registers on each new register's clock net, whose clock
        # pins in the database lie on the tree that the new ones join
        channel.write("}\nset eco_clock_sinks {\n")
        for net, name in sorted(clock_nets.items(), key=lambda item: item[1]):
            sinks = sorted((after.registers[register_name(load)], pin)
                           for load, pin in after.loads.get(net, [])
                           if register_name(load) in before.registers and ("pin", register_name(load), pin) in unchanged
                           and after.netlist.instances[load]["master"] in SCAN_TWINS)
            if not sinks:
                fail(f"no unchanged register shares the clock net {net} of a new register")
            channel.write(f"  {name} {tcl(sinks)}\n")
        channel.write("}\nset eco_leaves {\n")
        for net, leaf in sorted(leaves.items(), key=lambda item: net_name(item[0])):
            channel.write(f"  {net_name(net)} {tcl(list(leaf))}\n")
        channel.write("}\nset eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            instance = after.netlist.instances[name]
            pins = []
            for pin, bits in sorted(instance["pins"].items()):
                if bits:
                    pins += [pin, net_name(bits[0])]
            channel.write(f"  {tcl([f'{args.prefix}_{index}', instance['master'], pins])}\n")
        channel.write("}\nset eco_endpoints {\n")
        for endpoint in targets:
            kind, key, pin = endpoint
            if kind == "port":
                channel.write(f"  {tcl(['port', key, '', net_name(after.endpoints[endpoint])])}\n")
            else:
                name = after.registers[key] if key in after.registers else key
                channel.write(f"  {tcl(['pin', name, pin, net_name(after.endpoints[endpoint])])}\n")
        channel.write("}\n")

    report = os.path.join(args.work, "endpoints.txt")
    with open(report, "w") as channel:
        channel.write(f"changed endpoints of {args.top}: {len(changed)}\n")
        for kind, key, pin in changed:
            channel.write(f"changed\t{kind}\t{key}\t{pin}\n")
        for key in new_registers:
            channel.write(f"new\tregister\t{after.registers[key]}\t\n")
        for key in gone_registers:
            channel.write(f"gone\tregister\t{before.registers[key]}\t\n")
        for old, new in renamed:
            channel.write(f"renamed\tregister\t{old}\t{new}\n")
    print(f"registers: {len(new_registers)} new, {len(gone_registers)} gone, {len(renamed)} renamed")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print(f"cones: {len(cone)} cells, {len(leaves)} leaf nets ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    print(f"wrote {report} and {patch}")


if __name__ == "__main__":
    main()
