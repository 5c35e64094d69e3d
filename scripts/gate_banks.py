#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_banks.py   flops behind each clock gate, by enable
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gated_share  # noqa: E402

LOADS        = ["full", "partial", "idle"]
BUSY_LOADS   = ["full", "partial"]
SCOPE        = "gusty_tof_tb/dut"
DESIGN       = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json")
MARGIN       = 0.3
SLEW_NS      = 0.1       # clock slew at which the CLK-pin energy is read
PERIOD_SLACK = 1         # ps between the simulated and the specified clk period
MEMORY       = "RM_IHPSG13_"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

RECORD   = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|IG)\s+\d+\))+)\s*\)$")
FIELD    = re.compile(r"\((\w+)\s+(\d+)\)")
OPENING  = re.compile(r"\((SAIFILE|INSTANCE|NET|PORT)(?:\s+(\S+))?$")
PROPERTY = re.compile(r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|VENDOR|DATE|DIVIDER|TIMESCALE|DURATION)"
                      r"(\s[^()]*)?\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path, scope):
    """Net records (T0, T1, TC) in the scope, and the duration in ps."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    target = scope.split("/")
    stack = []
    nets = {}
    duration = None
    timescale = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue

        record = RECORD.match(text)
        if record:
            instances = [name for kind, name in stack if kind == "INSTANCE"]
            if stack and stack[-1][0] in ("NET", "PORT") and instances == target:
                nets[unescape(record.group(1))] = {key: int(value) for key, value in FIELD.findall(record.group(2))}
            continue
        opening = OPENING.match(text)
        if opening:
            stack.append((opening.group(1), unescape(opening.group(2) or "")))
            continue
        found = PROPERTY.match(text)
        if found:
            value = (found.group(2) or "").strip()
            if found.group(1) == "DURATION":
                duration = int(value)
            if found.group(1) == "TIMESCALE":
                timescale = value.replace(" ", "")
            continue
        if re.fullmatch(r"\)+", text) and len(text) <= len(stack):
            del stack[len(stack) - len(text):]
            continue
        raise CheckError(f"unparsed line {number} of {path}: {text[:80]}")

    if timescale != "1ps":
        raise CheckError(f"{path} has timescale {timescale}, not 1 ps")
    if not duration or not nets:
        raise CheckError(f"{path} holds no activity under {scope}")
    return nets, duration


def instance_power(path):
    """Total power in W of every instance."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    number = re.compile(r"[-+]?[0-9.]+(e[-+]?[0-9]+)?$")
    header = (["Internal", "Switching", "Leakage", "Total"], ["Power", "Power", "Power", "Power", "(Watts)"])
    power = {}
    for index, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields in header or re.fullmatch(r"-+", line.strip()):
            continue
        if len(fields) != 5 or not all(number.match(field) for field in fields[:4]):
            raise CheckError(f"unparsed line {index} of {path}: {line.strip()[:80]}")
        power[unescape(fields[4])] = float(fields[3])
    if not power:
        raise CheckError(f"no instance power in {path}")
    return power


def net_record(nets, net, load, what):
    """Activity of a net, with the tie-offs as constant records."""
    if net in ("1'b0", "1'b1"):
        return None
    record = nets.get(net)
    if record is None or "T1" not in record or "TC" not in record:
        raise CheckError(f"{load}: no activity record of net {net}, {what}")
    return record


def duty(nets, net, duration, load, what):
    if net in ("1'b0", "1'b1"):
        return float(net[-1])
    return net_record(nets, net, load, what)["T1"] / duration


# ----------------------------------------------------------------------------
# Clock-pin energy
# ----------------------------------------------------------------------------

def table_value(block, kind):
    """Value of a rise_power or fall_power table at SLEW_NS, 0 when absent."""
    match = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return 0.0
    body = match.group(1)
    listed = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not listed:
        raise CheckError(f"{kind} table without values in Liberty")
    values = [float(value) for value in re.findall(r"[-+]?[0-9.]+(?:e[-+]?\d+)?", listed.group(1))]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    if not index:
        return values[0]
    slews = [float(value) for value in index.group(1).split(",")]
    if SLEW_NS <= slews[0]:
        return values[0]
    for position in range(1, len(slews)):
        if SLEW_NS <= slews[position]:
            fraction = (SLEW_NS - slews[position - 1]) / (slews[position] - slews[position - 1])
            return values[position - 1] + fraction * (values[position] - values[position - 1])
    return values[len(slews) - 1]


