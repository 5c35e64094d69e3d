#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_reset.py   inferred clock gates open during their registers' reset
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import itertools
import os
import re
import sys
import time

PLATFORM_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
UNIT_PATTERN = "u_core.u_cg_*"
MODE_NETS    = ("test_mode", "scan_en")

ZERO, ONE, X = 0, 1, 2
SHOWN        = {ZERO: "0", ONE: "1", X: "X"}
VERDICTS     = {ONE: "open", ZERO: "shut", X: "unknown"}
EXACT_INPUTS = 6


class CheckError(Exception):
    pass


def read_text(path, kind):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {kind} {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


class Function:
    """One Liberty function string, compiled for 0/1/X evaluation."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = self._tokens(text)
        self.position = 0
        self.variables = []
        tree = self._or()
        if self.position != len(self.tokens):
            self._fail()
        self.tree = tree
        code = self._python(tree)
        self.binary = eval(f"lambda v: {code}")
        self.table = self._ternary_table() if len(self.variables) <= EXACT_INPUTS else None

    def _fail(self):
        raise CheckError(f"cannot parse the function \"{self.text}\" of {self.where}")

    def _tokens(self, text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                self._fail()
            tokens.append(match.group(1))
            position = match.end()
        if not tokens:
            self._fail()
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _or(self):
        terms = [self._and()]
        while self._peek() in ("+", "|"):
            self.position += 1
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def _and(self):
        factors = [self._xor()]
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self._xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def _xor(self):
        operands = [self._unary()]
        while self._peek() == "^":
            self.position += 1
            operands.append(self._unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def _unary(self):
        token = self._peek()
        if token == "!":
            self.position += 1
            node = ("not", self._unary())
        elif token == "(":
            self.position += 1
            node = self._or()
            if self._peek() != ")":
                self._fail()
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            if token not in self.variables:
                self.variables.append(token)
            node = ("var", self.variables.index(token))
        else:
            self._fail()
        while self._peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def _python(self, node):
        kind, body = node
        if kind == "const":
            return str(body)
        if kind == "var":
            return f"v[{body}]"
        if kind == "not":
            return f"(1 ^ {self._python(body)})"
        joint = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + joint.join(self._python(part) for part in body) + ")"

    def _kleene(self, node, values):
        kind, body = node
        if kind == "const":
            return body
        if kind == "var":
            return values[body]
        if kind == "not":
            value = self._kleene(body, values)
            return X if value == X else 1 - value
        results = [self._kleene(part, values) for part in body]
        if kind == "and":
            return ZERO if ZERO in results else (X if X in results else ONE)
        if kind == "or":
            return ONE if ONE in results else (X if X in results else ZERO)
        if X in results:
            return X
        return sum(results) & 1

    def _exact(self, values):
        unknown = [index for index, value in enumerate(values) if value == X]
        seen = set()
        trial = list(values)
        for bits in itertools.product((0, 1), repeat=len(unknown)):
            for index, bit in zip(unknown, bits):
                trial[index] = bit
            seen.add(self.binary(trial))
            if len(seen) == 2:
                return X
        return seen.pop()

    def _ternary_table(self):
        count = len(self.variables)
        table = []
        for index in range(3 ** count):
            values = [(index // 3 ** place) % 3 for place in range(count)]
            table.append(self._exact(values))
        return table

    def evaluate(self, values):
        """Value from the values of self.variables, in that order."""
        if self.table is not None:
            index = 0
            for place, value in enumerate(values):
                index += value * 3 ** place
            return self.table[index]
        return self._kleene(self.tree, values)


# ----------------------------------------------------------------------------
# Liberty groups
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def parse_liberty(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    count = len(tokens)

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def skip_lines(index):
        while index < count and tokens[index] == "\n":
            index += 1
        return index

    def body(group, index):
        while True:
            index = skip_lines(index)
            if index >= count:
                raise CheckError(f"unbalanced braces in Liberty {path}")
            token = tokens[index]
            if token == "}":
                return index + 1
            if token in ";,":
                index += 1
                continue
            name = token
            index = skip_lines(index + 1)
            if index < count and tokens[index] == ":":
                index += 1
                parts = []
                while index < count and tokens[index] not in (";", "\n", "}"):
                    parts.append(word(tokens[index]))
                    index += 1
                group.attributes[name] = " ".join(parts)
                continue
            if index >= count or tokens[index] != "(":
                raise CheckError(f"cannot parse Liberty {path} near \"{name}\"")
            arguments = []
            index += 1
            while index < count and tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    arguments.append(word(tokens[index]))
                index += 1
            index = skip_lines(index + 1)
            if index < count and tokens[index] == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                index = body(child, index + 1)
            else:
                group.attributes.setdefault(name, arguments)

    top = Group("file", [])
    while position < count:
        position = skip_lines(position)
        if position >= count:
            break
        if position + 1 < count and tokens[position + 1] == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            library = Group(tokens[position], [word(tokens[position + 2])])
            opening = skip_lines(end + 1)
            if opening >= count or tokens[opening] != "{":
                raise CheckError(f"cannot parse Liberty {path}: no library group")
            position = body(library, opening + 1)
            top.groups.append(library)
        else:
            position += 1
    cells = [cell for library in top.groups for cell in library.sub("cell")]
    if not cells:
        raise CheckError(f"no cell in Liberty {path}")
    return cells


class Cell:
    """What the evaluation needs of one library cell."""

    def __init__(self, group, path):
        self.name = group.arguments[0]
        self.directions = {}
        self.functions = {}
        self.three_states = {}
        self.flop = None
        self.latch = bool(group.sub("latch") or group.sub("statetable"))
        self.clock_gate = group.value("clock_gating_integrated_cell") is not None
        self.gate_pins = {}
        where = f"{self.name} in {path}"

        # Pins and their functions
        for bus in group.sub("bus"):
            self.directions[bus.arguments[0]] = bus.value("direction", "input")
        for pin in group.sub("pin"):
            direction = pin.value("direction", "input")
            for name in pin.arguments:
                self.directions[name] = direction
                if pin.value("function") and direction in ("output", "inout"):
                    self.functions[name] = Function(pin.value("function"), f"pin {name} of {where}")
                if pin.value("three_state"):
                    self.three_states[name] = Function(pin.value("three_state"), f"pin {name} of {where}")
                for role in ("clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_clock_pin", "clock_gate_out_pin"):
                    if str(pin.value(role, "")).lower() == "true":
                        self.gate_pins[role] = name

        # Flop state and its asynchronous controls
        flops = group.sub("ff")
        if flops:
            ff = flops[0]
            self.flop = {
                "state": ff.arguments[:2],
                "clock": Function(ff.value("clocked_on", ""), f"clocked_on of {where}"),
                "clear": Function(ff.value("clear"), f"clear of {where}") if ff.value("clear") else None,
                "preset": Function(ff.value("preset"), f"preset of {where}") if ff.value("preset") else None,
                "both": (ff.value("clear_preset_var1", "X"), ff.value("clear_preset_var2", "X")),
            }
            self.flop["reset_pins"] = sorted({name for key in ("clear", "preset") if self.flop[key]
                                              for name in self.flop[key].variables})
            self.flop["clock_pins"] = self.flop["clock"].variables

        # Functions that name a missing pin
        known = set(self.directions) | set(self.flop["state"] if self.flop else [])
        for pin, function in list(self.functions.items()) + list(self.three_states.items()):
            strange = [var for var in function.variables if var not in known]
            if strange and not self.latch:
                raise CheckError(f"the function of pin {pin} of {where} names {strange[0]}, "
                                 f"which is neither a pin nor a flop state")

        # Buffers and inverters
        inputs = [pin for pin, kind in self.directions.items() if kind == "input"]
        outputs = [pin for pin, kind in self.directions.items() if kind == "output"]
        self.follower = None
        if len(inputs) == 1 and len(outputs) == 1 and not self.flop and not self.latch:
            function = self.functions.get(outputs[0])
            if function and function.variables == inputs and not self.three_states:
                inverted = function.binary([0]) == 1
                self.follower = (inputs[0], outputs[0], inverted)

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(pin.split("[")[0])


def read_library(paths):
    cells = {}
    for path in paths:
        for group in parse_liberty(read_text(path, "Liberty"), path):
            cells[group.arguments[0]] = Cell(group, path)
    return cells


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    \\(?P<escaped>\S+) |
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][\w$]*) |
    (?P<mark>[()\[\]{}.,;:=#])
""", re.X | re.S)

