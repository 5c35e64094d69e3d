#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_mux_check.py   structural check of the test clock muxes
# ----------------------------------------------------------------------------

import argparse
import bisect
import collections
import re
import sys

MUX_NAME      = re.compile(r"^u_(\w+)_mux\.u_mux$")
MUX_CELL      = re.compile(r"^sg13g2_mux2_\d+$")
MUX_PORTS     = ("clk", "hclk", "smp_clk")
SCAN_PORT     = "scan_clk"
MODE_PORT     = "test_mode"
FUNCTION_PIN  = "A0"
TEST_PIN      = "A1"
SELECT_PIN    = "S"
OUTPUT_PIN    = "X"

PAD_CELL      = re.compile(r"^sg13g2_IOPad\w*$")
BUFFER_CELL   = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
DIODE_CELL    = re.compile(r"^sg13g2_antennanp$")

# Pin directions by name, from the kit's Liberty files and the SRAM macros
OUTPUT_PINS   = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
PAD_PIN       = "pad"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[().,;{}\[\]:=\#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class CheckError(Exception):
    pass


def shown(net):
    return net.lstrip("\\")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.path = path
        self.size = len(text)
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = self._tokenize(text)
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.assigned = set()
        self.instances = {}
        self._parse()
        self._connect()

    def _line(self, offset):
        return bisect.bisect_left(self.lines, offset) + 1

    def _tokenize(self, text):
        tokens = []
        offset = 0
        while offset < len(text):
            match = TOKEN.match(text, offset)
            if not match:
                raise CheckError(f"{self.path} line {self._line(offset)}: cannot read "
                                 f"'{text[offset:offset + 20].split()[0]}'")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(kind)
                if kind == "constant":
                    value = re.sub(r"\s", "", value)
                tokens.append((kind, value, offset))
            offset = match.end()
        return tokens

    # ---- Token stream ------------------------------------------------------

    def _peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", self.size)
        return self.tokens[self.position]

    def _next(self):
        token = self._peek()
        self.position += 1
        return token

    def _fail(self, token, message):
        raise CheckError(f"{self.path} line {self._line(token[2])}: {message} at '{token[1]}'")

    def _expect(self, value):
        token = self._next()
        if token[1] != value:
            self._fail(token, f"expected '{value}'")
        return token

    def _identifier(self):
        token = self._next()
        if token[0] not in ("name", "escaped"):
            self._fail(token, "expected a name")
        return token[1]

    def _number(self):
        token = self._next()
        if token[0] != "number":
            self._fail(token, "expected a number")
        return int(token[1])

    # ---- Statements --------------------------------------------------------

    def _parse(self):
        self._expect("module")
        self.module = self._identifier()
        self.header = []
        if self._peek()[1] == "(":
            self._next()
            while self._peek()[1] != ")":
                token = self._peek()
                if token[1] in DECLARATIONS:
                    self._fail(token, "ports declared in the header are not read")
                self.header.append(self._identifier())
                if self._peek()[1] == ",":
                    self._next()
            self._next()
        self._expect(";")

        while True:
            token = self._peek()
            if token[0] == "end":
                self._fail(token, "no endmodule")
            if token[1] == "endmodule":
                self._next()
                break
            if token[1] in DECLARATIONS:
                self._declaration()
            elif token[1] == "assign":
                self._assign()
            elif token[0] in ("name", "escaped"):
                self._instance()
            else:
                self._fail(token, "unexpected statement")

        token = self._peek()
        if token[0] != "end":
            self._fail(token, "the netlist must hold exactly one flat module")
        for port in self.header:
            if port not in self.ports:
                raise CheckError(f"{self.path}: port {shown(port)} has no direction")

    def _range(self):
        self._expect("[")
        high = self._number()
        self._expect(":")
        low = self._number()
        self._expect("]")
        return high, low

    def _declaration(self):
        kind = self._next()[1]
        span = self._range() if self._peek()[1] == "[" else None
        while True:
            name = self._identifier()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self._next()
            if token[1] == ";":
                return
            if token[1] != ",":
                self._fail(token, "unexpected declaration")

    def _assign(self):
        start = self._next()
        while True:
            token = self._next()
            if token[0] == "end":
                self._fail(start, "assign without ';'")
            if token[1] == ";":
                return
            if token[0] in ("name", "escaped"):
                self.assigned.add(token[1])

    def _instance(self):
        cell = self._identifier()
        if self._peek()[1] == "#":
            self._fail(self._peek(), "parameters on an instance are not read")
        name = shown(self._identifier())
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} is declared twice")
        self._expect("(")
        pins = {}
        while self._peek()[1] != ")":
            token = self._next()
            if token[1] != ".":
                self._fail(token, f"instance {name}: connection by position is not read")
            pin = self._identifier()
            if pin in pins:
                self._fail(token, f"instance {name}: pin {pin} connected twice")
            self._expect("(")
            pins[pin] = self._expression() if self._peek()[1] != ")" else []
            self._expect(")")
            if self._peek()[1] == ",":
                self._next()
        self._next()
        self._expect(";")
        self.instances[name] = (cell, pins)

    def _expression(self):
        token = self._peek()
        if token[1] == "{":
            self._next()
            bits = []
            while True:
                bits += self._expression()
                token = self._next()
                if token[1] == "}":
                    return bits
                if token[1] != ",":
                    self._fail(token, "unexpected concatenation")
        if token[0] in ("constant", "number"):
            self._next()
            return [None]
        name = self._identifier()
        if self._peek()[1] == "[":
            self._next()
            high = low = self._number()
            if self._peek()[1] == ":":
                self._next()
                low = self._number()
            self._expect("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        return [f"{name}[{index}]" for index in _span((high, low))]

    # ---- Connectivity ------------------------------------------------------

    def _connect(self):
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.port_nets = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin == PAD_PIN and PAD_CELL.match(cell):
                        self.port_nets.setdefault(net, []).append(name)
                    elif pin in OUTPUT_PINS:
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            bits = ([f"{port}[{index}]" for index in _span(self.ranges[port])]
                    if port in self.ranges else [port])
            for bit in bits:
                if kind in ("input", "inout"):
                    self.drivers[bit].append(("port", bit))
                if kind in ("output", "inout"):
                    self.loads[bit].append(("port", bit))

    def cell(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin not in pins:
            raise CheckError(f"{instance} ({cell}) has no pin {pin}")
        nets = pins[pin]
        if len(nets) != 1 or nets[0] is None:
            raise CheckError(f"{instance} ({cell}) pin {pin} is not on a single net")
        return nets[0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            names = ", ".join(f"{name}.{pin}" for name, pin in drivers) or "nothing"
            raise CheckError(f"net {shown(net)} is driven by {names}")
        if net in self.assigned or net.rsplit("[", 1)[0] in self.assigned:
            raise CheckError(f"net {shown(net)} is joined to another net by an assign")
        return drivers[0]


def _span(pair):
    high, low = pair
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def find_pads(netlist):
    pads = {}
    for port in MUX_PORTS + (SCAN_PORT, MODE_PORT):
        if netlist.ports.get(port) != "input":
            pads[port] = CheckError(f"no input port {port}")
            continue
        found = netlist.port_nets.get(port, [])
        if len(found) != 1:
            pads[port] = CheckError(f"port {port} reaches {plural(len(found), 'pad')}, expected 1")
            continue
        pad = found[0]
        loads = [name for name, _ in netlist.loads.get(port, []) if name != "port"]
        if loads:
            pads[port] = CheckError(f"port {port} also feeds {', '.join(loads)} beside pad {pad}")
            continue
        if "p2c" not in netlist.instances[pad][1]:
            pads[port] = CheckError(f"pad {pad} on port {port} has no core-side output p2c")
            continue
        pads[port] = pad
    return pads


def pad_for(pads, port):
    pad = pads[port]
    if isinstance(pad, CheckError):
        raise pad
    return pad


def trace_back(netlist, instance, pin):
    """The pad behind a pin, through buffers and inverters."""
    net = netlist.pin_net(instance, pin)
    nets = [net]
    buffers = inverters = 0
    while True:
        source, source_pin = netlist.driver(net)
        if source == "port":
            raise CheckError(f"{pin} comes from port {shown(net)} without a pad")
        cell = netlist.cell(source)
        if PAD_CELL.match(cell) and source_pin == "p2c":
            return source, buffers, inverters, nets
        if BUFFER_CELL.match(cell):
            buffers += 1
        elif INVERTER_CELL.match(cell):
            inverters += 1
        else:
            raise CheckError(f"{pin} comes from {cell} {source}.{source_pin}, "
                             f"which is neither a buffer nor a pad")
        net = netlist.pin_net(source, "A")
        if net in nets:
            raise CheckError(f"{pin} lies on a loop through {shown(net)}")
        nets.append(net)


def trace_forward(netlist, pad, accepted):
    """Every load of a pad output through buffers and inverters, which must be accepted pins or diodes."""
    start = netlist.pin_net(pad, "p2c")
    nets = [start]
    ends = []
    buffers = inverters = diodes = 0
    queue = [start]
    while queue:
        net = queue.pop()
        netlist.driver(net)
        if not netlist.loads.get(net):
            raise CheckError(f"pad {pad} side ends in {shown(net)}, which has no load")
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                raise CheckError(f"pad {pad} side reaches output port {shown(net)}")
            cell = netlist.cell(load)
            if (load, pin) in accepted:
                ends.append((load, pin))
                continue
            if DIODE_CELL.match(cell):
                diodes += 1
                continue
            if BUFFER_CELL.match(cell) and pin == "A":
                buffers += 1
                output = netlist.pin_net(load, "X")
            elif INVERTER_CELL.match(cell) and pin == "A":
                inverters += 1
                output = netlist.pin_net(load, "Y")
            else:
                raise CheckError(f"pad {pad} side also feeds {cell} {load}.{pin}")
            if output in nets:
                raise CheckError(f"pad {pad} side loops through {shown(output)}")
            nets.append(output)
            queue.append(output)
    return ends, through(buffers, inverters), diodes, nets


def through(buffers, inverters):
    words = plural(buffers, "buffer")
    if inverters:
        words += f" and {plural(inverters, 'inverter')}"
    return words


def check_input(netlist, pads, mux, pin, port, role):
    expected = pad_for(pads, port)
    pad, buffers, inverters, nets = trace_back(netlist, mux, pin)
    if pad != expected:
        ports = [shown(net) for net in netlist.instances[pad][1].get(PAD_PIN, []) if net]
        raise CheckError(f"{pin} from pad {pad} (port {', '.join(ports) or 'none'}), "
                         f"expected the {role} pad {expected}")
    if inverters % 2:
        raise CheckError(f"{pin} from pad {pad} through {through(buffers, inverters)}, "
                         f"so it is inverted")
    return f"{pin} from pad {pad} through {through(buffers, inverters)}", nets


def check_pad_side(netlist, pads, mux, port):
    pad = pad_for(pads, port)
    ends, path, diodes, nets = trace_forward(netlist, pad, {(mux, FUNCTION_PIN)})
    if ends != [(mux, FUNCTION_PIN)]:
        raise CheckError(f"pad {pad} reaches {FUNCTION_PIN} {len(ends)} times")
    return f"pad {pad} feeds {FUNCTION_PIN} alone through {path}, {plural(diodes, 'diode')}", nets


def check_scan_side(netlist, pads, muxes):
    pad = pad_for(pads, SCAN_PORT)
    accepted = {(mux, TEST_PIN) for mux in muxes}
    ends, path, diodes, _ = trace_forward(netlist, pad, accepted)
    missing = sorted(accepted - set(ends))
    if missing:
        raise CheckError(f"pad {pad} does not reach {', '.join(f'{m}.{p}' for m, p in missing)}")
    if len(ends) != len(set(ends)):
        raise CheckError(f"pad {pad} reaches a test input twice")
    return f"pad {pad} feeds the {len(ends)} test inputs alone through {path}, {plural(diodes, 'diode')}", []


def check_output(netlist, mux, inputs):
    net = netlist.pin_net(mux, OUTPUT_PIN)
    source, _ = netlist.driver(net)
    if source != mux:
        raise CheckError(f"X net {shown(net)} is driven by {source}")
    loads = netlist.loads.get(net, [])
    if not loads:
        raise CheckError(f"X net {shown(net)} has no load")
    for load, pin in loads:
        if load == "port":
            raise CheckError(f"X net {shown(net)} is an output port")
        if load == mux or PAD_CELL.match(netlist.cell(load)):
            raise CheckError(f"X net {shown(net)} feeds {netlist.cell(load)} {load}.{pin}")
    if net in inputs:
        raise CheckError(f"X net {shown(net)} is looped back to the mux inputs")
    return f"X drives {shown(net)} alone, {plural(len(loads), 'load')}", []


def run(path):
    results = []

    def record(name, check):
        try:
            message, nets = check()
            results.append((True, name, message))
            return nets
        except CheckError as error:
            results.append((False, name, str(error)))
            return []

    netlist = Netlist(path)
    pads = find_pads(netlist)

    muxes = {}
    for name in netlist.instances:
        match = MUX_NAME.match(name)
        if match:
            muxes[match.group(1)] = name
    found = ", ".join(sorted(muxes.values())) or "none"
    if sorted(muxes) == sorted(MUX_PORTS):
        results.append((True, "muxes", f"found {found}"))
    else:
        expected = ", ".join(f"u_{port}_mux.u_mux" for port in MUX_PORTS)
        results.append((False, "muxes", f"found {found}, expected {expected}"))

    for port in MUX_PORTS:
        label = f"u_{port}_mux"
        mux = muxes.get(port)
        if mux is None:
            results += [(False, label, f"no instance {label}.u_mux")] * 5
            continue
        cell = netlist.cell(mux)
        if not MUX_CELL.match(cell):
            results += [(False, label, f"{mux} is a {cell}, not a kit mux")] * 5
            continue

        inputs = []
        inputs += record(label, lambda: check_input(netlist, pads, mux, FUNCTION_PIN, port, "functional"))
        inputs += record(label, lambda: check_input(netlist, pads, mux, TEST_PIN, SCAN_PORT, "scan clock"))
        inputs += record(label, lambda: check_input(netlist, pads, mux, SELECT_PIN, MODE_PORT, "test mode"))
        inputs += record(label, lambda: check_pad_side(netlist, pads, mux, port))
        record(label, lambda: check_output(netlist, mux, set(inputs)))

    record(SCAN_PORT, lambda: check_scan_side(netlist, pads, list(muxes.values())))
    return results


def check(path):
    try:
        results = run(path)
    except CheckError as error:
        return [f"FAIL  clock_mux  {error}"], False
    failed = sum(1 for passed, _, _ in results if not passed)
    lines = [f"{'PASS' if passed else 'FAIL'}  clock_mux  {name}: {message}"
             for passed, name, message in results]
    if failed:
        lines.append(f"FAIL  clock_mux  {failed} of {len(results)} checks failed in {path}")
    else:
        lines.append(f"PASS  clock_mux  {len(results)} checks passed in {path}")
    return lines, not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    passed = True
    for path in args.netlists:
        found, good = check(path)
        lines += found
        passed = passed and good

    print("\n".join(lines))
    if args.report:
        try:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL  clock_mux  cannot write {args.report}: {error}")
            return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