def clock_energy(paths, clock_pins):
    """CLK-pin internal energy per clock cycle in pJ of each flop cell."""
    energy = {}
    for path in paths:
        text = open(path).read()
        scale = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not scale or scale.group(2).lower() != "pf" or re.search(r'voltage_unit\s*:\s*"1V"', text) is None:
            raise CheckError(f"{path} is not in pF and V, so its internal power is not in pJ")
        starts = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
        for position, start in enumerate(starts):
            cell = start.group(1)
            if cell not in clock_pins:
                continue
            end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
            body = text[start.end():end]
            pin = re.search(r'\bpin\s*\(\s*"?' + clock_pins[cell] + r'"?\s*\)\s*\{', body)
            if not pin:
                continue
            after = re.search(r'\n\s*(pin|bus|ff|statetable)\s*\(', body[pin.end():])
            block = body[pin.end():pin.end() + after.start()] if after else body[pin.end():]
            groups = re.split(r"\binternal_power\s*\(\s*\)", block)[1:]
            if groups:
                per_state = [table_value(group, "rise_power") + table_value(group, "fall_power") for group in groups]
                energy[cell] = float(scale.group(1)) * sum(per_state) / len(per_state)
    return energy


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

Flop = collections.namedtuple("Flop", "name cell unit_gate bank q")


def output_net(cell, pins, library):
    outputs = [pin for pin, kind in library.directions.get(cell, {}).items() if kind == "output"]
    for pin in sorted(outputs, key=lambda pin: (pin != "Q", pin)):
        if pins.get(pin):
            return pins[pin]
    return None


def find_banks(netlist, library, pattern):
    driven = gated_share.drivers(netlist, library)
    tracer = gated_share.ClockTracer(netlist, library, driven, pattern)
    gates = {name: pins for name, (cell, pins) in netlist.instances.items() if cell in library.gate_pins}
    units = sorted(name for name in gates if fnmatch.fnmatchcase(name.replace("/", "."), tracer.pattern))
    inferred = sorted(set(gates) - set(units))

    # Unit gate above each inferred gate
    above = {}
    for gate in inferred:
        cell = netlist.instances[gate][0]
        path = tracer.trace(gates[gate].get(library.gate_pins[cell][0], ""))
        if path.root[0] in gated_share.ERRORS:
            raise CheckError(f"clock path of gate {gate} passes {path.root[1]}")
        above[gate] = path.units[0] if path.units else None

    # Cycles of each gate are counted on the clock in front of its unit gate,
    # because the gates on hclk and smp_clk run slower than clk.
    sources = {}
    for gate in gates:
        top = above.get(gate) or gate
        sources[gate] = gates[top].get(library.gate_pins[netlist.instances[top][0]][0], "")

    flops = []
    macros = collections.Counter()
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith(MEMORY):
            path = tracer.trace(pins.get("A_CLK", ""))
            if path.units:
                macros[path.units[0]] += 1
            continue
        clock = library.flop_clock.get(cell)
        if clock is None:
            continue
        path = tracer.trace(pins.get(clock, ""))
        if path.root[0] == "loop":
            raise CheckError(f"clock path of {name} runs in a loop through net {path.root[1]}")
        if path.root[0] == "cell":
            raise CheckError(f"clock path of {name} passes {path.root[1]}, neither buffer, inverter, mux nor gate")
        flops.append(Flop(name, cell, path.units[0] if path.units else None,
                          path.inferred[0] if path.inferred else None, output_net(cell, pins, library)))
    if not flops:
        raise CheckError(f"no flop in {netlist.path}")
    return gates, units, inferred, above, sources, flops, macros


# ----------------------------------------------------------------------------
# Figures per workload
# ----------------------------------------------------------------------------