CONSTANTS = {"1'b0": ZERO, "1'b1": ONE, "1'bx": X, "1'bz": X}


def constant_bits(text):
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0").replace("?", "z")
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.wires = set()
        self.instances = {}
        self.aliases = []
        self._tokenize(text)
        modules = sum(1 for kind, value, _ in self.tokens if kind == "name" and value == "module")
        if modules != 1:
            raise CheckError(f"{path} holds {modules} modules; a flat netlist has one")
        self.position = 0
        try:
            self._parse()
        except (ValueError, IndexError):
            line = self.tokens[min(self.position, len(self.tokens) - 1)][2]
            raise CheckError(f"{path}:{line}: cannot parse the statement")

    def _tokenize(self, text):
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                raise CheckError(f"{self.path}:{line}: cannot read \"{text[position:position + 20]}\"")
            kind = match.lastgroup
            if kind == "escaped":
                self.tokens.append(("name", match.group("escaped"), line))
            elif kind not in ("space", "comment"):
                self.tokens.append((kind, match.group(kind), line))
            line += match.group(0).count("\n")
            position = match.end()

    def _next(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token[1]

    def _peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def _expect(self, mark, line):
        if self._next() != mark:
            raise CheckError(f"{self.path}:{line}: cannot parse the statement "
                             f"(\"{mark}\" expected at line {self.tokens[self.position - 1][2]})")

    def _skip_to(self, mark):
        while self._next() != mark:
            pass

    def _parse(self):
        self._skip_to(";")
        while self.position < len(self.tokens):
            kind, word, line = self.tokens[self.position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration(word)
            elif word == "assign":
                self._assign(line)
            elif kind == "name":
                self._instance(line)
            else:
                raise CheckError(f"{self.path}:{line}: cannot parse the statement at \"{word}\"")
        raise CheckError(f"{self.path} has no endmodule")

    def _declaration(self, kind):
        self._next()
        bounds = None
        if self._peek() == "[":
            self._next()
            msb = int(self._next())
            self._next()
            lsb = int(self._next())
            self._next()
            bounds = (msb, lsb)
        while True:
            name = self._next()
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            self.wires.add(name)
            if kind == "supply0":
                self.aliases.append((name, "1'b0"))
            if kind == "supply1":
                self.aliases.append((name, "1'b1"))
            if self._next() == ";":
                return

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, line):
        kind, word, _ = self.tokens[self.position]
        self.position += 1
        if word == "{":
            bits = []
            while True:
                if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                    count = int(self._next())
                    self._next()
                    inner = self._expression(line)
                    self._expect("}", line)
                    bits += inner * count
                else:
                    bits += self._expression(line)
                mark = self._next()
                if mark == "}":
                    return bits
                if mark != ",":
                    raise CheckError(f"{self.path}:{line}: cannot parse a concatenation")
        if kind == "number":
            return constant_bits(word)
        if kind != "name":
            raise CheckError(f"{self.path}:{line}: cannot parse the connection at \"{word}\"")
        if self._peek() == "[":
            self._next()
            first = int(self._next())
            if self._peek() == ":":
                self._next()
                second = int(self._next())
                self._expect("]", line)
                step = -1 if first >= second else 1
                return [f"{word}[{index}]" for index in range(first, second + step, step)]
            self._expect("]", line)
            return [f"{word}[{first}]"]
        return self.bits(word)

    def _assign(self, line):
        self._next()
        target = self._expression(line)
        self._expect("=", line)
        source = self._expression(line)
        self._expect(";", line)
        if len(source) < len(target):
            source = ["1'b0"] * (len(target) - len(source)) + source
        self.aliases += list(zip(target, source[-len(target):]))

    def _instance(self, line):
        cell = self._next()
        if self._peek() == "#":
            self._next()
            depth = 0
            while True:
                word = self._next()
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        kind, name, _ = self.tokens[self.position] if self.position < len(self.tokens) else ("", "", 0)
        self.position += 1
        if kind != "name" or self._peek() != "(":
            raise CheckError(f"{self.path}:{line}: cannot parse the instance statement of {cell}")
        self._next()
        pins = {}
        while self._peek() != ")":
            if pins:
                self._expect(",", line)
            if self._next() != ".":
                raise CheckError(f"{self.path}:{line}: instance {name} does not connect its pins by name")
            pin = self._next()
            self._expect("(", line)
            bits = [] if self._peek() == ")" else self._expression(line)
            self._expect(")", line)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self._next()
        self._expect(";", line)
        if name in self.instances:
            raise CheckError(f"{self.path}:{line}: instance {name} appears twice")
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """Instances on merged nets, with drivers and loads."""

    def __init__(self, netlist, cells):
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise CheckError(f"{len(missing)} cell masters are not in the Liberty, such as {missing[0]}")
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for target, source in netlist.aliases:
            self._join(target, source)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for name, (cell, pins) in netlist.instances.items():
            master = cells[cell]
            merged = {}
            for pin, net in pins.items():
                net = self.net(net)
                merged[pin] = net
                direction = master.direction(pin)
                if direction is None:
                    raise CheckError(f"instance {name} connects pin {pin}, which {cell} does not have")
                if direction == "output":
                    if net in self.driver:
                        other = self.driver[net][0]
                        raise CheckError(f"net {net} is driven by both {other} and {name}")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            self.pins[name] = merged

    def _root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def _join(self, first, second):
        first, second = self._root(first), self._root(second)
        if first == second:
            return
        if first in CONSTANTS and second in CONSTANTS:
            raise CheckError(f"constants {first} and {second} are tied together by assign statements")
        keep, drop = (second, first) if first not in CONSTANTS and (second in CONSTANTS or
                      (second in self.netlist.ports and first not in self.netlist.ports)) else (first, second)
        self.parent[drop] = keep

    def net(self, name):
        return self._root(name) if self.parent else name

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def follower_input(self, net):
        """Input net of the buffer or inverter that drives net, and whether it inverts."""
        if net not in self.driver:
            return None, False
        instance, _ = self.driver[net]
        follower = self.cell_of(instance).follower
        if follower is None:
            return None, False
        return self.pins[instance].get(follower[0]), follower[2]


# ----------------------------------------------------------------------------
# Three-valued evaluation in reset
# ----------------------------------------------------------------------------

class Evaluator:
    def __init__(self, design):
        self.design = design
        self.combinational = []
        self.sequential = []
        for name in design.pins:
            cell = design.cell_of(name)
            if cell.flop:
                self.sequential.append(name)
            elif not cell.latch and cell.functions:
                self.combinational.append(name)

    def run(self, forced):
        """Net values with forced nets fixed and flops on a low reset held at reset."""
        design = self.design
        values = dict(forced)
        for net, value in CONSTANTS.items():
            values.setdefault(net, value)
        pending = collections.deque(self.combinational + self.sequential)
        queued = set(pending)
        while pending:
            name = pending.popleft()
            queued.discard(name)
            for net, value in self._outputs(name, values).items():
                if value == X or values.get(net, X) != X or net in forced:
                    continue
                values[net] = value
                for load, _ in design.loads.get(net, ()):
                    if load not in queued:
                        queued.add(load)
                        pending.append(load)
        return values

    def _outputs(self, name, values):
        cell = self.design.cell_of(name)
        pins = self.design.pins[name]
        if cell.flop:
            return self._flop(cell, pins, values)
        if cell.latch:
            return {}
        results = {}
        for pin, function in cell.functions.items():
            net = pins.get(pin)
            if net is None:
                continue
            value = function.evaluate([values.get(pins.get(var), X) for var in function.variables])
            if pin in cell.three_states:
                disabled = cell.three_states[pin]
                off = disabled.evaluate([values.get(pins.get(var), X) for var in disabled.variables])
                value = value if off == ZERO else X
            results[net] = value
        return results

    def _flop(self, cell, pins, values):
        flop = cell.flop

        def active(function):
            if function is None:
                return ZERO
            return function.evaluate([values.get(pins.get(var), X) for var in function.variables])

        clear, preset = active(flop["clear"]), active(flop["preset"])
        state = X
        if clear == ONE and preset == ZERO:
            state = ZERO
        elif preset == ONE and clear == ZERO:
            state = ONE
        elif clear == ONE and preset == ONE:
            state = {"L": ZERO, "H": ONE}.get(flop["both"][0], X)
        if state == X:
            return {}
        states = {flop["state"][0]: state}
        if len(flop["state"]) > 1:
            inverse = {"L": ZERO, "H": ONE}.get(flop["both"][1], X) if clear == ONE and preset == ONE \
                else 1 - state
            states[flop["state"][1]] = inverse
        results = {}
        for pin, function in cell.functions.items():
            if pin in pins and all(var in states for var in function.variables):
                results[pins[pin]] = function.evaluate([states[var] for var in function.variables])
        return results


# ----------------------------------------------------------------------------
# Gates, their flops and resets
# ----------------------------------------------------------------------------

def unit_level(pattern):
    level = 0
    for part in pattern.split("."):
        if any(mark in part for mark in "*?["):
            break
        level += 1
    return level


def register_name(instance):
    name = re.sub(r"\$_(S?DFF|ALDFF|DLATCH|SDFF)\w*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return name.replace(".", "/")


def mode_nets(design):
    """Nets of test_mode and scan_en, with the outputs of their first buffers."""
    nets = set(design.driver) | set(design.loads) | design.netlist.wires
    found = {}
    for mode in MODE_NETS:
        named = sorted(net for net in nets if re.split(r"[./]", net)[-1] == mode)
        if not named:
            raise CheckError(f"no net named {mode} in {design.netlist.path}")
        top = min(net.count(".") for net in named)
        named = [design.net(net) for net in named if net.count(".") == top]
        buffered = []
        for net in named:
            for load, _ in design.loads.get(net, ()):
                follower = design.cell_of(load).follower
                if follower and not follower[2]:
                    buffered.append(design.pins[load][follower[1]])
        found[mode] = named + buffered
    return found


def clocked_flops(design, gate):
    """Flops on the gate's output through buffers and inverters, and other loads."""
    cell = design.cell_of(gate)
    start = design.pins[gate].get(cell.gate_pins.get("clock_gate_out_pin", "GCLK"))
    flops, others = [], []
    nets = [start] if start else []
    seen = set(nets)
    while nets:
        net = nets.pop()
        for load, pin in design.loads.get(net, ()):
            master = design.cell_of(load)
            if master.flop and pin in master.flop["clock_pins"]:
                flops.append(load)
            elif master.follower:
                output = design.pins[load].get(master.follower[1])
                if output and output not in seen:
                    seen.add(output)
                    nets.append(output)
            else:
                others.append(load)
    return sorted(flops), sorted(others)


def constant_of(design, net):
    if net in CONSTANTS:
        return CONSTANTS[net]
    driver = design.driver.get(net)
    if driver:
        function = design.cell_of(driver[0]).functions.get(driver[1])
        if function is not None and not function.variables:
            return function.binary([])
    return None


def reset_tree(design, flop):
    """Each reset pin's nets with their asserted levels, up through buffers and inverters.

    Pins tied to their inactive level are left out. Placement inserts
    inverter pairs into the reset tree, so inverters are followed with the
    level flipped, and the root is the first net not driven by either.
    """
    flop_group = design.cell_of(flop).flop
    controls = [flop_group[key] for key in ("clear", "preset") if flop_group[key]]
    chains = []
    for pin in flop_group["reset_pins"]:
        levels = [level for level in (ZERO, ONE) for control in controls if pin in control.variables
                  and control.evaluate([level if var == pin else X for var in control.variables]) == ONE]
        net = design.pins[flop].get(pin)
        if not levels or net is None:
            continue
        level = levels[0]
        chain = []
        tied = None
        while net is not None and net not in dict(chain):
            chain.append((net, level))
            tied = constant_of(design, net)
            if tied is not None:
                break
            net, inverted = design.follower_input(net)
            level = 1 - level if inverted else level
        if tied is not None and tied != chain[-1][1]:
            continue
        chains.append(chain)
    return chains


def analyse(design, pattern, require_gates, started):
    gates = []
    for name in sorted(design.pins):
        cell = design.cell_of(name)
        if cell.clock_gate and not fnmatch.fnmatchcase(name, pattern):
            gates.append(name)
    if require_gates and not gates:
        raise CheckError(f"no inferred clock gate in {design.netlist.path} outside {pattern}")
    evaluator = Evaluator(design)
    modes = mode_nets(design)
    unit_depth = unit_level(pattern)

    # One evaluation for each set of reset nets
    forced_modes = {net: ZERO for nets in modes.values() for net in nets}
    runs = {}
    rows = []
    for gate in gates:
        cell = design.cell_of(gate)
        flops, others = clocked_flops(design, gate)
        reset_flops, free_flops, resets, roots = [], [], {}, []
        for flop in flops:
            chains = reset_tree(design, flop)
            if not chains:
                free_flops.append(flop)
                continue
            reset_flops.append(flop)
            for chain in chains:
                for net, level in chain:
                    if resets.get(net, level) != level:
                        raise CheckError(f"net {net} asserts the reset of some flops behind {gate} "
                                         f"at 0 and of others at 1")
                    if constant_of(design, net) is None:
                        resets[net] = level
                if chain[-1] not in roots:
                    roots.append(chain[-1])

        key = frozenset(resets.items())
        if key not in runs:
            forced = dict(forced_modes)
            forced.update(resets)
            runs[key] = evaluator.run(forced)
        values = runs[key]

        # The test pin also opens the gate, so it joins the verdict
        enable = values.get(design.pins[gate].get(cell.gate_pins.get("clock_gate_enable_pin", "GATE")), X)
        test_net = design.pins[gate].get(cell.gate_pins.get("clock_gate_test_pin", "SCE"))
        test = ZERO if test_net is None else values.get(test_net, X)
        opened = ONE if ONE in (enable, test) else (ZERO if enable == test == ZERO else X)
        parts = re.split(r"[./]", gate)
        rows.append({
            "gate": gate,
            "unit": parts[unit_depth] if len(parts) > unit_depth + 1 else "(top)",
            "flops": flops,
            "reset_flops": reset_flops,
            "free_flops": free_flops,
            "others": others,
            "roots": roots,
            "enable": enable,
            "test": test,
            "verdict": VERDICTS[opened] if reset_flops else "no reset",
        })
    return {"rows": rows, "modes": modes, "runs": len(runs), "seconds": time.time() - started}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def describe_net(design, net):
    driver = design.driver.get(net)
    if driver:
        return f"{net} from {driver[0]} ({design.netlist.instances[driver[0]][0]})"
    return f"{net} ({'port' if net.split('[')[0] in design.netlist.ports else 'undriven'})"


def root_column(roots):
    if not roots:
        return "-"
    return roots[0][0] + (f" +{len(roots) - 1}" if len(roots) > 1 else "")


def report(design, result, arguments):
    rows = result["rows"]
    width = max([len(row["gate"]) for row in rows] + [12])
    lines = [f"netlist          {arguments.netlist}",
             f"Liberty          {', '.join(arguments.liberty)}",
             f"unit gates       {arguments.unit_gates}",
             f"inferred gates   {len(rows)}",
             f"held at 0        " + ", ".join(f"{mode} ({', '.join(nets)})"
                                             for mode, nets in result["modes"].items()),
             f"reset domains    {result['runs']} evaluated in {result['seconds']:.1f} s",
             "",
             "Enable of each inferred gate with its flops' reset asserted",
             "",
             f"  {'gate':<{width}s} {'unit':<14s} {'flops':>5s} {'reset net':<16s} "
             f"{'GATE':>4s} {'SCE':>4s}  verdict"]
    for row in rows:
        lines.append(f"  {row['gate']:<{width}s} {row['unit']:<14s} {len(row['flops']):5d} "
                     f"{root_column(row['roots']):<16s} {SHOWN[row['enable']]:>4s} "
                     f"{SHOWN[row['test']]:>4s}  {row['verdict']}")

    # Totals
    lines += ["", "Totals by verdict", "",
              f"  {'verdict':<10s} {'gates':>6s} {'flops':>7s}"]
    for verdict in ("open", "shut", "unknown", "no reset"):
        chosen = [row for row in rows if row["verdict"] == verdict]
        lines.append(f"  {verdict:<10s} {len(chosen):6d} {sum(len(row['flops']) for row in chosen):7d}")
    lines.append(f"  {'all':<10s} {len(rows):6d} {sum(len(row['flops']) for row in rows):7d}")

    # Reset roots and stray loads
    roots = collections.Counter(root for row in rows for root in row["roots"])
    lines += ["", "Reset roots held at their asserted level, found through buffers and inverters", ""]
    for (net, level), count in sorted(roots.items()):
        lines.append(f"  {SHOWN[level]}  {describe_net(design, net)}   behind {count} gates")
    free = sum(len(row["free_flops"]) for row in rows)
    lines.append(f"  flops with the reset tied off (no reset): {free}")
    strays = [(row["gate"], other) for row in rows for other in row["others"]]
    if strays:
        lines += ["", "Gate outputs that reach cells other than flops", ""]
        lines += [f"  {gate} -> {other} ({design.netlist.instances[other][0]})" for gate, other in strays]
    return lines


def exceptions(design, rows):
    names = sorted({register_name(flop) for row in rows if row["verdict"] in ("shut", "unknown")
                    for flop in row["reset_flops"]})
    chosen = set(names)
    covered = sum(1 for name in design.pins if design.cell_of(name).flop and register_name(name) in chosen)
    return names, covered


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set and no --liberty was given")
    return [os.path.join(flow_home, PLATFORM_LIB)]


def write(path, lines):
    try:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description="inferred clock gates open during their registers' reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", help="Liberty file (repeatable, macros too)")
    parser.add_argument("--unit-gates", default=UNIT_PATTERN,
                        help="instance pattern of the unit gates; its fixed levels place the unit name")
    parser.add_argument("--report")
    parser.add_argument("--except", dest="exceptions", help="write the registers behind gates not shown open")
    parser.add_argument("--check", action="store_true", help="fail unless every inferred gate is open")
    arguments = parser.parse_args()
    started = time.time()

    try:
        arguments.liberty = arguments.liberty or default_liberty()
        cells = read_library(arguments.liberty)
        design = Design(Netlist(arguments.netlist), cells)
        result = analyse(design, arguments.unit_gates, arguments.check, started)
        lines = report(design, result, arguments)
        names, covered = exceptions(design, result["rows"])
        closing = []
        if arguments.exceptions:
            write(arguments.exceptions, names)
            closing += ["", f"except list      {arguments.exceptions}: {len(names)} registers "
                            f"covering {covered} flops"]
        failed = [row for row in result["rows"] if row["verdict"] in ("shut", "unknown")]
        verdict = "FAIL" if failed else "PASS"
        closing += ["", f"{verdict}  gate_reset  {len(failed)} of {len(result['rows'])} inferred gates "
                        f"not shown open in reset ({time.time() - started:.1f} s)"]
        if arguments.report:
            write(arguments.report, lines + closing)
    except CheckError as error:
        print(f"FAIL  gate_reset  {error}")
        return 2

    # The table runs to hundreds of lines, so only the totals go to the terminal
    if arguments.report:
        first = lines.index("Totals by verdict")
        lines = lines[first:first + 8]
    print("\n".join(lines + closing))
    return 1 if arguments.check and failed else 0


if __name__ == "__main__":
    sys.exit(main())
