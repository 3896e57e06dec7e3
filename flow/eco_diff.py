#!/usr/bin/python3
import argparse
import copy
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

import numpy as np

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_VTS = ["LVT", "SLVT"]
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
NO_BITS = np.uint64(0)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


# liberty functions

class LibertyExpression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text, cell):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                fail(f"liberty: cannot parse function '{text}' of {cell}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = []
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            fail(f"liberty: trailing text in function '{text}' of {cell}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            left = f"({left} | {self.parse_and()})"
        return left

    def parse_and(self):
        left = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return left
            left = f"({left} & {self.parse_xor()})"

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == "^":
            self.take()
            left = f"({left} ^ {self.parse_unary()})"
        return left

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.parse_unary()})"
        value = self.parse_primary()
        while self.peek() == "'":
            self.take()
            value = f"(~{value})"
        return value

    def parse_primary(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                fail("liberty: unbalanced parenthesis in a function")
            return value
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONE"
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"liberty: unexpected '{token}' in a function")
        if token not in self.names:
            self.names.append(token)
        return "v_" + re.sub(r"\W", "_", token)


class LibertyCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.icg = False
        self.statetable = False
        self.macro = False
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.table = {}
        self.unsupported = None

    def finish(self):
        # a cell that this model cannot describe fails only when a netlist uses it
        try:
            self.describe()
        except EcoError as error:
            self.unsupported = str(error)

    def describe(self):
        signal = {pin: info for pin, info in self.pins.items() if info.get("direction") in ("input", "output", "inout")}
        self.inputs = [pin for pin, info in signal.items() if info["direction"] == "input"]
        self.outputs = [pin for pin, info in signal.items() if info["direction"] in ("output", "inout")]
        if self.macro:
            self.kind = "macro"
        elif not signal:
            self.kind = "physical"
        elif self.icg:
            self.kind = "icg"
        elif self.ff is not None:
            self.kind = "flop"
        elif self.latch or self.statetable:
            self.kind = "latch"
        else:
            self.kind = "comb"
            for pin in self.outputs:
                text = self.pins[pin].get("function")
                if text is None:
                    fail(f"liberty: output {pin} of {self.name} has no function")
                expression = LibertyExpression(text, self.name)
                for used in expression.names:
                    if used not in self.inputs:
                        fail(f"liberty: function of {self.name}/{pin} reads {used}, which is no input")
                arguments = ", ".join("v_" + re.sub(r"\W", "_", used) for used in self.inputs)
                function = eval(f"lambda ONE, ZERO{', ' if arguments else ''}{arguments}: {expression.code}")
                self.functions[pin] = function
            self.build_tables()
        if self.kind == "flop":
            self.bind_flop()
        if self.kind == "icg":
            self.enables = [pin for pin in self.inputs
                            if self.pins[pin].get("clock_gate_enable_pin") or self.pins[pin].get("clock_gate_test_pin")]
            clocks = [pin for pin in self.inputs if self.pins[pin].get("clock_gate_clock_pin")]
            gated = [pin for pin in self.outputs if self.pins[pin].get("clock_gate_out_pin")]
            if not self.enables or len(clocks) != 1 or len(gated) != 1:
                fail(f"liberty: clock gate {self.name} has no enable, clock or gated output pin")
            self.clock_pin = clocks[0]
            self.gated_pin = gated[0]

    def build_tables(self):
        count = len(self.inputs)
        rows = 1 << count
        patterns = [np.array([(row >> (count - 1 - k)) & 1 for row in range(rows)], dtype=bool) for k in range(count)]
        for pin, function in self.functions.items():
            values = np.broadcast_to(np.asarray(function(np.bool_(True), np.bool_(False), *patterns)), (rows,))
            self.table[pin] = [row for row in range(rows) if values[row]]

    def bind_flop(self):
        clocked_on = self.ff["clocked_on"].strip().strip('"')
        if clocked_on not in self.inputs:
            fail(f"liberty: flop {self.name} is clocked on '{clocked_on}', which is no plain input")
        self.clock_pin = clocked_on
        others = [pin for pin in self.inputs if pin != clocked_on]
        data = [pin for pin in others if pin not in ("SE", "SI")]
        if len(data) != 1:
            fail(f"liberty: flop {self.name} has inputs {others}, expected one data pin besides SE and SI")
        self.data_pin = data[0]
        expression = LibertyExpression(self.ff["next_state"].strip().strip('"'), self.name)
        arguments = ", ".join("v_" + re.sub(r"\W", "_", pin) for pin in self.inputs)
        next_state = eval(f"lambda ONE, ZERO, {arguments}: {expression.code}")
        # next state with the scan enable low, for a data value of 0 and 1 and any scan input
        results = set()
        for data_value in (False, True):
            for scan_value in (False, True):
                values = {pin: np.bool_(False) for pin in self.inputs}
                values[self.data_pin] = np.bool_(data_value)
                if "SI" in values:
                    values["SI"] = np.bool_(scan_value)
                result = bool(next_state(np.bool_(True), np.bool_(False), *[values[pin] for pin in self.inputs]))
                results.add((data_value, result))
        if results == {(False, False), (True, True)}:
            stored_inverted = False
        elif results == {(False, True), (True, False)}:
            stored_inverted = True
        else:
            fail(f"liberty: flop {self.name} does not load its data pin with SE low")
        first, second = self.ff["vars"]
        self.output_polarity = {}
        for pin in self.outputs:
            text = self.pins[pin].get("function", "").strip().strip('"')
            inverted = {first: False, second: True}.get(text.lstrip("!"))
            if inverted is None:
                fail(f"liberty: output {pin} of flop {self.name} is '{text}', not a state variable")
            if text.startswith("!"):
                inverted = not inverted
            # polarity of the output against the loaded data value
            self.output_polarity[pin] = inverted != stored_inverted


def read_liberty_file(path, cells, macro=False):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    group_start = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')
    stack = []
    types = {}
    cell = None
    for line in lines:
        match = group_start.match(line)
        opens, closes = line.count("{"), line.count("}")
        if match:
            opens -= 1
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name, {}))
            if kind == "cell":
                cell = LibertyCell(name, path)
                cell.macro = macro
            elif cell is not None and kind == "ff":
                cell.ff = {"vars": [part.strip() for part in name.split(",")]}
            elif cell is not None and kind == "latch":
                cell.latch = True
            elif cell is not None and kind == "statetable":
                cell.statetable = True
        else:
            found = attribute.match(line)
            if found and stack:
                key, value = found.group(1), found.group(2).strip().strip('"')
                stack[-1][2][key] = value
                if key == "clock_gating_integrated_cell" and cell is not None:
                    cell.icg = True
        for _ in range(opens):
            stack.append(("other", "", {}))
        for _ in range(closes):
            if not stack:
                fail(f"liberty: unbalanced braces in {path}")
            kind, name, values = stack.pop()
            parent = stack[-1] if stack else None
            if kind == "type":
                types[name] = values
            elif kind == "pin" and cell is not None:
                if parent and parent[0] == "bus":
                    continue
                cell.pins[name] = values
            elif kind == "bus" and cell is not None:
                bus_type = types.get(values.get("bus_type"))
                if bus_type is None:
                    fail(f"liberty: bus {name} of {cell.name} has an unknown type")
                low, high = int(bus_type["bit_to"]), int(bus_type["bit_from"])
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                cell.buses[name] = bits
                for bit in bits:
                    cell.pins[f"{name}[{bit}]"] = dict(values)
            elif kind == "ff" and cell is not None:
                cell.ff.update(values)
            elif kind == "cell":
                if name not in cells:
                    cell.finish()
                    cells[name] = cell
                cell = None
    if stack:
        fail(f"liberty: {path} ends inside a group")


class Liberty:
    def __init__(self, directory):
        self.directory = directory
        self.cells = {}
        files = []
        for group in LIBERTY_GROUPS:
            for vt in LIBERTY_VTS:
                found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
                if not found:
                    fail(f"liberty: no TT file for {group} {vt} in {directory}")
                files.extend(found)
        for path in files:
            read_liberty_file(path, self.cells)
        self.files = files

    def cell(self, master):
        if master not in self.cells:
            path = os.path.join(self.directory, master + ".lib")
            if os.path.exists(path):
                read_liberty_file(path, self.cells, macro=True)
                self.files.append(path)
        return self.cells.get(master)


# structural verilog