def workload(load, work, scope, gates, sources, flops, netlist, library, clock_port, period_ps):
    nets, duration = read_activity(os.path.join(work, f"{load}.saif"), scope)
    power = instance_power(os.path.join(work, f"{load}.instances.txt"))

    # The bench rounds the half period to 1 ps, so cycles are counted in the
    # simulated period taken from the clock pin.
    clock = nets.get(clock_port, {}).get("TC")
    if not clock:
        raise CheckError(f"{load}: no activity on the {clock_port} pin")
    clock_ps = round(2 * duration / clock)
    if abs(clock_ps - period_ps) > PERIOD_SLACK:
        raise CheckError(f"{load}: simulated {clock_port} period {clock_ps} ps, specified {period_ps:.0f} ps")
    cycles = duration / clock_ps

    figures = {"duration": duration, "clock_ps": clock_ps, "cycles": cycles,
               "source": {}, "duty": {}, "clocked": {}, "toggle": {}, "power": {}}
    for gate, pins in gates.items():
        cell = netlist.instances[gate][0]
        figures["duty"][gate] = duty(nets, pins.get("GATE", ""), duration, load, f"the GATE of {gate}")
        source = net_record(nets, sources[gate], load, f"the clock in front of {gate}")
        figures["source"][gate] = source["TC"] / 2 if source else 0.0
        output = library.gate_pins[cell][1]
        record = net_record(nets, pins.get(output, ""), load, f"the {output} of {gate}")
        if record and figures["source"][gate]:
            figures["clocked"][gate] = min(1.0, record["TC"] / 2 / figures["source"][gate])
        else:
            figures["clocked"][gate] = 0.0
    for flop in flops:
        if flop.unit_gate is None and flop.bank is None:
            continue
        if flop.q is None:
            raise CheckError(f"flop {flop.name} has no Q net")
        record = net_record(nets, flop.q, load, f"the Q of {flop.name}")
        own = figures["source"][flop.unit_gate or flop.bank]
        figures["toggle"][flop.name] = record["TC"] / own if record and own else 0.0
    missing = [name for name in list(gates) + [flop.name for flop in flops] if name not in power]
    if missing:
        raise CheckError(f"{load}: no power reported for {len(missing)} gates and flops, first {missing[0]}")
    figures["power"] = power
    return figures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def table(header, rows, widths, left=1):
    """Text rows, the first columns left-aligned to fit and the rest right-aligned."""
    fits = [max([len(header[column])] + [len(row[column]) for row in rows]) + 2 for column in range(left)]

    def line(cells):
        return ("".join(f"{cell:<{width}}" for cell, width in zip(cells[:left], fits))
                + "".join(f"{cell:>{width}}" for cell, width in zip(cells[left:], widths))).rstrip()

    return [line(header)] + [line(row) for row in rows]


def per_load(prefix):
    return [f"{prefix} {load}" for load in LOADS]


