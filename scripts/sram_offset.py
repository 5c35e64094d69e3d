#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_offset.py   early SRAM clock offsets from the kit's Liberty
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import sys

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "u_core.u_cg_accs.u_cell",
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "u_core.u_cg_bufs.u_cell",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "u_core.u_cg_twiddle.u_cell",
}
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = ("func", "shift")

# Input kinds, with the clock pin that each is checked against
INPUTS = {
    "A_ADDR": "A_CLK", "A_DIN": "A_CLK", "A_BM": "A_CLK",
    "A_MEN": "A_CLK", "A_WEN": "A_CLK", "A_REN": "A_CLK",
    "A_BIST_ADDR": "A_BIST_CLK", "A_BIST_DIN": "A_BIST_CLK", "A_BIST_BM": "A_BIST_CLK",
    "A_BIST_MEN": "A_BIST_CLK", "A_BIST_WEN": "A_BIST_CLK", "A_BIST_REN": "A_BIST_CLK",
}
OTHER_PINS = {"A_CLK", "A_BIST_CLK", "A_BIST_EN", "A_DLY", "A_DOUT"}

FLOP = "sg13g2_sdfrbpq_1"

# ---- Margins and conditions ------------------------------------------------

HOLD_UNCERTAINTY = 0.05
HOLD_MARGIN      = 0.05
SETUP_FLOOR      = 1.003
EARLY, LATE      = 0.95, 1.05
TREE_BELOW       = 0.97
SRAM_CLOCK_SLEW  = 0.15
FLOP_CLOCK_SLEW  = 0.05
WIRE_LOAD        = 0.005
HOLD_FLOOR       = 0.10


def fail(message):
    print(f"FAIL  sram_offset  {message}")
    sys.exit(1)


# ---- Liberty reader --------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|(?:[^\s(){}:;,"\[]|\[[^\]]*\])+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word


def parse(path):
    if not os.path.isfile(path):
        fail(f"no Liberty {path}")
    with open(path) as handle:
        words = list(tokens(handle.read()))
    position = 0

    def skip_lines(index):
        while index < len(words) and words[index] == "\n":
            index += 1
        return index

    def body(group, index):
        while True:
            index = skip_lines(index)
            if index >= len(words):
                return index
            word = words[index]
            if word == "}":
                return index + 1
            if word == ";":
                index += 1
                continue
            name = word
            index = skip_lines(index + 1)
            if index < len(words) and words[index] == ":":
                index += 1
                value = []
                while index < len(words) and words[index] not in (";", "\n", "}"):
                    value.append(words[index])
                    index += 1
                group.attributes[name] = " ".join(value)
                continue
            if index >= len(words) or words[index] != "(":
                fail(f"{path}: cannot read the statement at '{name}'")
            index += 1
            args = []
            while index < len(words) and words[index] != ")":
                if words[index] not in (",", "\n"):
                    args.append(words[index])
                index += 1
            after = skip_lines(index + 1)
            if after < len(words) and words[after] == "{":
                child = Group(name, args)
                group.groups.append(child)
                index = body(child, after + 1)
            else:
                group.attributes.setdefault(name, args)
                index += 1

    top = Group("file", [])
    position = body(top, position)
    libraries = top.find("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


def cell_of(library, name, path):
    for cell in library.find("cell"):
        if cell.args and cell.args[0] == name:
            return cell
    fail(f"{path}: no cell {name}")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, library, group, path):
        templates = {template.args[0]: template for template in library.find("lu_table_template")}
        template = templates.get(group.args[0] if group.args else "")
        if template is None:
            fail(f"{path}: no template {group.args} for a {group.kind} table")
        self.variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
        axes = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
            if index is None:
                fail(f"{path}: {group.kind} table without index_{axis}")
            axes.append(numbers(" ".join(index)))
        self.rows, self.columns = axes
        values = group.attributes.get("values")
        if values is None:
            fail(f"{path}: {group.kind} table without values")
        self.values = [numbers(row) for row in values]
        if len(self.values) != len(self.rows) or any(len(row) != len(self.columns) for row in self.values):
            fail(f"{path}: {group.kind} table of the wrong size")

    def at(self, **conditions):
        first, second = (conditions[variable] for variable in self.variables)
        return bilinear(self.rows, self.columns, self.values, first, second)


