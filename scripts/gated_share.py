#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gated_share.py   share of flops behind a unit clock gate
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys

PLATFORM_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
GATE_PATTERN = "u_core.u_cg_*"
SHARE_MIN    = 90.0
PAD          = "sg13g2_IOPad"
ERRORS       = ("cell", "loop")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class CellLibrary:
    """Pin directions and the role of each cell, from Liberty files."""

    def __init__(self):
        self.directions = {}
        self.flop_clock = {}
        self.latches = set()
        self.clock_gates = set()
        self.gate_pins = {}
        self.followers = {}
        self.muxes = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        if not starts:
            raise CheckError(f"no cell in Liberty {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            self._read_cell(match.group(1), text[match.end():end])

    def _read_cell(self, name, body):
        pins = {}
        functions = {}
        headers = []
        for match in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            headers.append((match.start(), match.group(1)))
            block = body[match.end():match.end() + 4000]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', block)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block.split("timing")[0])
            pins[match.group(1)] = direction.group(1) if direction else "input"
            if function:
                functions[match.group(1)] = function.group(1).replace(" ", "")
        for match in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            block = body[match.end():match.end() + 2000]
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', block)
            pins[match.group(1)] = direction.group(1) if direction else "input"
        self.directions[name] = pins

        flop = re.search(r'\bff\s*\([^)]*\)\s*\{([^}]*)\}', body)
        if flop:
            clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', flop.group(1))
            pin = re.sub(r'[^\w]', '', clocked.group(1)) if clocked else "CLK"
            self.flop_clock[name] = pin
        elif re.search(r'\blatch\s*\(', body) and "clock_gating_integrated_cell" not in body:
            self.latches.add(name)
        if "clock_gating_integrated_cell" in body:
            self.clock_gates.add(name)
            roles = {}
            for role in ("clock_gate_clock_pin", "clock_gate_out_pin"):
                found = re.search(role + r'\s*:\s*"?true', body)
                owners = [pin for start, pin in headers if found and start < found.start()]
                if owners:
                    roles[role] = owners[-1]
            if len(roles) == 2:
                self.gate_pins[name] = (roles["clock_gate_clock_pin"], roles["clock_gate_out_pin"])

        # Buffers and inverters pass a clock on unchanged in kind
        inputs = [pin for pin, kind in pins.items() if kind == "input"]
        outputs = [pin for pin, kind in pins.items() if kind == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and not flop:
            function = re.sub(r"[()]", "", functions.get(outputs[0], ""))
            if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
                self.followers[name] = (inputs[0], outputs[0])

        # Two-input muxes as (select, input at select low, input at select high)
        if len(inputs) == 3 and len(outputs) == 1 and not flop:
            mux = re.fullmatch(r"\(!(\w+)\*(\w+)\)\+\((\w+)\*(\w+)\)", functions.get(outputs[0], ""))
            if mux and mux.group(1) == mux.group(3):
                self.muxes[name] = (mux.group(1), mux.group(2), mux.group(4))

    def direction(self, cell, pin):
        return self.directions.get(cell, {}).get(pin)


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s          |
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][\w$]*)     |
    (?P<mark>[()\[\]{}.,;:=#])
""", re.X)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text + " "):
        if match.group("escaped") is not None:
            tokens.append(("name", match.group("escaped")))
        elif match.group("number") is not None:
            tokens.append(("number", match.group("number")))
        elif match.group("name") is not None:
            tokens.append(("name", match.group("name")))
        else:
            tokens.append(("mark", match.group("mark")))
    return tokens


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return ["1'b" + bit for bit in bits]


class Netlist:
    """One flat module: instances with their pin bits, and net aliases."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        try:
            self._parse(tokenize(text))
        except (IndexError, ValueError):
            raise CheckError(f"cannot parse {path} near token {self.position} of {len(self.tokens)}")

    def _parse(self, tokens):
        modules = sum(1 for kind, value in tokens if kind == "name" and value == "module")
        if modules != 1:
            raise CheckError(f"{self.path} holds {modules} modules; a flat netlist has one")
        self.tokens = tokens
        self.position = 0
        self._skip_to(";")
        while self.position < len(tokens):
            kind, word = tokens[self.position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration(word)
            elif word == "assign":
                self._assign()
            elif kind == "name":
                self._instance()
            else:
                self.position += 1

    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position][1]

    def _skip_to(self, mark):
        while self._next()[1] != mark:
            pass

    def _range(self):
        self._next()
        msb = int(self._next()[1])
        self._next()
        lsb = int(self._next()[1])
        self._next()
        return msb, lsb

    def _declaration(self, kind):
        self._next()
        bounds = None
        if self._peek() == "[":
            bounds = self._range()
        while True:
            name = self._next()[1]
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self._next()[1] == ";":
                return

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression(self):
        """Bits of an expression, most significant first."""
        kind, word = self._next()
        if word == "{":
            bits = []
            while True:
                if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                    count = int(self._next()[1])
                    self._next()
                    inner = self._expression()
                    self._next()
                    bits += inner * count
                else:
                    bits += self._expression()
                mark = self._next()[1]
                if mark == "}":
                    return bits
        if kind == "number":
            return constant_bits(word)
        if self._peek() == "[":
            self._next()
            first = int(self._next()[1])
            if self._peek() == ":":
                self._next()
                second = int(self._next()[1])
                self._next()
                step = -1 if first >= second else 1
                return [f"{word}[{index}]" for index in range(first, second + step, step)]
            self._next()
            return [f"{word}[{first}]"]
        return self.bits(word)

    def _assign(self):
        self._next()
        target = self._expression()
        self._next()
        source = self._expression()
        self._next()
        self.aliases += list(zip(target, source))

    def _instance(self):
        cell = self._next()[1]
        if self._peek() == "#":
            self._next()
            depth = 0
            while True:
                word = self._next()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
        name = self._next()[1]
        pins = {}
        self._next()
        while self._peek() != ")":
            if self._peek() == ",":
                self._next()
                continue
            self._next()
            pin = self._next()[1]
            self._next()
            bits = [] if self._peek() == ")" else self._expression()
            self._next()
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self._next()
        self._next()
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

def drivers(netlist, library):
    """Net bit to the (instance, pin) that drives it."""
    driven = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if library.direction(cell, pin.split("[")[0]) == "output":
                driven[net] = (name, pin)
    for target, source in netlist.aliases:
        driven.setdefault(target, ("=", source))
    return driven


ClockPath = collections.namedtuple("ClockPath", "root units inferred")


class ClockTracer:
    """Walk from a clock net up to its root, through followers, muxes and gates."""

    def __init__(self, netlist, library, driven, pattern=GATE_PATTERN):
        self.netlist = netlist
        self.library = library
        self.driven = driven
        self.pattern = pattern.replace("/", ".")
        self.known = {}
        self.open = set()

    def trace(self, net):
        path = self.known.get(net)
        if path is not None:
            return path
        if net in self.open:
            return ClockPath(("loop", net), (), ())
        self.open.add(net)
        try:
            path = self._step(net)
        except RecursionError:
            raise CheckError(f"clock path through {net} is too deep to walk")
        finally:
            self.open.discard(net)
        self.known[net] = path
        return path

    def _step(self, net):
        if net not in self.driven:
            kind = "port" if net.split("[")[0] in self.netlist.ports else "undriven"
            return ClockPath((kind, net), (), ())
        instance, pin = self.driven[net]
        if instance == "=":
            return self.trace(pin)
        cell, pins = self.netlist.instances[instance]
        library = self.library
        if cell.startswith(PAD):
            return ClockPath(("pad", instance), (), ())

        if cell in library.followers:
            return self.trace(pins.get(library.followers[cell][0], ""))

        # The test clock muxes pass the functional clock at select low and the
        # scan clock at select high. Gating is judged on the functional input
        # only, and the scan input is walked as well so that it cannot hide an
        # unknown cell.
        if cell in library.muxes:
            functional, scan = library.muxes[cell][1:]
            scan_path = self.trace(pins.get(scan, ""))
            if scan_path.root[0] in ERRORS:
                return scan_path
            return self.trace(pins.get(functional, ""))

        if cell in library.gate_pins:
            clock_in, clock_out = library.gate_pins[cell]
            if pin != clock_out:
                return ClockPath(("cell", f"{instance} ({cell}, pin {pin})"), (), ())
            upstream = self.trace(pins.get(clock_in, ""))
            if upstream.root[0] in ERRORS:
                return upstream
            if fnmatch.fnmatchcase(instance.replace("/", "."), self.pattern):
                return upstream._replace(units=(instance,) + upstream.units)
            return upstream._replace(inferred=(instance,) + upstream.inferred)

        return ClockPath(("cell", f"{instance} ({cell})"), (), ())


def clock_root(net, netlist, library, driven, pattern=GATE_PATTERN):
    """("gate", nearest unit gate) when one is on the clock path, else the root or the fault."""
    path = ClockTracer(netlist, library, driven, pattern).trace(net)
    if path.units:
        return "gate", path.units[0]
    return path.root


def gated_share(netlist, library, pattern=GATE_PATTERN):
    tracer = ClockTracer(netlist, library, drivers(netlist, library), pattern)
    gates = collections.Counter()
    ungated = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name, (cell, pins) in netlist.instances.items():
        clock_pin = library.flop_clock.get(cell)
        if clock_pin is None:
            continue
        path = tracer.trace(pins.get(clock_pin, ""))
        kind, where = path.root
        if kind == "loop":
            raise CheckError(f"clock path of {name} runs in a loop through net {where}")
        if kind == "cell":
            raise CheckError(f"clock path of {name} passes {where}, neither buffer, inverter, mux nor clock gate")

        counts = units[unit_of(name)]
        counts["flops"] += 1
        if path.units:
            gates[path.units[0]] += 1
            counts["gated"] += 1
            counts["inferred"] += bool(path.inferred)
        else:
            ungated[unit_of(name)] += 1
            counts["free"] += bool(path.inferred)

    totals = sum(units.values(), collections.Counter())
    share = 100.0 * totals["gated"] / totals["flops"] if totals["flops"] else 0.0
    return {"flops": totals["flops"], "gated": totals["gated"], "share": share, "gates": gates,
            "ungated": ungated, "inferred": totals["inferred"], "inferred_ungated": totals["free"],
            "units": units}


def unit_of(instance):
    parts = re.split(r"[./]", instance)
    return ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set and no --liberty was given")
    return [os.path.join(flow_home, PLATFORM_LIB)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(result, netlist_path, minimum):
    lines = [f"netlist          {netlist_path}",
             f"flops            {result['flops']}",
             f"gated flops      {result['gated']}",
             f"gated share %    {result['share']:.1f}",
             f"inferred gated   {result['inferred']}",
             f"inferred ungated {result['inferred_ungated']}",
             "",
             "flops by unit gate"]
    for gate, count in sorted(result["gates"].items()):
        lines.append(f"  {gate:<40s} {count:6d}")
    lines += ["", "ungated flops by unit"]
    for unit, count in sorted(result["ungated"].items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {unit:<40s} {count:6d}")

    # Flops by unit
    lines += ["",
              "flops by unit, where inferred counts the gated flops that are also behind an inferred",
              "gate and free the ungated flops behind an inferred gate",
              "",
              f"  {'unit':<32s} {'flops':>7s} {'gated':>7s} {'inferred':>9s} {'free':>7s}"]
    columns = ("flops", "gated", "inferred", "free")
    widths = (7, 7, 9, 7)
    for unit, counts in sorted(result["units"].items()):
        values = [counts[column] for column in columns]
        lines.append(f"  {unit:<32s} " + " ".join(f"{value:{width}d}" for value, width in zip(values, widths)))
    totals = (result["flops"], result["gated"], result["inferred"], result["inferred_ungated"])
    lines.append(f"  {'total':<32s} " + " ".join(f"{value:{width}d}" for value, width in zip(totals, widths)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="share of flops behind a unit clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="standard cell Liberty (repeatable)")
    parser.add_argument("--minimum", type=float, default=SHARE_MIN)
    parser.add_argument("--pattern", default=GATE_PATTERN, help="instance names of the unit gates")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    try:
        library = CellLibrary()
        for path in args.liberty or default_liberty():
            library.read(path)
        netlist = Netlist(args.netlist)
        result = gated_share(netlist, library, args.pattern)
    except CheckError as error:
        print(f"FAIL  gated_share  {error}")
        return 1
    if result["flops"] == 0:
        print(f"FAIL  gated_share  no flop found in {args.netlist}")
        return 1

    lines = report(result, args.netlist, args.minimum)
    verdict = "PASS" if result["share"] >= args.minimum else "FAIL"
    lines += ["", f"{verdict}  gated_share  {result['share']:.1f}% of {result['flops']} flops "
                  f"behind {args.pattern} (at least {args.minimum:.0f}%), "
                  f"{result['inferred']} of them also behind an inferred gate"]
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