def report(work, netlist, units, inferred, above, flops, macros, figures, energy, period_ps):
    by_gate = collections.defaultdict(list)
    by_bank = collections.defaultdict(list)
    for flop in flops:
        if flop.unit_gate:
            by_gate[flop.unit_gate].append(flop)
        if flop.bank:
            by_bank[flop.bank].append(flop)
    full = figures["full"]
    lines = ["Clock-gate banks of gusty_tof", "",
             f"work folder   {os.path.abspath(work)}",
             f"netlist       layout.v, {len(flops)} flops, {len(units)} unit gates, {len(inferred)} inferred gates",
             f"activity      " + ", ".join(f"{load}.saif" for load in LOADS) + f" under {SCOPE}",
             f"power         " + ", ".join(f"{load}.instances.txt" for load in LOADS) + ", total per instance",
             f"clk period    {full['clock_ps']} ps simulated, {period_ps:.0f} ps specified, "
             + ", ".join(f"{figures[load]['cycles']:,.0f} cycles {load}" for load in LOADS)]

    # ---- Unit gates --------------------------------------------------------

    lines += ["", "", "1. Unit gates", "",
              "Flops counts every flop behind the gate, through buffers, inverters and inferred gates, and",
              "inferred those among them behind an inferred gate. Duty is the share of time the GATE net is high.",
              "Saved is the flop CLK-pin power that the gate saves in mW, the CLK-pin energy per cycle from",
              f"Liberty (at {SLEW_NS} ns slew, mean of its states) times the cycles in which GCLK does not toggle.",
              "Cycles are those of the clock in front of the gate (clk, hclk or smp_clk).", ""]
    rows = []
    for gate in units:
        behind = by_gate[gate]
        row = [gate, str(len(behind)), str(sum(1 for flop in behind if flop.bank)), str(macros[gate])]
        row += [f"{figures[load]['duty'][gate]:.3f}" for load in LOADS]
        for load in LOADS:
            item = figures[load]
            closed = item["source"][gate] * (1.0 - item["clocked"][gate])
            saved = sum(energy.get(flop.cell, 0.0) for flop in behind) * closed / item["duration"]
            row.append(f"{saved * 1e3:.4f}")
        rows.append(row)
    lines += table(["unit gate", "flops", "inferred", "macros"] + per_load("duty") + per_load("saved"),
                   rows, [7, 10, 8] + [13] * 3 + [15] * 3)
    unknown = sorted({flop.cell for flop in flops if flop.unit_gate and flop.cell not in energy})
    if unknown:
        lines += ["", "No CLK-pin energy in Liberty for " + ", ".join(unknown) + ", so their saving is left out."]

    # ---- Inferred gates ----------------------------------------------------

    lines += ["", "", "2. Inferred gates", ""]
    if not inferred:
        lines += ["The netlist holds no inferred gate."]
    else:
        lines += ["Bank counts the flops behind the gate's GCLK, directly or through buffers. Duty is the share",
                  "of time the GATE net is high, which is the share of cycles with the load enable asserted",
                  "because the latch samples a registered path. Toggle is the mean Q toggle count of the bank",
                  "per cycle. Clocked is the share of cycles in which GCLK toggles, and power is the total of",
                  "the gate and of its bank in mW. Cycles are those of the clock in front of the unit gate (clk,",
                  "hclk or smp_clk), counted in its activity.", ""]
        rows = []
        for gate in inferred:
            bank = by_bank[gate]
            row = [gate, above[gate] or "none", gated_share.unit_of(gate), str(len(bank))]
            row += [f"{figures[load]['duty'][gate]:.3f}" for load in LOADS]
            row += [f"{mean(figures[load]['toggle'][flop.name] for flop in bank):.3f}" for load in LOADS]
            rows.append(row)
        lines += table(["inferred gate", "unit gate", "unit", "bank"] + per_load("duty") + per_load("toggle"),
                       rows, [6] + [13] * 3 + [15] * 3, left=3)
        lines += [""]
        rows = []
        for gate in inferred:
            bank = by_bank[gate]
            row = [gate] + [f"{figures[load]['clocked'][gate]:.3f}" for load in LOADS]
            row += [f"{figures[load]['power'][gate] * 1e3:.4f}" for load in LOADS]
            row += [f"{sum(figures[load]['power'][flop.name] for flop in bank) * 1e3:.4f}" for load in LOADS]
            rows.append(row)
        lines += table(["inferred gate"] + per_load("clocked") + per_load("gate") + per_load("bank"), rows,
                       [15, 17, 15] + [13] * 6)

    # ---- Units -------------------------------------------------------------

    lines += ["", "", "3. Units", "",
              "Gated counts the flops of the unit behind a unit gate, and inferred those behind an inferred gate.",
              "Duty is the mean over gated flops of the duty of their nearest gate. Power is the total of all",
              "flops of the unit in mW.", ""]
    by_unit = collections.defaultdict(list)
    for flop in flops:
        by_unit[gated_share.unit_of(flop.name)].append(flop)
    rows = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        gated = [flop for flop in members if flop.unit_gate]
        row = [unit, str(len(members)), str(len(gated)), str(sum(1 for flop in members if flop.bank))]
        for load in LOADS:
            shown = mean(figures[load]["duty"][flop.bank or flop.unit_gate] for flop in gated)
            row.append(f"{shown:.3f}" if gated else "-")
        row += [f"{sum(figures[load]['power'][flop.name] for flop in members) * 1e3:.3f}" for load in LOADS]
        rows.append(row)
    lines += table(["unit", "flops", "gated", "inferred"] + per_load("duty") + per_load("power"),
                   rows, [7, 7, 10] + [13] * 3 + [14] * 3)

    # ---- Banks with unchanged data -----------------------------------------

    banks = [(gate, "inferred", by_bank[gate]) for gate in inferred]
    banks += [(gate, "unit", [flop for flop in by_gate[gate] if not flop.bank]) for gate in units]
    found = []
    for gate, kind, bank in banks:
        if not bank:
            continue
        margins = {load: figures[load]["clocked"][gate] - mean(figures[load]["toggle"][flop.name] for flop in bank)
                   for load in LOADS}
        if any(margins[load] > MARGIN for load in BUSY_LOADS):
            found.append((gate, kind, bank, margins))
    found.sort(key=lambda item: -sum(full["power"][flop.name] for flop in item[2]))
    lines += ["", "", "4. Banks that load unchanged data", "",
              f"Banks whose clocked share exceeds the Q toggle rate of their flops by more than {MARGIN} at full or",
              "partial load. The clocked share is the share of cycles in which the gate's GCLK toggles. It is",
              "used instead of the enable duty because an inferred gate whose enable is high loads nothing",
              "while the unit gate above it is shut. A unit bank holds the flops behind the unit gate and",
              "behind no inferred gate.",
              "A bank that loads fresh random data in every enabled cycle toggles about half as often as it",
              "is clocked, so a busy bank passes the margin from a clocked share of 0.6 on. Power is the total of the",
              "bank's flops in mW.", ""]
    if not found:
        lines += ["No bank loads unchanged data by this margin."]
    else:
        rows = []
        for gate, kind, bank, margins in found:
            row = [gate, kind, str(len(bank))] + [f"{margins[load]:.3f}" for load in LOADS]
            row += [f"{sum(figures[load]['power'][flop.name] for flop in bank) * 1e3:.3f}" for load in LOADS]
            rows.append(row)
        lines += table(["gate", "kind", "flops"] + per_load("margin") + per_load("power"),
                       rows, [7] + [15] * 3 + [14] * 3, left=2)
        lines += ["", f"{len(found)} banks with {sum(len(bank) for _, _, bank, _ in found)} flops, "
                      f"{sum(full['power'][flop.name] for _, _, bank, _ in found for flop in bank) * 1e3:.3f} mW "
                      "at full load."]
    return lines, len(found)