def segment(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def bilinear(rows, columns, values, first, second):
    row, u = segment(rows, first)
    column, v = segment(columns, second)
    return ((1 - u) * (1 - v) * values[row][column] + u * (1 - v) * values[row + 1][column]
            + (1 - u) * v * values[row][column + 1] + u * v * values[row + 1][column + 1])


# ---- SRAM views ------------------------------------------------------------

def sram_view(path, macro):
    library = parse(path)
    cell = cell_of(library, macro, path)
    checks, capacitance = {}, {}
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group, group))
        elif group.kind == "bus":
            pins.append((group, group))
            for pin in group.find("pin"):
                pins.append((pin, group))
    for pin, bus in pins:
        kind = re.sub(r"\[.*\]$", "", pin.args[0])
        if kind in OTHER_PINS:
            continue
        if kind not in INPUTS:
            fail(f"{path}: pin {pin.args[0]} of no known kind")
        for owner in (pin, bus):
            if "capacitance" in owner.attributes:
                capacitance[kind] = float(owner.attributes["capacitance"])
        for timing in pin.find("timing"):
            role = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if role not in ("setup_rising", "hold_rising"):
                fail(f"{path}: {pin.args[0]} has a {role} check")
            if related != INPUTS[kind]:
                fail(f"{path}: {pin.args[0]} is checked against {related}")
            for edge in ("rise", "fall"):
                tables = timing.find(f"{edge}_constraint")
                if len(tables) != 1:
                    fail(f"{path}: {pin.args[0]} {role} has no {edge}_constraint table")
                checks.setdefault((kind, role.split("_")[0], edge), []).append(Table(library, tables[0], path))
    for kind in INPUTS:
        if kind not in capacitance:
            fail(f"{path}: no capacitance for {kind}")
        for role in ("setup", "hold"):
            for edge in ("rise", "fall"):
                if (kind, role, edge) not in checks:
                    fail(f"{path}: no {role} {edge} table for {kind}")

    access = None
    for group in cell.groups:
        if group.kind == "bus" and group.args[0] == "A_DOUT":
            for pin in [group] + group.find("pin"):
                for timing in pin.find("timing"):
                    if timing.attributes.get("timing_type") == "rising_edge":
                        access = [Table(library, table, path) for edge in ("rise", "fall")
                                  for table in timing.find(f"cell_{edge}")]
    if not access:
        fail(f"{path}: no clock-to-output table on A_DOUT")
    return checks, capacitance, access