VERILOG_TOKEN = re.compile(r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|\d+|[()\{\},;.\[\]:=#]|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.net_names = []
        self.net_index = {}
        self.cells = []
        self.cell_index = {}
        self.assigns = []
        self.parse()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def parse(self):
        try:
            with open(self.path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read the netlist {self.path}: {error.strerror}")
        tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("(*", "//", "/*"))]
        self.text = text
        self.tokens = tokens
        self.position = 0
        modules = []
        while self.position < len(tokens):
            if self.peek() != "module":
                self.error("expected module")
            modules.append(self.parse_module())
        if not modules:
            self.error("no module")
        instantiated = {cell[0] for module in modules for cell in module["cells"]}
        tops = [module for module in modules if module["name"] not in instantiated]
        if len(tops) != 1:
            fail(f"{self.path}: expected one top module, found {[module['name'] for module in tops]}")
        top = tops[0]
        self.top = top["name"]
        for name, (direction, bits) in top["ports"].items():
            self.ports[name] = direction
        self.ranges = top["ranges"]
        for name in top["port_list"]:
            if name not in top["ports"]:
                fail(f"{self.path}: port {name} of {self.top} has no direction")
            for bit in self.expand(name):
                self.port_order.append(bit)
        self.port_direction = {}
        for name, (direction, _) in top["ports"].items():
            for bit in self.expand(name):
                self.port_direction[bit] = direction
                self.net(bit)
        for master, name, connections, line in top["cells"]:
            pins = {}
            for pin, expression in connections:
                bits = self.resolve(expression, line)
                pins[pin] = bits
            self.cells.append({"name": name, "master": master, "connections": pins, "line": line})
        for left, right, line in top["assigns"]:
            left_bits = self.resolve(left, line)
            right_bits = self.resolve(right, line)
            if len(left_bits) != len(right_bits):
                fail(f"{self.path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)} bits")
            for target, source in zip(left_bits, right_bits):
                self.assigns.append((target, source))
        del self.tokens
        del self.text

    def line_of(self, index):
        count = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith(("(*", "//", "/*")):
                continue
            if count == index:
                return self.text.count("\n", 0, match.start()) + 1
            count += 1
        return self.text.count("\n") + 1

    def error(self, message):
        line = self.line_of(self.position)
        lines = self.text.split("\n")
        shown = lines[line - 1].strip() if line - 1 < len(lines) else ""
        fail(f"{self.path}:{line}: cannot parse ({message}): {shown[:160]}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            self.error(f"expected '{expected}'" if expected else "unexpected end of file")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_][\w$]*$", token):
            self.error(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found '{token}'")
        return int(token)

    def parse_module(self):
        self.take("module")
        module = {"name": self.identifier(), "ports": {}, "port_list": [], "ranges": {}, "cells": [], "assigns": []}
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.error("ANSI port declarations are not supported")
                module["port_list"].append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.error("missing endmodule")
            if token == "endmodule":
                self.take()
                return module
            line_index = self.position
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                bits = None
                if self.peek() == "[":
                    self.take("[")
                    high = self.number()
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    bits = (high, low)
                while True:
                    name = self.identifier()
                    if bits is not None:
                        module["ranges"][name] = bits
                    if token in ("input", "output", "inout"):
                        module["ports"][name] = (token, bits)
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module["assigns"].append((left, right, line_index))
            elif re.match(r"\\?[A-Za-z_]", token):
                master = self.identifier()
                if self.peek() == "#":
                    self.error("parameterized instances are not supported")
                name = self.identifier()
                self.take("(")
                connections = []
                while self.peek() != ")":
                    if self.peek() != ".":
                        self.error("positional connections are not supported")
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    expression = None if self.peek() == ")" else self.expression()
                    self.take(")")
                    if expression is not None:
                        connections.append((pin, expression))
                    if self.peek() == ",":
                        self.take(",")
                    elif self.peek() != ")":
                        self.error("expected ',' or ')' in a connection list")
                self.take(")")
                self.take(";")
                module["cells"].append((master, name, connections, line_index))
            else:
                self.error(f"unexpected '{token}'")

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if re.match(r"\d*'", token):
            self.take()
            return ("const", token)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return ("net", name, high, low)
        return ("net", name, None, None)

    def expand(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def resolve(self, expression, line):
        kind = expression[0]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.resolve(part, line)]
        if kind == "const":
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", expression[1])
            width = int(match.group(1)) if match.group(1) else 32
            base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
            digits = match.group(3).replace("_", "").lower()
            if base is None:
                if not digits.isdigit():
                    fail(f"{self.path}: unknown bits in constant {expression[1]}")
                bits = bin(int(digits))[2:]
            else:
                bits = "".join(bin(int(digit, 16))[2:].zfill(base) if digit in "0123456789abcdef" else digit * base
                               for digit in digits)
            bits = bits.zfill(width)[-width:]
            names = []
            for bit in bits:
                if bit not in "01":
                    fail(f"{self.path}: constant {expression[1]} has unknown bits")
                names.append(f"1'b{bit}")
            return names
        name, high, low = expression[1], expression[2], expression[3]
        if high is None:
            return self.expand(name)
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# design model: cells bound to the liberty, drivers, loads, sources and endpoints

class Design:
    def __init__(self, netlist, liberty, constants, label):
        self.label = label
        self.path = netlist.path
        self.liberty = liberty
        self.constants = constants
        self.nets = []
        self.net_index = {}
        self.cells = {}
        self.port_direction = dict(netlist.port_direction)
        self.port_order = list(netlist.port_order)
        for name in netlist.net_names:
            self.net(name)
        for cell in netlist.cells:
            self.add_cell(cell["name"], cell["master"], cell["connections"], f"{netlist.path}:{cell['line']}")
        self.assigns = [(self.net(target), self.net(source)) for target, source in netlist.assigns]

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.nets)
            self.net_index[name] = index
            self.nets.append(name)
        return index

    def add_cell(self, name, master, connections, where):
        if name in self.cells:
            fail(f"{where}: instance {name} appears twice")
        library = self.liberty.cell(master)
        if library is None:
            if connections:
                fail(f"{where}: no liberty cell for master {master} of {name}")
            self.cells[name] = {"name": name, "master": master, "kind": "physical", "pins": {}}
            return
        if library.unsupported:
            fail(f"{where}: {name} uses {master}: {library.unsupported}")
        pins = {}
        for pin, bits in connections.items():
            if len(bits) == 1 and pin in library.pins:
                pins[pin] = self.net(bits[0])
                continue
            bus = library.buses.get(pin)
            if bus is None or len(bus) != len(bits):
                fail(f"{where}: pin {pin} of {master} takes {len(bus) if bus else 1} bits, given {len(bits)}")
            for bit, net in zip(bus, bits):
                pins[f"{pin}[{bit}]"] = self.net(net)
        for pin in pins:
            if pin not in library.pins:
                fail(f"{where}: {master} has no pin {pin}")
        self.cells[name] = {"name": name, "master": master, "kind": library.kind, "pins": pins, "lib": library}

    def bind(self):
        self.driver = {}
        self.loads = {}
        for index, name in enumerate(self.nets):
            if re.match(r"1'b[01]$", name):
                self.driver[index] = ("const", int(name[-1]))
        for bit, direction in self.port_direction.items():
            if direction == "input":
                self.set_driver(self.net(bit), ("port", bit))
            elif direction == "inout":
                fail(f"{self.path}: inout port {bit} is not supported")
        for name, cell in self.cells.items():
            library = cell.get("lib")
            if library is None:
                continue
            for pin, net in cell["pins"].items():
                direction = library.pins[pin]["direction"]
                if direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.set_driver(net, ("cell", name, pin))
            if cell["kind"] == "latch":
                fail(f"{self.path}: latch {name} ({cell['master']}) is not supported")
            if cell["kind"] == "comb":
                for pin in library.inputs:
                    if pin not in cell["pins"]:
                        fail(f"{self.path}: input {pin} of {name} ({cell['master']}) is not connected")
        for target, source in self.assigns:
            self.set_driver(target, ("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        self.build_sources()
        self.build_endpoints()
        self.levelize()

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            fail(f"{self.path}: net {self.nets[net]} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def build_sources(self):
        self.sources = {}
        self.register_of = {}
        for name, cell in self.cells.items():
            if cell["kind"] == "flop":
                key = "reg:" + REGISTER_SUFFIX.sub("", name)
                if key in self.register_of:
                    fail(f"{self.path}: registers {self.register_of[key]} and {name} share the name {key[4:]}")
                self.register_of[key] = name
                for pin in cell["lib"].outputs:
                    if pin in cell["pins"]:
                        self.sources[cell["pins"][pin]] = (key, cell["lib"].output_polarity[pin])
            elif cell["kind"] == "macro":
                for pin in cell["lib"].outputs:
                    if pin in cell["pins"]:
                        self.sources[cell["pins"][pin]] = (f"macro:{name}/{pin}", False)
        for bit, direction in self.port_direction.items():
            if direction == "input":
                if bit in self.constants:
                    self.sources[self.net(bit)] = ("const", self.constants[bit])
                else:
                    self.sources[self.net(bit)] = ("port:" + bit, False)

    def trace_clock(self, net, where):
        gates = []
        seen = set()
        while True:
            if net in seen:
                fail(f"{self.path}: clock loop at {self.nets[net]}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] in ("port", "const"):
                return gates, self.nets[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.cells[driver[1]]
            library = cell["lib"]
            if cell["kind"] == "icg":
                gates.append(cell["name"])
                net = cell["pins"].get(library.clock_pin)
                if net is None:
                    fail(f"{self.path}: clock gate {cell['name']} has no clock")
                continue
            if cell["kind"] == "comb" and len(library.inputs) == 1 and library.table[driver[2]] == [1]:
                net = cell["pins"].get(library.inputs[0])
                if net is None:
                    fail(f"{self.path}: clock buffer {cell['name']} has no input")
                continue
            if cell["kind"] == "comb" and len(library.inputs) == 1:
                fail(f"{self.path}: the clock of {where} is inverted at {cell['name']}")
            return gates, self.nets[net]

    def build_endpoints(self):
        self.endpoints = {}
        self.gate_chain = {}
        for name, cell in self.cells.items():
            library = cell.get("lib")
            if cell["kind"] == "icg":
                missing = [pin for pin in library.enables + [library.clock_pin] if pin not in cell["pins"]]
                if missing:
                    fail(f"{self.path}: clock gate {name} has {missing} unconnected")
                self.endpoints["icg:" + name] = {"kind": "icg", "cell": name,
                                                 "nets": [cell["pins"][pin] for pin in library.enables]}
        for name, cell in self.cells.items():
            library = cell.get("lib")
            if cell["kind"] == "icg":
                gates, root = self.trace_clock(cell["pins"][library.clock_pin], name)
                self.gate_chain[name] = gates
            elif cell["kind"] == "flop":
                if library.data_pin not in cell["pins"] or library.clock_pin not in cell["pins"]:
                    fail(f"{self.path}: register {name} has its data or clock pin unconnected")
                gates, root = self.trace_clock(cell["pins"][library.clock_pin], name)
                key = "reg:" + REGISTER_SUFFIX.sub("", name)
                self.endpoints[key] = {"kind": "reg", "cell": name, "pin": library.data_pin,
                                       "net": cell["pins"][library.data_pin], "gates": gates, "root": root}
            elif cell["kind"] == "macro":
                for pin in library.inputs:
                    if pin not in cell["pins"]:
                        continue
                    if library.pins[pin].get("clock") == "true":
                        gates, root = self.trace_clock(cell["pins"][pin], name)
                        self.endpoints[f"mclk:{name}/{pin}"] = {"kind": "mclk", "cell": name, "pin": pin,
                                                                "gates": gates, "root": root}
                    else:
                        self.endpoints[f"macro:{name}/{pin}"] = {"kind": "macro", "cell": name, "pin": pin,
                                                                 "net": cell["pins"][pin]}
        for bit, direction in self.port_direction.items():
            if direction == "output":
                self.endpoints["out:" + bit] = {"kind": "out", "net": self.net(bit)}

    def levelize(self):
        level = {}
        order = []
        for net, source in self.sources.items():
            level[net] = 0
        for net, driver in self.driver.items():
            if driver[0] == "const":
                level[net] = 0
        pending = {}
        ready = []
        self.comb_cells = []
        for name, cell in self.cells.items():
            if cell["kind"] != "comb":
                continue
            inputs = [cell["pins"][pin] for pin in cell["lib"].inputs if pin in cell["pins"]]
            self.comb_cells.append(name)
            pending[name] = len(inputs)
            if not inputs:
                ready.append(("cell", name))
        waiting = {}
        for name in self.comb_cells:
            cell = self.cells[name]
            for pin in cell["lib"].inputs:
                if pin in cell["pins"]:
                    waiting.setdefault(cell["pins"][pin], []).append(("cell", name))
        for target, source in self.assigns:
            waiting.setdefault(source, []).append(("assign", target))
            pending[("assign", target)] = 1
        known = list(level.keys())
        self.gclk = set()
        for name, cell in self.cells.items():
            if cell["kind"] == "icg":
                net = cell["pins"].get(cell["lib"].gated_pin)
                if net is not None:
                    level[net] = 0
                    self.gclk.add(net)
                    known.append(net)
        for net in known:
            for item in waiting.get(net, []):
                key = item[1] if item[0] == "cell" else item
                pending[key] -= 1
                if pending[key] == 0:
                    ready.append(item)
        cell_level = {}
        while ready:
            item = ready.pop()
            if item[0] == "cell":
                cell = self.cells[item[1]]
                inputs = [cell["pins"][pin] for pin in cell["lib"].inputs if pin in cell["pins"]]
                depth = 1 + max([level[net] for net in inputs], default=0)
                cell_level[item[1]] = depth
                order.append(item)
                outputs = [cell["pins"][pin] for pin in cell["lib"].outputs if pin in cell["pins"]]
            else:
                depth = level[self.assigns_source(item[1])] + 1
                order.append(item)
                outputs = [item[1]]
            for net in outputs:
                level[net] = depth
                for follower in waiting.get(net, []):
                    key = follower[1] if follower[0] == "cell" else follower
                    pending[key] -= 1
                    if pending[key] == 0:
                        ready.append(follower)
        stuck = [key for key, count in pending.items() if count > 0]
        if stuck:
            undriven = set()
            for key in stuck[:2000]:
                if isinstance(key, tuple):
                    nets = [self.assigns_source(key[1])]
                else:
                    cell = self.cells[key]
                    nets = [cell["pins"][pin] for pin in cell["lib"].inputs if pin in cell["pins"]]
                for net in nets:
                    if net not in level and net not in self.driver:
                        undriven.add(self.nets[net])
            if undriven:
                fail(f"{self.path}: {len(undriven)} undriven nets feed logic, for example {sorted(undriven)[:5]}")
            fail(f"{self.path}: combinational loop through {len(stuck)} cells, for example {stuck[:5]}")
        self.level = level
        self.order = order
        self.cell_level = cell_level

    def assigns_source(self, target):
        if not hasattr(self, "_assign_source"):
            self._assign_source = {t: s for t, s in self.assigns}
        return self._assign_source[target]


# random simulation

def source_words(key, seed, words):
    # each word of each source is uniform, mostly 0 (p = 1/8) or mostly 1 (p = 7/8),
    # so that compares and counters near their ends are reached as well
    digest = hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=8).digest()
    generator = np.random.default_rng(int.from_bytes(digest, "little"))
    draws = generator.integers(0, 1 << 64, size=(3, words), dtype=np.uint64, endpoint=False)
    sparse = draws[0] & draws[1] & draws[2]
    dense = draws[0] | draws[1] | draws[2]
    choice = generator.integers(0, 3, size=words)
    return np.where(choice == 0, draws[0], np.where(choice == 1, sparse, dense))


def pattern_words(patterns):
    # counterexamples from the solver, one bit position each, after the random words
    count = (len(patterns) + 63) // 64
    bits = {}
    for position, pattern in enumerate(patterns):
        for key, value in pattern.items():
            if value:
                bits[key] = bits.get(key, 0) | (1 << position)
    known = set(key for pattern in patterns for key in pattern)
    return count, bits, known


def simulate(design, seed, words, patterns=()):
    extra, bits, known = pattern_words(patterns)
    total = words + extra
    values = np.zeros((len(design.nets), total), dtype=np.uint64)
    cache = {}

    def words_of(key):
        if key not in cache:
            row = source_words(key, seed, total)
            if extra and key in known:
                value = bits.get(key, 0)
                row[words:] = np.array([(value >> (64 * index)) & 0xFFFFFFFFFFFFFFFF for index in range(extra)],
                                       dtype=np.uint64)
            cache[key] = row
        return cache[key]

    for net, driver in design.driver.items():
        if driver[0] == "const":
            values[net] = ALL_ONES if driver[1] else NO_BITS
    for net, (key, inverted) in design.sources.items():
        if key == "const":
            values[net] = ALL_ONES if inverted else NO_BITS
            continue
        row = words_of(key)
        values[net] = ~row if inverted else row
    groups = {}
    for item in design.order:
        if item[0] == "cell":
            cell = design.cells[item[1]]
            groups.setdefault((design.cell_level[item[1]], cell["master"]), []).append(item[1])
        else:
            groups.setdefault((design.level[item[1]], "assign"), []).append(item[1])
    for (depth, master) in sorted(groups, key=lambda key: key[0]):
        members = groups[(depth, master)]
        if master == "assign":
            targets = np.array(members)
            sources = np.array([design.assigns_source(target) for target in members])
            values[targets] = values[sources]
            continue
        library = design.liberty.cells[master]
        arguments = []
        for pin in library.inputs:
            nets = [design.cells[name]["pins"].get(pin, -1) for name in members]
            if min(nets) < 0:
                fail(f"{design.path}: input {pin} of a {master} is unconnected")
            arguments.append(values[np.array(nets)])
        for pin, function in library.functions.items():
            outputs = [(position, design.cells[name]["pins"][pin]) for position, name in enumerate(members)
                       if pin in design.cells[name]["pins"]]
            if not outputs:
                continue
            result = np.broadcast_to(function(ALL_ONES, NO_BITS, *arguments), (len(members), total))
            positions = np.array([position for position, _ in outputs])
            values[np.array([net for _, net in outputs])] = result[positions]
    return values, words_of


def enable_words(design, values, gates, enable_override=None):
    words = values.shape[1]
    enable = np.full(words, ALL_ONES, dtype=np.uint64)
    for gate in gates:
        nets = design.endpoints["icg:" + gate]["nets"]
        if enable_override and gate in enable_override:
            term = enable_override[gate]
        else:
            term = np.zeros(words, dtype=np.uint64)
            for net in nets:
                term |= values[net]
        enable &= term
    return enable


def endpoint_words(design, values, words_of, key, enable_override=None):
    endpoint = design.endpoints[key]
    kind = endpoint["kind"]
    if kind == "reg":
        enable = enable_words(design, values, endpoint["gates"], enable_override)
        state = words_of(key)
        return (enable & values[endpoint["net"]]) | (~enable & state)
    if kind == "mclk":
        return enable_words(design, values, endpoint["gates"], enable_override)
    if kind == "icg":
        term = np.zeros(values.shape[1], dtype=np.uint64)
        for net in endpoint["nets"]:
            term |= values[net]
        return term
    return values[endpoint["net"]]


# blif views for the formal checks

class BlifWriter:
    def __init__(self, design, prefix, lines, inputs):
        self.design = design
        self.prefix = prefix
        self.lines = lines
        self.inputs = inputs
        self.written = set()

    def name(self, net):
        return f"{self.prefix}{net}"

    def cone(self, nets):
        design = self.design
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in self.written:
                stack.pop()
                continue
            source = design.sources.get(net)
            driver = design.driver.get(net)
            if source is not None:
                key, inverted = source
                if key == "const":
                    self.lines.append(f".names {self.name(net)}" + ("\n1" if inverted else ""))
                else:
                    self.lines.append(f".names {self.inputs[key]} {self.name(net)}\n{'0' if inverted else '1'} 1")
                self.written.add(net)
                stack.pop()
                continue
            if driver is None:
                fail(f"{design.path}: net {design.nets[net]} has no driver")
            if driver[0] == "const":
                self.lines.append(f".names {self.name(net)}" + ("\n1" if driver[1] else ""))
                self.written.add(net)
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] not in self.written:
                    stack.append(driver[1])
                    continue
                self.lines.append(f".names {self.name(driver[1])} {self.name(net)}\n1 1")
                self.written.add(net)
                stack.pop()
                continue
            cell = design.cells[driver[1]]
            library = cell["lib"]
            if cell["kind"] != "comb":
                fail(f"{design.path}: net {design.nets[net]} is driven by {cell['name']} ({cell['kind']}) in logic")
            inputs = [cell["pins"][pin] for pin in library.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.written]
            if missing:
                stack.extend(missing)
                continue
            count = len(inputs)
            for pin in library.outputs:
                if pin not in cell["pins"]:
                    continue
                output = cell["pins"][pin]
                rows = [format(row, f"0{count}b") + " 1" if count else "1" for row in library.table[pin]]
                header = " ".join([self.name(input_net) for input_net in inputs] + [self.name(output)])
                self.lines.append(f".names {header}" + ("\n" + "\n".join(rows) if rows else ""))
                self.written.add(output)
            stack.pop()

    def enable(self, gates, tag, override=None):
        terms = []
        for gate in gates:
            if override and gate in override:
                terms.append(override[gate])
                continue
            nets = self.design.endpoints["icg:" + gate]["nets"]
            self.cone(nets)
            name = f"{self.prefix}e_{tag}_{len(terms)}"
            rows = "\n".join("-" * position + "1" + "-" * (len(nets) - position - 1) + " 1" for position in range(len(nets)))
            self.lines.append(f".names {' '.join(self.name(net) for net in nets)} {name}\n{rows}")
            terms.append(name)
        name = f"{self.prefix}en_{tag}"
        if terms:
            self.lines.append(f".names {' '.join(terms)} {name}\n{'1' * len(terms)} 1")
        else:
            self.lines.append(f".names {name}\n1")
        return name

    def endpoint(self, key, tag, override=None):
        endpoint = self.design.endpoints[key]
        kind = endpoint["kind"]
        if kind == "reg":
            enable = self.enable(endpoint["gates"], tag, override)
            self.cone([endpoint["net"]])
            name = f"{self.prefix}ns_{tag}"
            self.lines.append(f".names {enable} {self.name(endpoint['net'])} {self.inputs[key]} {name}\n11- 1\n0-1 1")
            return name
        if kind == "mclk":
            return self.enable(endpoint["gates"], tag, override)
        if kind == "icg":
            self.cone(endpoint["nets"])
            nets = endpoint["nets"]
            name = f"{self.prefix}g_{tag}"
            rows = "\n".join("-" * position + "1" + "-" * (len(nets) - position - 1) + " 1" for position in range(len(nets)))
            self.lines.append(f".names {' '.join(self.name(net) for net in nets)} {name}\n{rows}")
            return name
        self.cone([endpoint["net"]])
        return self.name(endpoint["net"])


def source_keys(*designs):
    keys = set()
    for design in designs:
        for key, _ in design.sources.values():
            if key != "const":
                keys.add(key)
        for key, endpoint in design.endpoints.items():
            if endpoint["kind"] == "reg":
                keys.add(key)
    return {key: f"i{index}" for index, key in enumerate(sorted(keys))}


def run_abc(script, timeout, workdir):
    abc = shutil.which("yosys-abc")
    if abc is None:
        fail("formal: yosys-abc is not installed")
    try:
        result = subprocess.run([abc, "-c", script], cwd=workdir, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"formal: yosys-abc ran out of its {timeout} s")
    if result.returncode != 0:
        fail(f"formal: yosys-abc exited with {result.returncode}: {result.stderr.strip()[-400:]}")
    return result.stdout


def prove_pairs(pairs, workdir, timeout, label):
    # pairs: (first design, first writer key, second design, second writer key, inverted);
    # one miter with an output for each pair, fraiged, and an output proven when it becomes constant 0
    if not pairs:
        prove_pairs.last = None
        return set()
    designs = []
    for pair in pairs:
        for design in (pair[0], pair[2]):
            if design not in designs:
                designs.append(design)
    inputs = source_keys(*designs)
    lines = [".model miter", ".inputs " + " ".join(sorted(inputs.values(), key=lambda name: int(name[1:])))]
    outputs = [f"m{index}" for index in range(len(pairs))]
    lines.append(".outputs " + " ".join(outputs))
    writers = {id(design): BlifWriter(design, f"d{position}_", lines, inputs) for position, design in enumerate(designs)}
    for index, (first, first_item, second, second_item, inverted) in enumerate(pairs):
        names = []
        for design, item in ((first, first_item), (second, second_item)):
            writer = writers[id(design)]
            if isinstance(item, tuple):
                names.append(writer.endpoint(item[1], f"p{index}"))
            else:
                writer.cone([item])
                names.append(writer.name(item))
        rows = "10 1\n01 1" if not inverted else "11 1\n00 1"
        lines.append(f".names {names[0]} {names[1]} m{index}\n{rows}")
    lines.append(".end")
    miter = os.path.join(workdir, f"{label}.blif")
    with open(miter, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    reduced = os.path.join(workdir, f"{label}_reduced.blif")
    output = run_abc(f"read_blif {miter}; strash; fraig -C 5000; fraig -C 50000; write_blif {reduced}", timeout, workdir)
    if not os.path.exists(reduced):
        fail(f"formal: yosys-abc wrote no reduced miter for {label}: {output.strip()[-400:]}")
    proven = set()
    constant = parse_constant_outputs(reduced)
    for index, name in enumerate(outputs):
        if constant.get(name) == 0:
            proven.add(index)
    prove_pairs.last = (miter, {name: key for key, name in inputs.items()})
    return proven


def counterexamples(miter, indices, names, workdir, timeout, label):
    # one solver call per miter output: a pattern where it is 1, or proof that there is none
    script = [f"read_blif {miter}", "strash", "&get -n"]
    for position, index in enumerate(indices):
        if position:
            script.append("&put")
        script += [f"cone -a -O {index}", "dsat -C 200000", f"write_cex -n {workdir}/{label}_{index}.cex"]
    for index in indices:
        path = f"{workdir}/{label}_{index}.cex"
        if os.path.exists(path):
            os.remove(path)
    output = run_abc("; ".join(script), timeout, workdir)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", output, re.M)
    if len(verdicts) != len(indices):
        fail(f"formal: expected {len(indices)} solver verdicts for {label}, read {len(verdicts)}")
    results = {}
    for index, verdict in zip(indices, verdicts):
        if verdict == "UNSATISFIABLE":
            results[index] = "equal"
        elif verdict == "SATISFIABLE":
            path = f"{workdir}/{label}_{index}.cex"
            if not os.path.exists(path):
                fail(f"formal: no counterexample written for output {index} of {label}")
            pattern = {}
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"(\S+)@0=([01])$", line.strip())
                    if match and match.group(1) in names:
                        pattern[names[match.group(1)]] = int(match.group(2))
            results[index] = pattern
        else:
            results[index] = "undecided"
    return results


def parse_constant_outputs(path):
    # constant signals of a blif, through buffers and inverters
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    nodes = {}
    for block in text.split(".names")[1:]:
        lines = [line.strip() for line in block.strip().split("\n")]
        lines = [line for line in lines if line and not line.startswith(".")]
        if lines:
            signals = lines[0].split()
            nodes[signals[-1]] = (signals[:-1], lines[1:])
    constant = {}

    def value(signal, depth=0):
        if signal in constant:
            return constant[signal]
        node = nodes.get(signal)
        result = None
        if node is not None and depth < 100:
            inputs, rows = node
            if not inputs:
                result = 1 if rows and rows[0].split()[-1] == "1" else 0
            elif len(inputs) == 1 and rows in (["1 1"], ["0 1"]):
                inner = value(inputs[0], depth + 1)
                if inner is not None:
                    result = inner if rows == ["1 1"] else 1 - inner
        constant[signal] = result
        return result

    for signal in list(nodes):
        value(signal)
    return constant


def check_equivalence(first, second, keys, workdir, timeout, label):
    inputs = source_keys(first, second)
    paths = []
    for position, design in enumerate((first, second)):
        lines = [".model check", ".inputs " + " ".join(sorted(inputs.values(), key=lambda name: int(name[1:]))),
                 ".outputs " + " ".join(f"o{index}" for index in range(len(keys)))]
        writer = BlifWriter(design, "n", lines, inputs)
        for index, key in enumerate(keys):
            name = writer.endpoint(key, str(index))
            lines.append(f".names {name} o{index}\n1 1")
        lines.append(".end")
        path = os.path.join(workdir, f"{label}_{position}.blif")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        paths.append(path)
    output = run_abc(f"cec -T {timeout} -C 100000 {paths[0]} {paths[1]}", timeout + 60, workdir)
    if "Networks are equivalent" not in output:
        fail(f"formal: {label} not proven: {output.strip()[-600:]}")
    return output.strip().split("\n")[-1]


# patch construction

def read_dont_use(makefile):
    with open(makefile) as handle:
        for line in handle:
            match = re.match(r"\s*DONT_USE_CELLS\s*:?=\s*(.*)", line)
            if match:
                return match.group(1).split()
    fail(f"no DONT_USE_CELLS in {makefile}")


def signature_index(base, base_values):
    rows = {}
    for net in range(len(base.nets)):
        if net in base.gclk or base.driver.get(net) is None:
            continue
        rows.setdefault(base_values[net].tobytes(), []).append(net)
    return rows


class PatchBuilder:
    def __init__(self, base, revision, base_values, revision_values, name, dont_use, banned, placement):
        self.base = base
        self.revision = revision
        self.base_values = base_values
        self.revision_values = revision_values
        self.prefix = name
        self.dont_use = dont_use
        self.banned = banned
        self.placement = placement
        self.cells = []
        self.new_nets = []
        self.memo = {}
        self.cuts = []
        self.inverters = {}
        self.flop_nets = {}
        self.index = {}
        self.by_signature = signature_index(base, base_values)
        self.copied = {}
        self.aliases = []
        self.excluded = set()
        self.base_sources = {}
        for net, (key, inverted) in base.sources.items():
            self.base_sources.setdefault(key, {})[inverted] = net

    def fresh(self, kind):
        self.index[kind] = self.index.get(kind, 0) + 1
        return f"{self.prefix}_{kind}{self.index[kind]}"

    def new_net(self):
        name = self.fresh("n")
        self.new_nets.append(name)
        return name

    def rank(self, net, revision_net):
        base = self.base
        driver = base.driver.get(net)
        kind = driver[0]
        if kind == "cell":
            cell = base.cells[driver[1]]
            library = cell["lib"]
            if cell["kind"] == "comb" and not library.inputs:
                order = 3
            elif cell["kind"] == "comb" and len(library.inputs) > 1:
                order = 0
            else:
                order = 1
        else:
            order = 2
        same_name = 0 if base.nets[net] == self.revision.nets[revision_net] else 1
        distance = 0.0
        if self.placement and self.anchor is not None and kind == "cell" and driver[1] in self.placement:
            x, y = self.placement[driver[1]]
            distance = abs(x - self.anchor[0]) + abs(y - self.anchor[1])
        return (same_name, order, distance, base.nets[net])

    def candidates(self, revision_net, inverted):
        row = self.revision_values[revision_net]
        key = (~row if inverted else row).tobytes()
        if revision_net in self.banned:
            return []
        found = [net for net in self.by_signature.get(key, []) if net not in self.excluded]
        return sorted(found, key=lambda net: self.rank(net, revision_net))

    def informative(self, revision_net):
        row = self.revision_values[revision_net]
        return 0 < popcount(row) < row.size * 64

    def map_net(self, revision_net):
        # base net name for the function of a revision net, copying only the logic that the base lacks
        revision = self.revision
        stack = [revision_net]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            source = revision.sources.get(net)
            if source is not None and source[0] != "const" and source[0].startswith("reg:") and source[0] in self.flop_nets:
                qn = self.flop_nets[source[0]]
                self.memo[net] = qn if source[1] else self.invert_new(qn)
                stack.pop()
                continue
            if source is not None and source[0] != "const":
                # registers, memory outputs and ports map by name, not by signature
                polarities = self.base_sources.get(source[0])
                if not polarities:
                    fail(f"no base net carries {source[0]} (revision net {revision.nets[net]})")
                if source[1] in polarities:
                    self.memo[net] = self.base.nets[polarities[source[1]]]
                else:
                    self.memo[net] = self.invert_base(polarities[not source[1]], net, proven=True)
                stack.pop()
                continue
            driver = revision.driver.get(net)
            if driver is not None and driver[0] == "port":
                if driver[1] not in self.base.net_index or self.base.port_direction.get(driver[1]) != "input":
                    fail(f"the revision reads the port {driver[1]}, which is no input of the base")
                self.memo[net] = driver[1]
                stack.pop()
                continue
            if driver is not None and driver[0] == "const":
                found = [candidate for candidate in self.candidates(net, False)
                         if self.base.driver[candidate][0] == "cell" and not self.base.cells[self.base.driver[candidate][1]]["lib"].inputs]
                if found:
                    self.memo[net] = self.base.nets[found[0]]
                else:
                    self.memo[net] = self.tie(driver[1])
                stack.pop()
                continue
            matched = None
            # a copy made for an earlier target may already compute this function
            earlier = self.copied.get(self.revision_values[net].tobytes())
            if earlier and net not in self.banned and self.informative(net):
                self.memo[net] = earlier[0]
                self.aliases.append((net, earlier[1]))
                stack.pop()
                continue
            if self.informative(net):
                exact = self.candidates(net, False)
                if exact:
                    matched = self.base.nets[exact[0]]
                    self.cuts.append((net, exact[0], False))
                else:
                    complement = self.candidates(net, True)
                    if complement:
                        matched = self.invert_base(complement[0], net)
            if matched is not None:
                self.memo[net] = matched
                stack.pop()
                continue
            if driver is None:
                fail(f"revision net {revision.nets[net]} has no driver")
            if driver[0] == "assign":
                if driver[1] not in self.memo:
                    stack.append(driver[1])
                    continue
                self.memo[net] = self.memo[driver[1]]
                stack.pop()
                continue
            cell = revision.cells[driver[1]]
            if cell["kind"] != "comb":
                fail(f"revision net {revision.nets[net]} is driven by {cell['name']} ({cell['kind']}), which cannot be copied")
            library = cell["lib"]
            inputs = [cell["pins"][pin] for pin in library.inputs]
            missing = [input_net for input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            pins = {pin: self.memo[cell["pins"][pin]] for pin in library.inputs}
            for pin in library.outputs:
                if pin in cell["pins"]:
                    output = self.new_net()
                    pins[pin] = output
                    self.memo[cell["pins"][pin]] = output
                    self.copied.setdefault(self.revision_values[cell["pins"][pin]].tobytes(), (output, cell["pins"][pin]))
            self.cells.append({"name": self.fresh("c"), "master": self.usable_master(cell["master"]), "pins": pins,
                               "copy_of": cell["name"]})
            stack.pop()
        return self.memo[revision_net]

    def invert_base(self, base_net, revision_net, proven=False):
        if not proven:
            self.cuts.append((revision_net, base_net, True))
        if base_net not in self.inverters:
            output = self.new_net()
            self.cells.append({"name": self.fresh("c"), "master": self.usable_master("INVx1_ASAP7_75t_L"),
                               "pins": {"A": self.base.nets[base_net], "Y": output}})
            self.inverters[base_net] = output
        return self.inverters[base_net]

    def invert_new(self, net):
        output = self.new_net()
        self.cells.append({"name": self.fresh("c"), "master": self.usable_master("INVx1_ASAP7_75t_L"),
                           "pins": {"A": net, "Y": output}})
        return output

    def tie(self, value):
        output = self.new_net()
        master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
        library = self.base.liberty.cell(master)
        self.cells.append({"name": self.fresh("c"), "master": self.usable_master(master),
                           "pins": {library.outputs[0]: output}})
        return output

    def banned_master(self, master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in self.dont_use)

    def usable_master(self, master):
        if not self.banned_master(master):
            return master
        liberty = self.base.liberty
        library = liberty.cell(master)
        suffix = master.rsplit("_", 1)[-1]
        options = []
        for name, other in liberty.cells.items():
            if other.kind != "comb" or self.banned_master(name) or not name.endswith("_" + suffix):
                continue
            if other.inputs == library.inputs and other.outputs == library.outputs and other.table == library.table:
                options.append(name)
        if not options:
            fail(f"master {master} is in DONT_USE_CELLS and has no usable equivalent")
        return sorted(options, key=lambda name: (len(name), name))[0]

    def fold(self, enable_net, data_net, qn_net):
        # a register without its clock gate loads D when enabled and its own state otherwise: D = E*D + !(E + QN)
        hold = self.new_net()
        self.cells.append({"name": self.fresh("c"), "master": self.usable_master("NOR2x1_ASAP7_75t_L"),
                           "pins": {"A": enable_net, "B": qn_net, "Y": hold}})
        folded = self.new_net()
        self.cells.append({"name": self.fresh("c"), "master": self.usable_master("AO21x1_ASAP7_75t_L"),
                           "pins": {"A1": enable_net, "A2": data_net, "B": hold, "Y": folded}})
        return folded

    def enable_net(self, gates):
        # one net for the conjunction of the revision's clock gate enables
        terms = []
        for gate in gates:
            nets = self.revision.endpoints["icg:" + gate]["nets"]
            mapped = [self.map_net(net) for net in nets if self.revision_values[net].any()]
            if not mapped:
                continue
            term = mapped[0]
            for other in mapped[1:]:
                output = self.new_net()
                self.cells.append({"name": self.fresh("c"), "master": self.usable_master("OR2x2_ASAP7_75t_L"),
                                   "pins": {"A": term, "B": other, "Y": output}})
                term = output
            terms.append(term)
        if not terms:
            return None
        result = terms[0]
        for other in terms[1:]:
            output = self.new_net()
            self.cells.append({"name": self.fresh("c"), "master": self.usable_master("AND2x2_ASAP7_75t_L"),
                               "pins": {"A": result, "B": other, "Y": output}})
            result = output
        return result


class Overlay:
    def __init__(self, values, rows=None):
        self.values = values
        self.rows = rows if rows is not None else {}
        self.shape = values.shape

    def __getitem__(self, net):
        row = self.rows.get(net)
        return self.values[net] if row is None else row


def popcount(row):
    return int(np.bitwise_count(row).sum())


def rewired_fanout(design, net, loads):
    if loads is None:
        return fanout_nets(design, net)
    nets = set()
    for name, _ in loads:
        cell = design.cells[name]
        if cell["kind"] == "comb":
            for output in cell["lib"].outputs:
                if output in cell["pins"]:
                    nets |= fanout_nets(design, cell["pins"][output])
    return nets


def fanout_nets(design, net):
    nets = {net}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, _ in design.loads.get(current, []):
            if name == "assign":
                continue
            cell = design.cells[name]
            if cell["kind"] != "comb":
                continue
            for output in cell["lib"].outputs:
                following = cell["pins"].get(output)
                if following is not None and following not in nets:
                    nets.add(following)
                    stack.append(following)
    return nets


class SubstitutionSearch:
    # rewire a base net to a revision function where that makes the changed endpoints right
    # and leaves every other endpoint alone, so that the logic behind it is kept
    def __init__(self, base, revision, base_values, base_words, revision_values, revision_words, classes,
                 matched, limit_cone=4000):
        self.base = base
        self.revision = revision
        self.base_values = base_values
        self.base_words = base_words
        self.revision_values = revision_values
        self.revision_words = revision_words
        self.limit_cone = limit_cone
        self.changed = sorted(key for key in classes["changed"] if base.endpoints[key]["kind"] in ("reg", "macro", "out"))
        self.target = {key: endpoint_words(revision, revision_values, revision_words, key) for key in self.changed}
        self.readers = {}
        for key, endpoint in base.endpoints.items():
            nets = []
            if endpoint["kind"] in ("reg", "macro", "out"):
                nets.append(endpoint["net"]) if "net" in endpoint else None
            for gate in endpoint.get("gates", []):
                nets.extend(base.endpoints["icg:" + gate]["nets"])
            if endpoint["kind"] == "icg":
                nets.extend(endpoint["nets"])
            for net in nets:
                self.readers.setdefault(net, set()).add(key)
        self.overlay = Overlay(base_values)
        self.distance = {key: popcount(endpoint_words(base, self.overlay, base_words, key) ^ self.target[key])
                         for key in self.changed}
        self.matched = matched
        self.cones = {}
        self.copies = {}
        self.copied = set()
        self.rewired = set()

    def copy_cone(self, revision_net):
        # revision gates that a copy of this net needs, up to nets that the base already has
        if revision_net in self.copies:
            return self.copies[revision_net]
        revision = self.revision
        cells = set()
        stack = [revision_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = revision.driver.get(net)
            if net in revision.sources or driver is None or driver[0] != "cell":
                continue
            row = self.revision_values[net]
            if net != revision_net and (row.tobytes() in self.matched or (~row).tobytes() in self.matched):
                continue
            cell = revision.cells[driver[1]]
            if cell["kind"] != "comb" or cell["name"] in cells:
                continue
            cells.add(cell["name"])
            stack.extend(cell["pins"][pin] for pin in cell["lib"].inputs)
        self.copies[revision_net] = cells
        return cells

    def cost(self, revision_net):
        return len(self.copy_cone(revision_net) - self.copied)

    def fanout(self, net):
        if net in self.cones:
            return self.cones[net]
        base = self.base
        cells = []
        nets = {net}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            for name, pin in base.loads.get(current, []):
                if name == "assign" or name in seen:
                    continue
                cell = base.cells[name]
                if cell["kind"] != "comb":
                    continue
                seen.add(name)
                cells.append(name)
                if len(cells) > self.limit_cone:
                    self.cones[net] = None
                    return None
                for output in cell["lib"].outputs:
                    if output in cell["pins"] and cell["pins"][output] not in nets:
                        nets.add(cell["pins"][output])
                        stack.append(cell["pins"][output])
        cells.sort(key=lambda name: base.cell_level[name])
        self.cones[net] = (cells, nets)
        return self.cones[net]

    def safe_loads(self, net):
        # loads of a net whose fan-out reaches changed endpoints only
        safe = []
        for name, pin in self.base.loads.get(net, []):
            if name == "assign":
                return []
            cell = self.base.cells[name]
            if cell["kind"] != "comb":
                keys = self.readers.get(net, set())
                if keys and keys <= set(self.distance):
                    safe.append((name, pin))
                continue
            outputs = [cell["pins"][output] for output in cell["lib"].outputs if output in cell["pins"]]
            reached = set()
            for output in outputs:
                cone = self.fanout(output)
                if cone is None:
                    reached = None
                    break
                for following in cone[1]:
                    reached |= self.readers.get(following, set())
            if reached and reached <= set(self.distance):
                safe.append((name, pin))
        return safe

    def trial(self, net, row, loads=None):
        if loads is None:
            cone = self.fanout(net)
            if cone is None:
                return None
            cells, nets = cone
            overrides = {}
        else:
            cells, nets, overrides = [], set(), {}
            for name, pin in loads:
                overrides[(name, pin)] = row
                cell = self.base.cells[name]
                if cell["kind"] != "comb":
                    continue
                cells.append(name)
                for output in cell["lib"].outputs:
                    if output in cell["pins"]:
                        cone = self.fanout(cell["pins"][output])
                        if cone is None:
                            return None
                        cells.extend(cone[0])
                        nets |= cone[1]
            cells = sorted(set(cells), key=lambda name: self.base.cell_level[name])
        overlay = Overlay(self.base_values, dict(self.overlay.rows))
        if loads is None:
            overlay.rows[net] = row
        for name in cells:
            cell = self.base.cells[name]
            library = cell["lib"]
            arguments = [overrides.get((name, pin), overlay[cell["pins"][pin]]) for pin in library.inputs]
            for pin, function in library.functions.items():
                output = cell["pins"].get(pin)
                # a net rewired earlier keeps its revision function, whatever its old driver computes
                if output is not None and output not in self.rewired and output != net:
                    overlay.rows[output] = function(ALL_ONES, NO_BITS, *arguments)
        touched = set()
        for current in nets:
            touched.update(self.readers.get(current, ()))
        if loads is not None:
            touched.update(self.readers.get(net, ()) if any(self.base.cells[name]["kind"] != "comb"
                                                             for name, _ in loads) else ())
        gain = 0
        distances = {}
        for key in touched:
            after = endpoint_words(self.base, overlay, self.base_words, key)
            if key in self.distance:
                distances[key] = popcount(after ^ self.target[key])
                gain += self.distance[key] - distances[key]
            elif not np.array_equal(after, endpoint_words(self.base, Overlay(self.base_values), self.base_words, key)):
                return "broken"
        return gain, distances, overlay

    def run(self, candidates, rounds=60):
        # lazy greedy on the drop in distance to the revision over the changed endpoints
        import heapq
        queue = []
        for order, (revision_net, options) in enumerate(candidates):
            for base_net, inverted in options:
                heapq.heappush(queue, (-float("inf"), order, base_net, revision_net, inverted))
        accepted = []
        used = set()
        while queue and len(accepted) < rounds and any(self.distance.values()):
            bound, order, base_net, revision_net, inverted = heapq.heappop(queue)
            if base_net in used:
                continue
            row = self.revision_values[revision_net]
            loads = None
            result = self.trial(base_net, ~row if inverted else row)
            if result == "broken":
                loads = self.safe_loads(base_net)
                result = self.trial(base_net, ~row if inverted else row, loads) if loads else None
            if result is None or result == "broken" or result[0] <= 0:
                continue
            score = result[0] / (1 + self.cost(revision_net) + (1 if inverted else 0))
            if queue and -score > queue[0][0]:
                heapq.heappush(queue, (-score, order, base_net, revision_net, inverted))
                continue
            gain, distances, overlay = result
            self.overlay = overlay
            self.distance.update(distances)
            self.copied |= self.copy_cone(revision_net)
            if loads is None:
                self.rewired.add(base_net)
            used.add(base_net)
            accepted.append((base_net, revision_net, inverted, loads))
        return accepted


def substitution_candidates(base, revision, base_values, revision_values, classes, by_signature, limit=6):
    # revision nets of new function in the changed cones, each with the base nets nearest to it
    stack = []
    for key in classes["changed"]:
        endpoint = revision.endpoints.get(key)
        if endpoint is None:
            continue
        if "net" in endpoint:
            stack.append(endpoint["net"])
    for key in classes["new"]:
        stack.append(revision.endpoints[key]["net"])
    seen = set()
    fresh = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in revision.sources or revision.driver.get(net, ("none",))[0] != "cell":
            continue
        row = revision_values[net]
        if row.tobytes() in by_signature or (~row).tobytes() in by_signature:
            continue
        fresh.append(net)
        cell = revision.cells[revision.driver[net][1]]
        if cell["kind"] != "comb":
            continue
        for pin in cell["lib"].inputs:
            stack.append(cell["pins"][pin])
    base_cone = set()
    stack = []
    for key in classes["changed"]:
        endpoint = base.endpoints[key]
        if "net" in endpoint:
            stack.append(endpoint["net"])
    while stack:
        net = stack.pop()
        if net in base_cone:
            continue
        base_cone.add(net)
        driver = base.driver.get(net)
        if driver is None or driver[0] != "cell":
            continue
        cell = base.cells[driver[1]]
        if cell["kind"] != "comb" or not cell["lib"].inputs:
            continue
        for pin in cell["lib"].inputs:
            stack.append(cell["pins"][pin])
    usable = sorted(net for net in base_cone
                    if base.driver.get(net, ("none",))[0] == "cell"
                    and base.cells[base.driver[net][1]]["kind"] == "comb"
                    and base.cells[base.driver[net][1]]["lib"].inputs
                    and base.port_direction.get(base.nets[net]) != "output"
                    and all(name != "assign" for name, _ in base.loads.get(net, [])))
    if not usable or not fresh:
        return []
    matrix = base_values[np.array(usable)]
    total = matrix.shape[1] * 64
    result = []
    for net in sorted(fresh, key=lambda net: revision.level.get(net, 0)):
        row = revision_values[net]
        distance = np.bitwise_count(matrix ^ row).sum(axis=1)
        options = []
        for position in np.argsort(distance)[:limit]:
            if distance[position] < total // 5:
                options.append((usable[position], False))
        for position in np.argsort(total - distance)[:limit // 2]:
            if total - distance[position] < total // 5:
                options.append((usable[position], True))
        if options:
            result.append((net, options))
    return result


def load_placement(path):
    # a DEF (its COMPONENTS) or lines of instance name and location in um
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the placement {path}: {error.strerror}")
    placement = {}
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            fail(f"{path}: DEF without UNITS DISTANCE MICRONS")
        scale = float(units.group(1))
        section = text[text.index("COMPONENTS"):]
        section = section[:section.index("END COMPONENTS")]
        for entry in section.split(";")[1:]:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                placement[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
        if not placement:
            fail(f"{path}: no placed component in the DEF")
        return placement
    for number, line in enumerate(text.split("\n"), 1):
        parts = line.split()
        if not parts:
            continue
        if len(parts) < 3:
            fail(f"{path}:{number}: cannot parse placement line")
        try:
            placement[re.sub(r"\\(.)", r"\1", parts[0])] = (float(parts[1]), float(parts[2]))
        except ValueError:
            fail(f"{path}:{number}: cannot parse placement line")
    return placement


def build_patch(args, base, revision, base_values, revision_values, revision_words, classes, dont_use,
                banned, placement, substitutions=(), fixed=(), rewired_values=None):
    builder = PatchBuilder(base, revision, base_values, revision_values, args.name, dont_use, banned, placement)
    builder.anchor = None
    flops = []
    reconnect = []

    new_registers = sorted(classes["new"])
    for key in new_registers:
        qn = builder.new_net()
        builder.flop_nets[key] = qn
    icg_override = {}

    # clock gates whose enable changed
    for key in sorted(k for k in classes["changed"] if k.startswith("icg:")):
        gate = base.endpoints[key]["cell"]
        revision_gate = revision.endpoints[key]
        enables = base.cells[gate]["lib"].enables
        functional = [pin for pin in enables if not base.cells[gate]["lib"].pins[pin].get("clock_gate_test_pin")]
        if len(functional) != 1:
            fail(f"clock gate {gate} has no single functional enable pin")
        revision_library = revision.cells[revision_gate["cell"]]["lib"]
        revision_enable = [revision.cells[revision_gate["cell"]]["pins"][pin] for pin in revision_library.enables
                           if not revision_library.pins[pin].get("clock_gate_test_pin")]
        net = builder.map_net(revision_enable[0])
        reconnect.append({"inst": gate, "pin": functional[0], "net": net})
        icg_override[gate] = endpoint_words(revision, revision_values, revision_words, key)

    # rewired base nets: their fan-out keeps its old logic and sees the revision's function
    builder.costs = []

    def loads_of(substitution):
        base_net, _, _, loads = substitution
        return base.loads.get(base_net, []) if loads is None else loads

    def terminal(substitution):
        return all(name != "assign" and base.cells[name]["kind"] != "comb" for name, _ in loads_of(substitution))

    def rewire(substitution):
        base_net, revision_net, inverted, _ = substitution
        before = len(builder.cells)
        net = builder.map_net(revision_net)
        builder.costs.append((len(builder.cells) - before, f"rewire {base.nets[base_net]}"))
        if inverted:
            net = builder.invert_new(net)
        for name, pin in loads_of(substitution):
            reconnect.append({"inst": name, "pin": pin, "net": net})

    # a rewire's copy may read the fan-out of earlier rewires at its new value, but never
    # its own or a later one's fan-out, which would close a loop, nor a rewired net itself,
    # whose old driver stays for the loads that keep it
    ordered = [item for item in substitutions if not terminal(item)] + [item for item in substitutions if terminal(item)]
    rewired = {item[0] for item in substitutions if item[3] is None}
    cones = [rewired_fanout(base, item[0], item[3]) for item in ordered]
    if substitutions and rewired_values is not None:
        builder.by_signature = signature_index(base, rewired_values)
    for position, substitution in enumerate(ordered):
        builder.excluded = set(rewired)
        for cone in cones[position:]:
            builder.excluded |= cone
        rewire(substitution)
    builder.excluded = set(rewired)

    # registers, memory inputs and outputs whose function changed
    changed = sorted(k for k in classes["changed"] if not k.startswith("icg:") and k not in fixed)
    for key in changed:
        endpoint = base.endpoints[key]
        revision_endpoint = revision.endpoints[key]
        kind = endpoint["kind"]
        if kind == "mclk":
            if np.array_equal(enable_words(base, base_values, endpoint["gates"], icg_override),
                              enable_words(revision, revision_values, revision_endpoint["gates"])):
                continue
            fail(f"the clock enable of {key[5:]} changed beyond its clock gates")
        if placement and endpoint.get("cell") in placement:
            builder.anchor = placement[endpoint["cell"]]
        else:
            builder.anchor = None
        if kind == "reg":
            base_enable = enable_words(base, base_values, endpoint["gates"], icg_override)
            revision_enable = enable_words(revision, revision_values, revision_endpoint["gates"])
            same_enable = np.array_equal(base_enable, revision_enable)
            regated = any(gate in icg_override for gate in endpoint["gates"])
            if regated and same_enable and np.array_equal(base_values[endpoint["net"]],
                                                          revision_values[revision_endpoint["net"]]):
                continue
            before = len(builder.cells)
            data = builder.map_net(revision_endpoint["net"])
            builder.costs.append((len(builder.cells) - before, key))
            if not same_enable:
                if np.any(revision_enable & ~base_enable):
                    fail(f"register {endpoint['cell']} loads in the revision where its base clock gate is off")
                qn_pin = [pin for pin, inverted in base.cells[endpoint["cell"]]["lib"].output_polarity.items() if inverted]
                if not qn_pin or qn_pin[0] not in base.cells[endpoint["cell"]]["pins"]:
                    fail(f"register {endpoint['cell']} has no inverted output to fold its enable with")
                qn = base.nets[base.cells[endpoint["cell"]]["pins"][qn_pin[0]]]
                enable = builder.enable_net(revision_endpoint["gates"])
                data = builder.fold(enable, data, qn)
            if data != base.nets[endpoint["net"]]:
                reconnect.append({"inst": endpoint["cell"], "pin": endpoint["pin"], "net": data})
        elif kind == "macro":
            reconnect.append({"inst": endpoint["cell"], "pin": endpoint["pin"],
                              "net": builder.map_net(revision_endpoint["net"])})
        elif kind == "out":
            net = endpoint["net"]
            driver = base.driver.get(net)
            if driver is None or driver[0] != "cell":
                fail(f"output {key[4:]} changed and is not driven by a cell in the base")
            cell = base.cells[driver[1]]
            library = cell["lib"]
            if cell["kind"] != "comb" or len(library.inputs) != 1 or library.table[driver[2]] != [1]:
                fail(f"output {key[4:]} changed and its base driver {cell['name']} is no buffer")
            reconnect.append({"inst": cell["name"], "pin": library.inputs[0],
                              "net": builder.map_net(revision_endpoint["net"])})

    # new registers
    gate_enables = {}
    for key, endpoint in base.endpoints.items():
        if endpoint["kind"] == "icg":
            gate = endpoint["cell"]
            words = enable_words(base, base_values, [gate] + base.gate_chain.get(gate, []), icg_override)
            gate_enables.setdefault(words.tobytes(), []).append(gate)
    for key in new_registers:
        endpoint = revision.endpoints[key]
        cell = revision.cells[endpoint["cell"]]
        master = re.sub(r"^DFFHQNx", "SDFHx", cell["master"])
        if base.liberty.cell(master) is None or base.liberty.cell(master).kind != "flop":
            master = "SDFHx1_ASAP7_75t_" + cell["master"].rsplit("_", 1)[-1]
        if base.liberty.cell(master) is None:
            fail(f"no scan flop for the new register {endpoint['cell']} ({cell['master']})")
        qn = builder.flop_nets[key]
        clock = {"kind": "free"}
        before = len(builder.cells)
        data = builder.map_net(endpoint["net"])
        builder.costs.append((len(builder.cells) - before, key))
        if endpoint["gates"]:
            words = enable_words(revision, revision_values, endpoint["gates"])
            gates = gate_enables.get(words.tobytes(), [])
            preferred = [gate for gate in gates if gate == endpoint["gates"][0]] + sorted(gates)
            if preferred:
                clock = {"kind": "gated", "icg": preferred[0]}
            else:
                enable = builder.enable_net(endpoint["gates"])
                if enable is not None:
                    data = builder.fold(enable, data, qn)
        flops.append({"name": endpoint["cell"], "master": master, "D": data, "QN": qn, "clock": clock, "near": []})
    unique = {}
    for item in reconnect:
        unique[(item["inst"], item["pin"])] = item
    reconnect = list(unique.values())
    return builder, flops, reconnect, icg_override


def sweep(base, builder, flops, reconnect):
    current = {}
    for item in reconnect:
        current[(item["inst"], item["pin"])] = item["net"]
    loads = {}
    for net, items in base.loads.items():
        loads[base.nets[net]] = len(items)
    lost = []
    for item in reconnect:
        net = base.cells[item["inst"]]["pins"].get(item["pin"])
        if net is not None:
            loads[base.nets[net]] -= 1
            lost.append(base.nets[net])
        loads[item["net"]] = loads.get(item["net"], 0) + 1
    for cell in builder.cells:
        library = base.liberty.cell(cell["master"])
        for pin, name in cell["pins"].items():
            if pin in library.inputs:
                loads[name] = loads.get(name, 0) + 1
    for flop in flops:
        loads[flop["D"]] = loads.get(flop["D"], 0) + 1
    removed = []
    removed_set = set()
    stack = list(lost)
    while stack:
        name = stack.pop()
        if loads.get(name, 0) > 0 or base.port_direction.get(name) == "output" or name not in base.net_index:
            continue
        driver = base.driver.get(base.net_index[name])
        if driver is None or driver[0] != "cell":
            continue
        cell = base.cells[driver[1]]
        if cell["kind"] != "comb" or cell["name"] in removed_set:
            continue
        outputs = [base.nets[cell["pins"][pin]] for pin in cell["lib"].outputs if pin in cell["pins"]]
        if any(loads.get(output, 0) > 0 or base.port_direction.get(output) == "output" for output in outputs):
            continue
        removed.append(cell["name"])
        removed_set.add(cell["name"])
        for pin in cell["lib"].inputs:
            if pin in cell["pins"]:
                input_name = current.get((cell["name"], pin), base.nets[cell["pins"][pin]])
                loads[input_name] -= 1
                stack.append(input_name)
    # new gates whose every load went with the swept cells
    while True:
        dead = [cell for cell in builder.cells
                if all(loads.get(net, 0) == 0 for pin, net in cell["pins"].items()
                       if pin in base.liberty.cell(cell["master"]).outputs)]
        if not dead:
            break
        for cell in dead:
            builder.cells.remove(cell)
            library = base.liberty.cell(cell["master"])
            for pin, net in cell["pins"].items():
                if pin in library.outputs:
                    if net in builder.new_nets:
                        builder.new_nets.remove(net)
                else:
                    loads[net] -= 1
    return removed


def near_instances(base, builder, flops, reconnect, removed=()):
    # base cells on either side of each new flop: drivers of its cut nets and the pins fed from its output
    driven_by = {}
    for cell in builder.cells:
        library = base.liberty.cell(cell["master"])
        for pin in library.outputs:
            if pin in cell["pins"]:
                driven_by[cell["pins"][pin]] = cell
    readers = {}
    for cell in builder.cells:
        library = base.liberty.cell(cell["master"])
        for pin in library.inputs:
            readers.setdefault(cell["pins"].get(pin), []).append(cell)
    for flop in flops:
        near = []
        ports = []
        stack = [flop["D"]]
        seen = set()
        while stack and len(near) < 6:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in driven_by:
                cell = driven_by[net]
                library = base.liberty.cell(cell["master"])
                stack.extend(cell["pins"][pin] for pin in library.inputs if pin in cell["pins"])
            elif net in base.net_index:
                driver = base.driver.get(base.net_index[net])
                if driver and driver[0] == "cell" and driver[1] not in near:
                    near.append(driver[1])
                elif driver and driver[0] == "port":
                    ports.append(base.net_index[net])
        reached = {flop["QN"]}
        stack = [flop["QN"]]
        while stack:
            net = stack.pop()
            for cell in readers.get(net, []):
                library = base.liberty.cell(cell["master"])
                for pin in library.outputs:
                    output = cell["pins"].get(pin)
                    if output and output not in reached:
                        reached.add(output)
                        stack.append(output)
        for item in reconnect:
            if item["net"] in reached and item["inst"] not in near and len(near) < 10:
                near.append(item["inst"])
        if flop["clock"]["kind"] == "gated" and not near:
            near.append(flop["clock"]["icg"])
        # a flop fed from ports alone goes beside the other readers of those ports
        for net in ports:
            for name, _ in base.loads.get(net, []):
                if len(near) < 4 and name != "assign" and name not in removed and name not in near:
                    near.append(name)
        flop["near"] = near


# patch application in memory and its check

def apply_patch(base, patch, liberty, dont_use, scan_enable):
    patched = Design.__new__(Design)
    patched.label = "patched"
    patched.path = base.path + " (patched)"
    patched.liberty = liberty
    patched.constants = base.constants
    patched.nets = list(base.nets)
    patched.net_index = dict(base.net_index)
    patched.port_direction = dict(base.port_direction)
    patched.port_order = list(base.port_order)
    patched.assigns = list(base.assigns)
    patched.cells = {name: dict(cell, pins=dict(cell["pins"])) for name, cell in base.cells.items()}
    for name in patch["remove"]:
        if name not in patched.cells:
            fail(f"patch: removed instance {name} is not in the base")
        if patched.cells[name]["kind"] != "comb":
            fail(f"patch: removed instance {name} is a {patched.cells[name]['kind']}, not a gate")
        del patched.cells[name]
    for name in patch["nets"]:
        if name in patched.net_index:
            fail(f"patch: new net {name} exists in the base")
        patched.net(name)
    for cell in patch["cells"]:
        if any(fnmatch.fnmatchcase(cell["master"], pattern) for pattern in dont_use):
            fail(f"patch: cell {cell['name']} uses {cell['master']}, which is in DONT_USE_CELLS")
        library = liberty.cell(cell["master"])
        if library is None or library.kind != "comb":
            fail(f"patch: cell {cell['name']} has no combinational master {cell['master']}")
        if set(cell["pins"]) - set(library.pins) or set(library.inputs) - set(cell["pins"]):
            fail(f"patch: pins of {cell['name']} do not match {cell['master']}")
        for pin, net in cell["pins"].items():
            if net not in patched.net_index:
                fail(f"patch: cell {cell['name']} pin {pin} names the unknown net {net}")
        patched.add_cell(cell["name"], cell["master"], {pin: [net] for pin, net in cell["pins"].items()}, "patch")
    for flop in patch["flops"]:
        library = liberty.cell(flop["master"])
        if library is None or library.kind != "flop" or not re.match(r"SDFHx\d", flop["master"]):
            fail(f"patch: flop {flop['name']} has no scan flop master {flop['master']}")
        for net in (flop["D"], flop["QN"]):
            if net not in patched.net_index:
                fail(f"patch: flop {flop['name']} names the unknown net {net}")
        clock = flop["clock"]
        if clock["kind"] == "gated":
            gate = patched.cells.get(clock.get("icg"))
            if gate is None or gate["kind"] != "icg":
                fail(f"patch: flop {flop['name']} is gated by {clock.get('icg')}, which is no clock gate of the base")
            clock_net = gate["pins"][gate["lib"].gated_pin]
            clock_name = patched.nets[clock_net]
        elif clock["kind"] == "free":
            clock_name = "eco_free_clock"
        else:
            fail(f"patch: flop {flop['name']} has clock kind {clock['kind']}")
        connections = {"CLK": [clock_name], "D": [flop["D"]], "QN": [flop["QN"]], "SE": [scan_enable], "SI": ["1'b0"]}
        patched.net("1'b0")
        patched.net(clock_name)
        patched.add_cell(flop["name"], flop["master"], connections, "patch")
    for item in patch["reconnect"]:
        cell = patched.cells.get(item["inst"])
        if cell is None:
            fail(f"patch: reconnected instance {item['inst']} is not in the patched netlist")
        if item["pin"] not in cell["lib"].pins:
            fail(f"patch: {item['inst']} has no pin {item['pin']}")
        if item["net"] not in patched.net_index:
            fail(f"patch: reconnection of {item['inst']}/{item['pin']} names the unknown net {item['net']}")
        cell["pins"][item["pin"]] = patched.net_index[item["net"]]
    if "eco_free_clock" in patched.net_index:
        patched.port_direction["eco_free_clock"] = "input"
    patched.bind()
    for name in patch["nets"]:
        net = patched.net_index[name]
        if net not in patched.driver:
            fail(f"patch: new net {name} has no driver")
    return patched


def function_key(cell):
    return (tuple(cell.inputs), tuple(cell.outputs), tuple(sorted((pin, tuple(rows)) for pin, rows in cell.table.items())))


def write_genlib(liberty, dont_use, suffix, path, cheap=None):
    # every usable gate of one threshold voltage at unit area, so that mapping counts cells;
    # with spares to hand, the other functions cost more so that the spares' kinds are chosen
    lines = []
    names = []
    weakest = {}
    for name, cell in sorted(liberty.cells.items()):
        if cell.kind != "comb" or not name.endswith(suffix) or len(cell.outputs) != 1 or not cell.inputs:
            continue
        if len(cell.inputs) > 5 or any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        # one cell for each function, the weakest drive, so that no clock cell stands in for a gate
        drive = re.search(r"x(\d+)(?:p(\d+))?", name.split("_")[0])
        strength = float(f"{drive.group(1)}.{drive.group(2) or 0}") if drive else 99.0
        rank = (name.startswith("CK"), strength, len(name), name)
        key = function_key(cell)
        if key not in weakest or rank < weakest[key][0]:
            weakest[key] = (rank, name)
    chosen = set(name for _, name in weakest.values())
    for name, cell in sorted(liberty.cells.items()):
        if name not in chosen:
            continue
        rows = cell.table[cell.outputs[0]]
        count = len(cell.inputs)
        if not rows or len(rows) == 1 << count:
            continue
        terms = []
        for row in rows:
            literals = [pin if (row >> (count - 1 - position)) & 1 else "!" + pin
                        for position, pin in enumerate(cell.inputs)]
            terms.append("*".join(literals))
        area = 1 if cheap is None or function_key(cell) in cheap else 2
        lines.append(f"GATE {name} {area} {cell.outputs[0]}={'+'.join(terms)};")
        for pin in cell.inputs:
            lines.append(f"PIN {pin} UNKNOWN 1 999 1 0 1 0")
        names.append(name)
    lines.append("GATE eco_zero 0 Y=CONST0;")
    lines.append("GATE eco_one 0 Y=CONST1;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return names


def resynthesize(args, base, builder, flops, reconnect, dont_use, workdir, cheap=None, label="patch"):
    # the copied gates as one network between base nets and their readers, mapped again
    liberty = base.liberty
    if not builder.cells:
        return None
    driven = {}
    for cell in builder.cells:
        library = liberty.cell(cell["master"])
        if len(library.outputs) != 1:
            return None
        driven[cell["pins"][library.outputs[0]]] = cell
    read_outside = set(flop["D"] for flop in flops) | set(item["net"] for item in reconnect)
    inputs = []
    for cell in builder.cells:
        library = liberty.cell(cell["master"])
        for pin in library.inputs:
            net = cell["pins"][pin]
            if net not in driven and net not in inputs:
                inputs.append(net)
    outputs = [net for net in driven if net in read_outside]
    if not outputs:
        return None
    alias = {net: f"x{index}" for index, net in enumerate(inputs + list(driven))}
    lines = [".model patch", ".inputs " + " ".join(alias[net] for net in inputs),
             ".outputs " + " ".join(alias[net] for net in outputs)]
    for cell in builder.cells:
        library = liberty.cell(cell["master"])
        pins = library.inputs
        rows = [format(row, f"0{len(pins)}b") + " 1" for row in library.table[library.outputs[0]]]
        header = " ".join([alias[cell["pins"][pin]] for pin in pins] + [alias[cell["pins"][library.outputs[0]]]])
        lines.append(f".names {header}" + ("\n" + "\n".join(rows) if rows else ""))
    lines.append(".end")
    source = os.path.join(workdir, f"{label}_logic.blif")
    mapped = os.path.join(workdir, f"{label}_mapped.blif")
    genlib = os.path.join(workdir, f"{label}.genlib")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    suffix = "_" + builder.cells[0]["master"].rsplit("_", 1)[-1]
    write_genlib(liberty, dont_use, suffix, genlib, cheap)
    run_abc(f"read_library {genlib}; read_blif {source}; strash; dch; map -a; write_blif {mapped}",
            args.formal_timeout, workdir)
    if not os.path.exists(mapped):
        fail("resynthesis: yosys-abc wrote no mapped network")
    with open(mapped) as handle:
        text = handle.read().replace("\\\n", " ")
    name_of = {alias_name: net for net, alias_name in alias.items()}
    gates = []
    buffers = {}
    constants = {}
    block = None
    for line in text.split("\n"):
        line = line.strip()
        if line.startswith(".gate"):
            parts = line.split()
            gates.append((parts[1], dict(part.split("=", 1) for part in parts[2:])))
            block = None
        elif line.startswith(".names"):
            block = line.split()[1:]
            if len(block) == 2:
                buffers[block[1]] = [block[0], None]
            elif len(block) == 1:
                constants[block[0]] = 0
        elif block is not None and line and not line.startswith("."):
            if len(block) == 2:
                buffers[block[1]][1] = line.split()[0]
            elif len(block) == 1:
                constants[block[0]] = 1 if line.split()[-1] == "1" else 0
    if any(value[1] != "1" for value in buffers.values()):
        return None
    rename = {}

    def net_of(name):
        name = buffers.get(name, [name])[0] if name in buffers else name
        if name in name_of and name_of[name] in inputs:
            return name_of[name]
        if name not in rename:
            rename[name] = name_of[name] if name in name_of else f"@{len(rename)}"
        return rename[name]

    cells = []
    for master, pins in gates:
        if master in ("eco_zero", "eco_one"):
            constants[pins["Y"]] = 1 if master == "eco_one" else 0
            continue
        cells.append({"name": None, "master": master, "pins": {pin: net_of(net) for pin, net in pins.items()}})
    for name, value in constants.items():
        master = "TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L"
        output = liberty.cell(master).outputs[0]
        cells.append({"name": None, "master": master, "pins": {output: net_of(name)}})
    replaced = {}
    for output in outputs:
        name = alias[output]
        target = buffers[name][0] if name in buffers else name
        if target in name_of and name_of[target] in inputs:
            replaced[output] = name_of[target]
    return cells, replaced


def adopt(builder, flops, reconnect, proposal):
    proposed, replaced = proposal
    placeholders = {}
    cells = []
    for cell in proposed:
        pins = {}
        for pin, net in cell["pins"].items():
            if net.startswith("@"):
                if net not in placeholders:
                    placeholders[net] = builder.new_net()
                net = placeholders[net]
            pins[pin] = net
        cells.append({"name": builder.fresh("c"), "master": cell["master"], "pins": pins})
    for item in reconnect:
        item["net"] = replaced.get(item["net"], item["net"])
    for flop in flops:
        flop["D"] = replaced.get(flop["D"], flop["D"])
    used = set(net for cell in cells for net in cell["pins"].values())
    builder.cells[:] = cells
    builder.new_nets[:] = [net for net in builder.new_nets
                           if net in used or any(flop["QN"] == net for flop in flops)]


def copy_state(builder, flops, reconnect):
    clone = copy.copy(builder)
    clone.cells = [dict(cell, pins=dict(cell["pins"])) for cell in builder.cells]
    clone.new_nets = list(builder.new_nets)
    clone.index = dict(builder.index)
    return clone, json.loads(json.dumps(flops)), [dict(item) for item in reconnect]


def reuse_inverters(base, builder, flops, reconnect):
    # a new inverter of a base net gives way to a base inverter already on that net, or to the
    # net that the base inverts into it, unless a reconnection moved that inverter's input
    moved = set((item["inst"], item["pin"]) for item in reconnect)
    complement = {}
    for name, cell in base.cells.items():
        library = cell.get("lib")
        if cell["kind"] != "comb" or len(library.inputs) != 1 or library.table[library.outputs[0]] != [0]:
            continue
        if (name, library.inputs[0]) in moved or cell["master"].startswith("CK"):
            continue
        source = cell["pins"].get(library.inputs[0])
        target = cell["pins"].get(library.outputs[0])
        if source is None or target is None or target in base.gclk or not base.loads.get(target):
            continue
        if any(base.cells[reader]["kind"] != "comb" and base.cells[reader]["lib"].pins[pin].get("clock") == "true"
               for reader, pin in base.loads.get(target, []) if reader != "assign"):
            continue
        complement.setdefault(base.nets[source], base.nets[target])
        complement.setdefault(base.nets[target], base.nets[source])
    replaced = {}
    kept = []
    for cell in builder.cells:
        library = base.liberty.cell(cell["master"])
        if len(library.inputs) == 1 and library.table[library.outputs[0]] == [0]:
            source = cell["pins"][library.inputs[0]]
            if source in complement:
                replaced[cell["pins"][library.outputs[0]]] = complement[source]
                continue
        kept.append(cell)
    if not replaced:
        return 0
    for cell in kept:
        for pin, net in cell["pins"].items():
            cell["pins"][pin] = replaced.get(net, net)
    for item in reconnect:
        item["net"] = replaced.get(item["net"], item["net"])
    for flop in flops:
        flop["D"] = replaced.get(flop["D"], flop["D"])
    builder.cells[:] = kept
    builder.new_nets[:] = [net for net in builder.new_nets if net not in replaced]
    return len(replaced)


def use_spares(args, base, builder, reconnect, placement, freed=()):
    # a new gate becomes the nearest free spare of the same function within the radius,
    # placed at the mean of the base instances that it connects to. with --spare-swept, a
    # base gate that the patch leaves without loads is a spare too, and is then not removed
    if not placement:
        return []
    free = []
    for name, cell in base.cells.items():
        if not name.startswith(args.spare_prefix) or cell["kind"] != "comb" or not cell["lib"].inputs:
            continue
        outputs = [cell["pins"].get(pin) for pin in cell["lib"].outputs]
        if any(net is not None and base.loads.get(net) for net in outputs) or name not in placement:
            continue
        free.append(name)
    for name in freed:
        cell = base.cells[name]
        if cell["kind"] == "comb" and cell["lib"].inputs and name in placement:
            free.append(name)
    if not free:
        return []
    functions = {}
    for name in free:
        library = base.cells[name]["lib"]
        signature = (tuple(library.inputs), tuple(library.outputs), tuple(sorted((pin, tuple(rows)) for pin, rows in library.table.items())))
        functions.setdefault(signature, []).append(name)
    readers = {}
    for item in reconnect:
        readers.setdefault(item["net"], []).append(item["inst"])
    location = {}
    for cell in builder.cells:
        points = []
        for net in cell["pins"].values():
            if net in base.net_index:
                driver = base.driver.get(base.net_index[net])
                if driver and driver[0] == "cell" and driver[1] in placement:
                    points.append(placement[driver[1]])
            for name in readers.get(net, []):
                if name in placement:
                    points.append(placement[name])
        if points:
            location[cell["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    used = []
    kept = []
    taken = set()
    for cell in builder.cells:
        library = base.liberty.cell(cell["master"])
        signature = (tuple(library.inputs), tuple(library.outputs), tuple(sorted((pin, tuple(rows)) for pin, rows in library.table.items())))
        here = location.get(cell["name"])
        best = None
        if here is not None:
            for name in functions.get(signature, []):
                if name in taken:
                    continue
                x, y = placement[name]
                distance = abs(x - here[0]) + abs(y - here[1])
                if distance <= args.spare_radius and (best is None or distance < best[0]):
                    best = (distance, name)
        if best is None:
            kept.append(cell)
            continue
        taken.add(best[1])
        used.append((cell["name"], best[1], best[0]))
        for pin, net in cell["pins"].items():
            reconnect.append({"inst": best[1], "pin": pin, "net": net})
    builder.cells[:] = kept
    return used


def assemble_patch(args, base, builder, flops, reconnect, placement=None, quiet=False):
    reused = reuse_inverters(base, builder, flops, reconnect)
    if reused and not quiet:
        print(f"eco_diff: {reused} new inverters replaced by inverters of the base")
    removed = sweep(base, builder, flops, reconnect)
    gone = set(removed)
    reconnect = [item for item in reconnect if item["inst"] not in gone]
    spares = use_spares(args, base, builder, reconnect, placement, removed if args.spare_swept else ())
    taken = set(spare for _, spare, _ in spares) & gone
    removed = [name for name in removed if name not in taken]
    gone -= taken
    if spares and not quiet:
        print(f"eco_diff: spares: {len(spares)} gates take a spare, {len(taken)} of them a swept base gate, "
              f"at most {max(distance for _, _, distance in spares):.1f} um from their place")
    near_instances(base, builder, flops, reconnect, gone)
    added = len(builder.cells) + len(flops)
    return {
        "revision": args.name,
        "base_netlist": os.path.abspath(args.base),
        "revision_netlist": os.path.abspath(args.revision),
        "cells": [{"name": cell["name"], "master": cell["master"], "pins": cell["pins"]} for cell in builder.cells],
        "nets": list(builder.new_nets),
        "flops": flops,
        "reconnect": reconnect,
        "remove": removed,
        "counts": {"added": added, "removed": len(removed), "reconnected": len(reconnect)},
    }


def verify(args, base, revision, patch, liberty, dont_use, workdir):
    scan_enable = "scan_en"
    patched = apply_patch(base, patch, liberty, dont_use, scan_enable)
    free_clock = patched.net_index.get("eco_free_clock")
    if free_clock is not None:
        patched.sources[free_clock] = ("const", 0)
    revision_keys = sorted(key for key in revision.endpoints
                           if revision.endpoints[key]["kind"] != "icg" and not ignored(key, args.ignore))
    missing = [key for key in revision_keys if key not in patched.endpoints]
    if missing:
        fail(f"verify: {len(missing)} revision endpoints are missing in the patched netlist, for example {missing[:5]}")
    seed = args.seed + 1
    patched_values, patched_words = simulate(patched, seed, args.words)
    revision_values, revision_words = simulate(revision, seed, args.words)
    differ = [key for key in revision_keys
              if not np.array_equal(endpoint_words(patched, patched_values, patched_words, key),
                                    endpoint_words(revision, revision_values, revision_words, key))]
    if differ:
        fail(f"verify: {len(differ)} endpoints differ from the revision after the patch in simulation, "
             f"for example {differ[:5]}")
    lines = [f"simulation: {len(revision_keys)} endpoints equal over {args.words * 64} patterns (seed {seed})"]
    if args.formal:
        started = time.time()
        verdict = check_equivalence(patched, revision, revision_keys, workdir, args.formal_timeout, "verify")
        lines.append(f"formal: yosys-abc cec on {len(revision_keys)} endpoints: {verdict} ({time.time() - started:.0f} s)")
    else:
        lines.append("formal: not run (--no-formal)")
    gone = sorted(key for key in patched.endpoints if key not in revision.endpoints and key.startswith("reg:"))
    spares = [key for key in gone if key.startswith("reg:" + args.spare_prefix)]
    lines.append(f"base registers not in the revision, left in place: {len(gone)}, of which {len(spares)} spare flops")
    return lines


# command line

def ignored(key, patterns):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in patterns)


def classify(base, revision, base_values, revision_values, base_words, revision_words, patterns):
    classes = {"unchanged": set(), "changed": set(), "new": set(), "gone": set(), "ignored": set()}
    for key, endpoint in revision.endpoints.items():
        if ignored(key, patterns):
            classes["ignored"].add(key)
            continue
        if key not in base.endpoints:
            if endpoint["kind"] == "icg":
                # a new clock gate only serves new registers, whose enable is folded into D
                classes["ignored"].add(key)
                continue
            if endpoint["kind"] != "reg":
                fail(f"the revision has {key}, which the base lacks, and only new registers can be added")
            classes["new"].add(key)
            continue
        if endpoint["kind"] != base.endpoints[key]["kind"]:
            fail(f"{key} is a {base.endpoints[key]['kind']} in the base and a {endpoint['kind']} in the revision")
        first = endpoint_words(base, base_values, base_words, key)
        second = endpoint_words(revision, revision_values, revision_words, key)
        classes["unchanged" if np.array_equal(first, second) else "changed"].add(key)
    for key, endpoint in base.endpoints.items():
        if key not in revision.endpoints and not ignored(key, patterns):
            if endpoint["kind"] in ("out", "macro", "mclk"):
                fail(f"the base has {key}, which the revision lacks")
            classes["gone"].add(key)
    return classes


def main():
    parser = argparse.ArgumentParser(description="netlist difference of a late change against the frozen netlist")
    parser.add_argument("--base", required=True, help="frozen netlist written by write_verilog")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--name", required=True, help="revision name, the prefix of new cells and nets")
    parser.add_argument("--out", help="patch file (JSON) to write")
    parser.add_argument("--check", help="patch file (JSON) to verify instead of writing one")
    parser.add_argument("--budget", type=int, default=300, help="limit on cells added plus removed")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    parser.add_argument("--makefile", default=os.path.join(FLOW_DIR, "Makefile"), help="source of DONT_USE_CELLS")
    parser.add_argument("--placement", help="instance locations of the base: its DEF, or name x y (um) per line")
    parser.add_argument("--tie", action="append", default=["scan_en=0", "test_mode=0"],
                        help="input port held at a constant, as PORT=0 or PORT=1")
    parser.add_argument("--ignore", action="append", default=["out:scan_out*"],
                        help="endpoints left out of the comparison, as glob patterns of out:PORT, reg:NAME or macro:INST/PIN")
    parser.add_argument("--no-resynthesis", dest="resynthesize", action="store_false",
                        help="keep the revision's own gates for the copied logic")
    parser.add_argument("--spare-radius", type=float, default=20.0,
                        help="largest distance (um, x plus y) from a gate's place to the spare that takes it")
    parser.add_argument("--allow-gone", action="store_true", help="accept base registers that the revision lacks")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--spare-swept", action="store_true",
                        help="let a base gate that the patch leaves without loads serve as a spare")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=60, help="limit on the passes of the cut point proof")
    parser.add_argument("--refine-rounds", type=int, default=6, help="limit on the counterexample rounds")
    parser.add_argument("--counterexamples", type=int, default=64, help="solver calls in each round")
    parser.add_argument("--no-rewire", dest="rewire", action="store_false",
                        help="copy the changed cones whole instead of rewiring base nets")
    parser.add_argument("--no-formal", dest="formal", action="store_false", help="skip the yosys-abc checks")
    parser.add_argument("--formal-timeout", type=int, default=900)
    parser.add_argument("--workdir", help="folder for the formal check files (default: a temporary one)")
    args = parser.parse_args()
    if not args.out and not args.check:
        parser.error("one of --out and --check is required")
    started = time.time()
    scratch = None
    if not args.workdir:
        scratch = tempfile.mkdtemp(prefix="eco_diff_")
        args.workdir = scratch
    try:
        return run(args, started)
    except EcoError as error:
        print(f"eco_diff: FAIL {error}", file=sys.stderr)
        return 1
    finally:
        if scratch:
            shutil.rmtree(scratch, ignore_errors=True)


def run(args, started):
    constants = {}
    for item in args.tie:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--tie {item} is not PORT=0 or PORT=1")
        constants[port] = int(value)
    dont_use = read_dont_use(args.makefile)
    liberty = Liberty(args.liberty_dir)
    print(f"eco_diff: liberty {len(liberty.cells)} cells from {len(liberty.files)} files")
    designs = {}
    for label, path in (("base", args.base), ("revision", args.revision)):
        netlist = Netlist(path)
        design = Design(netlist, liberty, constants, label)
        for port in constants:
            if port not in design.port_direction:
                fail(f"{path}: tied port {port} is not an input of {netlist.top}")
        design.bind()
        designs[label] = design
        registers = sum(1 for endpoint in design.endpoints.values() if endpoint["kind"] == "reg")
        print(f"eco_diff: {label} {path}: {len(design.cells)} instances, {registers} registers, "
              f"{len(design.comb_cells)} gates")
    base, revision = designs["base"], designs["revision"]
    if set(base.port_direction) != set(revision.port_direction):
        fail(f"the ports differ: {sorted(set(base.port_direction) ^ set(revision.port_direction))[:8]}")
    placement = load_placement(args.placement) if args.placement else None
    workdir = os.path.abspath(args.workdir)
    os.makedirs(workdir, exist_ok=True)

    if args.check:
        try:
            with open(args.check) as handle:
                patch = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read the patch {args.check}: {error}")
        for field in ("cells", "nets", "flops", "reconnect", "remove", "counts"):
            if field not in patch:
                fail(f"patch {args.check} has no {field}")
        counted = {"added": len(patch["cells"]) + len(patch["flops"]), "removed": len(patch["remove"]),
                   "reconnected": len(patch["reconnect"])}
        if patch["counts"] != counted:
            fail(f"patch counts {patch['counts']} do not match its contents {counted}")
        for line in verify(args, base, revision, patch, liberty, dont_use, workdir):
            print(f"eco_diff: verify: {line}")
        if counted["added"] + counted["removed"] > args.budget:
            fail(f"the patch adds {counted['added']} and removes {counted['removed']} cells, "
                 f"over the budget of {args.budget}")
        print(f"eco_diff: PASS {args.check} in {time.time() - started:.0f} s")
        return 0

    patterns = []
    base_values, base_words = simulate(base, args.seed, args.words, patterns)
    revision_values, revision_words = simulate(revision, args.seed, args.words, patterns)
    classes = classify(base, revision, base_values, revision_values, base_words, revision_words, args.ignore)
    if classes["ignored"]:
        print(f"eco_diff: left out of the comparison: {len(classes['ignored'])} endpoints ({', '.join(args.ignore)})")
    print(f"eco_diff: simulation: {len(classes['changed'])} endpoints differ over {args.words * 64} patterns "
          f"({time.time() - started:.0f} s)")

    if args.formal:
        # equal signatures are only candidates until the miter proves them, and the
        # solver's counterexamples join the patterns so that later signatures see the change
        keys = sorted(classes["unchanged"])
        pairs = [(base, ("endpoint", key), revision, ("endpoint", key), False) for key in keys]
        proven = prove_pairs(pairs, workdir, args.formal_timeout, "unchanged")
        miter, names = prove_pairs.last if prove_pairs.last else (None, {})
        pending = [index for index in range(len(keys)) if index not in proven]
        undecided = set()
        print(f"eco_diff: formal: {len(proven)} of {len(keys)} equal endpoints proven by fraiging "
              f"({time.time() - started:.0f} s)")
        for round_number in range(1, args.refine_rounds + 1):
            if not pending:
                break
            groups = {}
            for index in pending:
                groups.setdefault(re.sub(r"\[\d+\]", "[]", keys[index]), index)
            batch = sorted(groups.values())[:args.counterexamples]
            for index in pending:
                if len(batch) >= args.counterexamples:
                    break
                if index not in batch:
                    batch.append(index)
            batch.sort()
            results = counterexamples(miter, batch, names, workdir, args.formal_timeout, f"unchanged{round_number}")
            found = 0
            for index, result in results.items():
                if result == "equal":
                    proven.add(index)
                elif result == "undecided":
                    undecided.add(index)
                else:
                    patterns.append(result)
                    found += 1
            if found:
                base_values, base_words = simulate(base, args.seed, args.words, patterns)
                revision_values, revision_words = simulate(revision, args.seed, args.words, patterns)
            pending = [index for index in pending if index not in proven and index not in undecided
                       and np.array_equal(endpoint_words(base, base_values, base_words, keys[index]),
                                          endpoint_words(revision, revision_values, revision_words, keys[index]))]
            print(f"eco_diff: formal: round {round_number}, {found} counterexamples, {len(pending)} endpoints "
                  f"still equal in simulation and unproven ({time.time() - started:.0f} s)")
        for index in range(len(keys)):
            if index not in proven:
                classes["unchanged"].discard(keys[index])
                classes["changed"].add(keys[index])
        if undecided:
            print(f"eco_diff: formal: {len(undecided)} endpoints undecided by the solver, treated as changed")
        if pending:
            print(f"eco_diff: formal: {len(pending)} endpoints without a counterexample after "
                  f"{args.refine_rounds} rounds, treated as changed")
    counts = {name: len(items) for name, items in classes.items()}
    print(f"eco_diff: endpoints unchanged {counts['unchanged']}, changed {counts['changed']}, "
          f"new registers {counts['new']}, base registers gone {counts['gone']}")
    for key in sorted(classes["changed"])[:40]:
        print(f"eco_diff:   changed {key}")
    if counts["changed"] > 40:
        print(f"eco_diff:   and {counts['changed'] - 40} more")
    for key in sorted(classes["new"])[:40]:
        print(f"eco_diff:   new {key}")
    missing = sorted(key for key in classes["gone"] if not key.startswith("reg:" + args.spare_prefix))
    for key in missing[:20]:
        print(f"eco_diff:   gone {key}")
    # every base register keeps its name in a revision, so a missing one is most likely renamed
    if missing and not args.allow_gone:
        fail(f"{len(missing)} base registers have no namesake in the revision, for example {missing[0][4:]} "
             f"(--allow-gone accepts them)")

    def rewire():
        if not args.rewire:
            return [], set(), None
        by_signature = signature_index(base, base_values)
        candidates = substitution_candidates(base, revision, base_values, revision_values, classes, by_signature)
        search = SubstitutionSearch(base, revision, base_values, base_words, revision_values, revision_words,
                                    classes, by_signature)
        chosen = search.run(candidates)
        equal = {key for key, distance in search.distance.items() if distance == 0}
        values = base_values.copy()
        for net, row in search.overlay.rows.items():
            values[net] = row
        print(f"eco_diff: rewiring: {len(chosen)} base nets take a revision function, {len(equal)} of "
              f"{len(search.changed)} changed endpoints then equal in simulation, {len(candidates)} candidates "
              f"({time.time() - started:.0f} s)")
        for base_net, revision_net, inverted, loads in chosen:
            count = len(base.loads.get(base_net, [])) if loads is None else len(loads)
            print(f"eco_diff:   rewire {base.nets[base_net]} ({count} loads) to "
                  f"{'the complement of ' if inverted else ''}revision net {revision.nets[revision_net]}")
        return chosen, equal, values

    substitutions, fixed, rewired_values = rewire()
    refinements = 0

    banned = set()
    for attempt in range(1, args.passes + 1):
        builder, flops, reconnect, icg_override = build_patch(
            args, base, revision, base_values, revision_values, revision_words, classes, dont_use,
            banned, placement, substitutions, fixed, rewired_values)
        if not args.formal or not (builder.cuts or builder.aliases):
            break
        # cut points are proven in the patched netlist, where rewired nets carry their new function
        trial = assemble_patch(args, base, builder, flops, reconnect)
        patched = apply_patch(base, trial, liberty, dont_use, "scan_en")
        pairs = [(revision, revision_net, patched, patched.net_index[base.nets[base_net]], inverted)
                 for revision_net, base_net, inverted in builder.cuts]
        with open(os.path.join(workdir, f"cuts{attempt}.txt"), "w") as handle:
            for index, (revision_net, base_net, inverted) in enumerate(builder.cuts):
                handle.write(f"m{index} {revision.nets[revision_net]} {base.nets[base_net]} {int(inverted)}\n")
        pairs += [(revision, net, revision, earlier, False) for net, earlier in builder.aliases]
        proven = prove_pairs(pairs, workdir, args.formal_timeout, f"cuts{attempt}")
        failed = [builder.cuts[index] for index in range(len(builder.cuts)) if index not in proven]
        failed += [(net, None, False) for position, (net, _) in enumerate(builder.aliases)
                   if len(builder.cuts) + position not in proven]
        print(f"eco_diff: formal: {len(proven)} of {len(pairs)} cut points proven (pass {attempt}, "
              f"{time.time() - started:.0f} s)")
        if failed:
            # an unproven cut is copied one gate further back in the next pass
            banned.update(revision_net for revision_net, _, _ in failed)
            continue
        if not substitutions:
            break

        # the rewiring was chosen in simulation, so every endpoint that it reaches is proven as well
        reached = set(key for key in classes["changed"] if key in patched.endpoints)
        rewired_nets = set()
        for base_net, _, _, loads in substitutions:
            rewired_nets |= rewired_fanout(base, base_net, loads) | {base_net}
        for key, endpoint in base.endpoints.items():
            nets = [endpoint["net"]] if "net" in endpoint else list(endpoint.get("nets", []))
            for gate in endpoint.get("gates", []):
                nets.extend(base.endpoints["icg:" + gate]["nets"])
            if any(net in rewired_nets for net in nets) and key in revision.endpoints and not ignored(key, args.ignore):
                reached.add(key)
        reached = sorted(key for key in reached if not key.startswith("icg:"))
        pairs = [(patched, ("endpoint", key), revision, ("endpoint", key), False) for key in reached]
        proven = prove_pairs(pairs, workdir, args.formal_timeout, f"reached{attempt}")
        wrong = [reached[index] for index in range(len(reached)) if index not in proven]
        print(f"eco_diff: formal: {len(proven)} of {len(reached)} endpoints behind the rewiring proven "
              f"({time.time() - started:.0f} s)")
        if not wrong:
            break
        if refinements < args.refine_rounds and prove_pairs.last:
            # counterexamples of the wrong endpoints join the patterns, and the rewiring is chosen again
            miter, names = prove_pairs.last
            indices = [index for index in range(len(reached)) if index not in proven][:args.counterexamples]
            results = counterexamples(miter, indices, names, workdir, args.formal_timeout, f"reached{attempt}")
            found = [result for result in results.values() if isinstance(result, dict)]
            if found:
                refinements += 1
                patterns.extend(found)
                base_values, base_words = simulate(base, args.seed, args.words, patterns)
                revision_values, revision_words = simulate(revision, args.seed, args.words, patterns)
                print(f"eco_diff: {len(wrong)} endpoints are not right after the rewiring, {len(found)} "
                      f"counterexamples added")
                substitutions, fixed, rewired_values = rewire()
                banned = set()
                continue
        broken = [key for key in wrong if key not in classes["changed"]]
        fixed = fixed - set(wrong)
        if broken:
            # an unchanged endpoint went wrong, so the rewiring that reaches it is undone
            keep = []
            for substitution in substitutions:
                cone = rewired_fanout(base, substitution[0], substitution[3]) | {substitution[0]}
                hits = False
                for key in broken:
                    endpoint = base.endpoints[key]
                    nets = [endpoint["net"]] if "net" in endpoint else list(endpoint.get("nets", []))
                    if any(net in cone for net in nets):
                        hits = True
                if not hits:
                    keep.append(substitution)
            substitutions = keep
            fixed = set()
        print(f"eco_diff: {len(wrong)} endpoints are not right after the rewiring and take their own copy")
    else:
        fail(f"cut points still unproven after {args.passes} passes")

    for cost, what in sorted(builder.costs, reverse=True)[:12]:
        if cost:
            print(f"eco_diff:   {cost} cells for {what}")
    if args.resynthesize:
        # the revision's gates, the fewest gates, and the fewest gates outside the spares' kinds,
        # whichever leaves the fewest cells to add once the spares are used
        options = [("revision", None)]
        proposal = resynthesize(args, base, builder, flops, reconnect, dont_use, workdir, None, "fewest")
        if proposal:
            options.append(("fewest gates", proposal))
        if placement:
            cheap = set(function_key(base.cells[name]["lib"]) for name in base.cells
                        if name.startswith(args.spare_prefix) and base.cells[name]["kind"] == "comb")
            proposal = resynthesize(args, base, builder, flops, reconnect, dont_use, workdir, cheap, "spares")
            if proposal:
                options.append(("spare kinds", proposal))
        scores = []
        for label, proposal in options:
            trial_builder, trial_flops, trial_reconnect = copy_state(builder, flops, reconnect)
            if proposal:
                adopt(trial_builder, trial_flops, trial_reconnect, proposal)
            trial = assemble_patch(args, base, trial_builder, trial_flops, trial_reconnect, placement, quiet=True)
            scores.append((trial["counts"]["added"] + trial["counts"]["removed"], len(scores), label, proposal))
            print(f"eco_diff: mapping with {label}: {len(trial_builder.cells)} gates added after the spares")
        _, _, label, proposal = min(scores)
        if proposal:
            adopt(builder, flops, reconnect, proposal)
        print(f"eco_diff: copied logic mapped with {label}")
    patch = assemble_patch(args, base, builder, flops, reconnect, placement)
    added = patch["counts"]["added"]
    removed = patch["remove"]
    free = sum(1 for flop in flops if flop["clock"]["kind"] == "free")
    print(f"eco_diff: patch: {len(patch['cells'])} gates and {len(flops)} flops added ({len(flops) - free} gated, "
          f"{free} free), {len(removed)} removed, {patch['counts']['reconnected']} reconnected, "
          f"{len(builder.cuts)} cut points")
    rejected = args.out + ".rejected"
    try:
        for line in verify(args, base, revision, patch, liberty, dont_use, workdir):
            print(f"eco_diff: verify: {line}")
        if added + len(removed) > args.budget:
            fail(f"the patch adds {added} and removes {len(removed)} cells, over the budget of {args.budget}")
    except EcoError:
        with open(rejected, "w") as handle:
            json.dump(patch, handle, indent=1)
        print(f"eco_diff: the rejected patch is in {rejected}")
        raise
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if os.path.exists(rejected):
        os.remove(rejected)
    print(f"eco_diff: PASS {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    # Sets and dicts keyed by net and register names are walked in the order
    # of their string hashes in places (the rewiring candidates, for one), and
    # Python draws a new hash seed for each process, so the same netlists gave
    # different patches: eco2's rebuild in run 14 rewired 13 base nets where
    # run 10's patch rewired 14. The engine therefore runs under a fixed hash
    # seed, and make -f flow/eco.mk eco-diff-repeat checks that two runs under
    # different outer seeds write the same patch.
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable, *sys.argv], {**os.environ, "PYTHONHASHSEED": "0"})
    sys.exit(main())