def main():
    parser = argparse.ArgumentParser(description="flops behind each clock gate, by enable")
    parser.add_argument("--work", required=True, help="work folder of the power report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append", help="standard cell Liberty (repeatable)")
    parser.add_argument("--pattern", default=gated_share.GATE_PATTERN, help="instance names of the unit gates")
    parser.add_argument("--scope", default=SCOPE, help="netlist scope in the activity files")
    parser.add_argument("--design", default=DESIGN)
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.work):
            raise CheckError(f"no power work folder {args.work}")
        for name in ["layout.v"] + [f"{load}.{kind}" for load in LOADS for kind in ("saif", "instances.txt")]:
            if not os.access(os.path.join(args.work, name), os.R_OK):
                raise CheckError(f"no readable {name} in {args.work}")
        try:
            clock = json.load(open(args.design))["clocks"][0]
        except (OSError, ValueError, KeyError, IndexError) as error:
            raise CheckError(f"no clk period in {args.design}: {error}")
        period_ps = clock["period_ns"] * 1000.0

        library = gated_share.CellLibrary()
        liberty = args.liberty or gated_share.default_liberty()
        for path in liberty:
            library.read(path)
        netlist = gated_share.Netlist(os.path.join(args.work, "layout.v"))
        gates, units, inferred, above, sources, flops, macros = find_banks(netlist, library, args.pattern)
        if not units:
            raise CheckError(f"no unit gate named {args.pattern} in layout.v")
        energy = clock_energy(liberty, {flop.cell: library.flop_clock[flop.cell] for flop in flops})
        figures = {load: workload(load, args.work, args.scope, gates, sources, flops, netlist, library,
                                  clock["port"], period_ps)
                   for load in LOADS}
        lines, unchanged = report(args.work, netlist, units, inferred, above, flops, macros, figures, energy,
                                  period_ps)
    except (CheckError, gated_share.CheckError) as error:
        print(f"FAIL  gate_banks  {error}")
        return 1

    gated = sum(1 for flop in flops if flop.unit_gate)
    banked = sum(1 for flop in flops if flop.bank)
    behind = f"{banked} of them behind {len(inferred)} inferred gates" if inferred else "no inferred gate"
    lines += ["", f"PASS  gate_banks  {gated} flops behind {len(units)} unit gates, {behind}, "
                  f"{unchanged} banks load unchanged data"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