def constraint(checks, kind, role, edge, clock_slew, data_slew):
    values = [table.at(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
              for table in checks[(kind, role, edge)]]
    return max(values)


# ---- Scan flop -------------------------------------------------------------

def flop_view(path):
    library = parse(path)
    cell = cell_of(library, FLOP, path)
    arcs = []
    for pin in cell.find("pin"):
        if pin.args[0] != "Q":
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") == "CLK" and timing.attributes.get("timing_type") == "rising_edge":
                arc = {}
                for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found = timing.find(name)
                    if len(found) != 1:
                        fail(f"{path}: {FLOP} CLK to Q has no {name} table")
                    arc[name] = Table(library, found[0], path)
                arcs.append(arc)
    if not arcs:
        fail(f"{path}: {FLOP} has no CLK to Q arc")
    return arcs


def clock_to_q(arcs, edge, load):
    conditions = dict(input_net_transition=FLOP_CLOCK_SLEW, total_output_net_capacitance=load)
    delay = min(arc[f"cell_{edge}"].at(**conditions) for arc in arcs)
    slew = min(arc[f"{edge}_transition"].at(**conditions) for arc in arcs)
    return delay, slew


# ---- Measured 1.3 figures --------------------------------------------------

def measured(directory, corner, mode):
    path = os.path.join(directory, f"{corner}_{mode}.tsv")
    if not os.path.isfile(path):
        fail(f"no timing report {path}")
    rows = {"pin": [], "kind": [], "read": [], "clock": [], "flops": [], "below": [], "enable": []}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("record\t"):
            fail(f"{path}: no header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in rows:
                fail(f"{path}:{number}: unknown record '{fields[0]}'")
            rows[fields[0]].append(fields)
    for record, found in rows.items():
        if not found:
            fail(f"{path}: no {record} records")
    return rows


def slack(text):
    return None if text == "-" else float(text)


def gate_depths(rows):
    return {fields[1]: float(fields[7]) for fields in rows["below"] if fields[7] != "-"}


def gate_branch(rows, gate):
    arrival = {fields[1]: slack(fields[4]) for fields in rows["clock"]}
    if arrival.get(f"{gate}/CLK") is None or arrival.get(f"{gate}/GCLK") is None:
        fail(f"no clock arrival at {gate}")
    return arrival[f"{gate}/GCLK"] - arrival[f"{gate}/CLK"]


def gate_spread(rows):
    return max(float(fields[6]) - float(fields[4]) for fields in rows["below"] if fields[1] in MACROS.values())


def ceil(value, step=0.01):
    return math.ceil(round(value / step, 6)) * step


# ---- Derivation ------------------------------------------------------------

def hold_need(checks, capacitance, arcs, tree, clock_slew, timed):
    worst = None
    for kind in timed:
        load = capacitance[kind] + WIRE_LOAD
        for edge in ("rise", "fall"):
            delay, data_slew = clock_to_q(arcs, edge, load)
            hold = constraint(checks, kind, "hold", edge, clock_slew, data_slew)
            need = hold + HOLD_UNCERTAINTY + HOLD_MARGIN - EARLY * delay
            if worst is None or need > worst[0]:
                worst = (need, kind, edge, hold, delay, data_slew)
    return worst


def offset_for(need, tree, branch):
    # The SRAM branch below the common point can never be shorter than the
    # gate that drives it, so a deep offset pushes the common point up the
    # tree and adds to the derate cost.
    offset = need + (LATE - EARLY) * tree
    for step in range(50):
        common = max(tree, (offset + branch) / LATE)
        offset = need + (LATE - EARLY) * common
    return offset, common


def main():
    parser = argparse.ArgumentParser(description="SRAM clock offsets")
    parser.add_argument("--measured", required=True, help="folder of the SRAM input timing reports")
    parser.add_argument("--report", required=True, help="table of the offsets that need no hold cell")
    arguments = parser.parse_args()

    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

    reports = {(corner, mode): measured(arguments.measured, corner, mode) for corner in CORNERS for mode in MODES}

    # Tree ratio between corners, gate CLK to its own flops
    depth = {corner: gate_depths(reports[(corner, "func")]) for corner in CORNERS}
    ratio = {}
    for gate in MACROS.values():
        if gate not in depth["slow"] or gate not in depth["fast"]:
            fail(f"no depth below {gate}")
        ratio[gate] = depth["fast"][gate] / depth["slow"][gate]
    tolerance = {corner: ceil(gate_spread(reports[(corner, "func")]) / 2) for corner in CORNERS}

    print("Tree below the unit gates (gate CLK to the median of its flops, late)")
    for gate in MACROS.values():
        print(f"  {gate:28s} slow {depth['slow'][gate]:.3f}  fast {depth['fast'][gate]:.3f}  ratio {ratio[gate]:.3f}")
    print(f"Tolerance  slow {tolerance['slow']:.2f}  fast {tolerance['fast']:.2f} (half the widest spread of a gate's flops)")
    print()

    schedule = {}
    for macro, gate in MACROS.items():
        views = {}
        for corner, (cell_suffix, sram_suffix) in CORNERS.items():
            checks, capacitance, access = sram_view(os.path.join(kit, f"{macro}_{sram_suffix}.lib"), macro)
            arcs = flop_view(os.path.join(platform, f"sg13g2_stdcell_{cell_suffix}.lib"))
            views[corner] = (checks, capacitance, access, arcs)

        print(f"{macro}")
        print(f"  {'kind':12s} {'corner':6s} {'setup r/f @0.15':>15s} {'hold r/f @0.05':>15s} {'hold r/f @0.15':>15s}")
        for kind in INPUTS:
            for corner in CORNERS:
                checks = views[corner][0]
                cells = []
                for role, clock_slew in (("setup", SRAM_CLOCK_SLEW), ("hold", 0.05), ("hold", 0.15)):
                    rise = constraint(checks, kind, role, "rise", clock_slew, 0.05)
                    fall = constraint(checks, kind, role, "fall", clock_slew, 0.05)
                    cells.append(f"{rise:7.3f}/{fall:<7.3f}")
                print(f"  {kind:12s} {corner:6s} {' '.join(cells)}")
        for corner in CORNERS:
            access = views[corner][2]
            latest = max(table.at(input_net_transition=SRAM_CLOCK_SLEW, total_output_net_capacitance=0.01)
                         for table in access)
            print(f"  A_DOUT clock to output, {corner}, 0.15 ns clock, 10 fF: {latest:.3f} ns")

        # Hold need per corner, tree scaled by the measured ratio at fast
        timed = [kind for kind in INPUTS
                 if any(fields[2] == macro and fields[3] == kind and fields[5] != "-"
                        for rows in reports.values() for fields in rows["kind"])]
        if not timed:
            fail(f"no timed inputs on {macro}")
        need = {}
        for corner in CORNERS:
            checks, capacitance, access, arcs = views[corner]
            tree = TREE_BELOW * (ratio[gate] if corner == "fast" else 1.0)
            branch = gate_branch(reports[(corner, "func")], gate)
            for clock_slew in (0.05, SRAM_CLOCK_SLEW):
                worst = hold_need(checks, capacitance, arcs, tree, clock_slew, timed)
                offset, common = offset_for(worst[0], tree, branch)
                print(f"  hold need {corner} at {clock_slew:.2f} ns clock slew: {offset:.3f} ns "
                      f"({worst[1]} {worst[2]}, hold {worst[3]:.3f}, clock to Q {worst[4]:.3f}, "
                      f"data slew {worst[5]:.3f}, tree below common point {common:.3f})")
            need[corner] = offset

        # Setup ceiling from the measured 1.3 slacks and the gate's enable
        ceiling = {}
        for corner in CORNERS:
            limits = []
            for mode in MODES:
                rows = reports[(corner, mode)]
                for fields in rows["kind"]:
                    if fields[2] == macro and slack(fields[4]) is not None:
                        limits.append((slack(fields[4]) - SETUP_FLOOR, f"{fields[3]} {mode}"))
                for fields in rows["enable"]:
                    if fields[1] == f"{gate}/GATE" and slack(fields[4]) is not None:
                        limits.append((slack(fields[4]) - SETUP_FLOOR, f"gate enable {mode}"))
            if not limits:
                fail(f"no setup slacks for {macro} at {corner}")
            ceiling[corner] = min(limits)

        slow = ceil(max(need["slow"] + tolerance["slow"], (need["fast"] + tolerance["fast"]) / ratio[gate]))
        fast = ceil(slow * ratio[gate])
        schedule[macro] = {"slow": slow, "fast": fast}
        for corner, offset in (("slow", slow), ("fast", fast)):
            low = offset - tolerance[corner]
            high = offset + tolerance[corner]
            print(f"  {corner}: offset {offset:.2f} ns, window {low:.3f} to {high:.3f}, hold need {need[corner]:.3f}, "
                  f"setup ceiling {ceiling[corner][0]:.3f} ({ceiling[corner][1]})")
            if low < need[corner] - 1e-9:
                fail(f"{macro} {corner}: offset window starts below the hold need")
            if high > ceiling[corner][0]:
                fail(f"{macro} {corner}: offset window passes the setup ceiling")
        print()

    estimate(reports, schedule, tolerance)
    write(arguments.report, schedule, tolerance)


# ---- Hold cells the offset makes unnecessary -------------------------------

def estimate(reports, schedule, tolerance):
    current = {}
    for corner in CORNERS:
        for fields in reports[(corner, "func")]["clock"]:
            if fields[2] in MACROS and fields[6] != "-":
                current[(corner, fields[1].rsplit("/", 1)[0])] = float(fields[6])

    median = {corner: float(reports[(corner, "func")]["flops"][0][4]) for corner in CORNERS}
    branch = {(corner, gate): gate_branch(reports[(corner, "func")], gate) for corner in CORNERS for gate in MACROS.values()}
    cells, kept = set(), set()
    below = {corner: 0 for corner in CORNERS}
    worst = {}
    for (corner, mode), rows in reports.items():
        for fields in rows["pin"]:
            hold = slack(fields[5])
            if hold is None:
                continue
            delays = fields[9].split(",") if fields[9] else []
            if len(delays) % 2:
                fail(f"unreadable hold cells on {fields[1]}")
            chain = sorted(((float(delay), cell) for cell, delay in zip(delays[0::2], delays[1::2])), reverse=True)
            cells.update(cell for delay, cell in chain)
            sram = fields[1].rsplit("/", 1)[0]
            if (corner, sram) not in current:
                fail(f"no clock arrival at {sram} for {corner}")
            # The pessimism removed shrinks once the common point sits above
            # the SRAM's gate
            offset = schedule[fields[2]][corner] - tolerance[corner]
            common = median[corner] - offset - branch[(corner, MACROS[fields[2]])]
            removed = abs(float(fields[7])) if fields[7] != "-" else 0.0
            loss = max(0.0, removed - (LATE - EARLY) / LATE * common)
            bare = hold - sum(delay for delay, cell in chain)
            after = bare + offset - current[(corner, sram)] - loss
            key = (corner, fields[2])
            worst[key] = min(worst.get(key, (after, bare)), (after, bare))
            missing = HOLD_MARGIN - after
            if mode == "func" and hold - sum(delay for delay, cell in chain) < HOLD_FLOOR:
                below[corner] += 1
            for delay, cell in chain:
                if missing <= 0:
                    break
                kept.add(cell)
                missing -= delay

    print(f"Hold cells on the worst hold paths of SRAM inputs: {len(cells)}")
    for corner in CORNERS:
        print(f"  {corner}: inputs under {HOLD_FLOOR:.2f} ns without their hold cells: {below[corner]}")
    for (corner, macro), (after, bare) in sorted(worst.items()):
        print(f"  {corner} {macro}: worst hold without hold cells {bare:.3f}, with the offset at its low end {after:.3f}")
    print(f"  still needed with the offset at its low end: {len(kept)}")
    print(f"  made unnecessary: {len(cells) - len(kept)}")


def write(path, schedule, tolerance):
    lines = [
        "SRAM clock offsets that leave a direct flop-to-pin path no hold cell",
        "",
        "Offsets in ns before the median of clk's flop clock pins, late rise arrivals,",
        f"with a tolerance of {tolerance['slow']:.2f} ns (slow) and {tolerance['fast']:.2f} ns (fast).",
        "",
        f"{'macro':34s} {'slow':>6s} {'fast':>6s}",
    ]
    for macro in MACROS:
        lines.append(f"{macro:34s} {schedule[macro]['slow']:6.2f} {schedule[macro]['fast']:6.2f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
