#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_kinds.py   standard-cell power by kind and by unit
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gated_share  # noqa: E402

LOADS  = ["full", "partial", "idle"]
LABELS = {"full": "full load", "partial": "partial load", "idle": "idle"}
KINDS  = ["clock tree to the gates", "clock gates", "clock tree behind gates",
          "flops on ungated clocks", "flops on gated clocks", "latches", "data logic",
          "decap and fill"]
PARTS  = ["internal", "switching", "leakage"]
MEMORY = "RM_IHPSG13_"
PAD    = "sg13g2_IOPad"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

def instance_power(path):
    """Internal, switching and leakage power in W of every instance."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    power = {}
    number = re.compile(r"[-+]?[0-9.]+(e[-+]?[0-9]+)?$")
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 5 or not all(number.match(field) for field in fields[:4]):
            continue
        power[re.sub(r"\\(.)", r"\1", fields[4])] = tuple(float(field) for field in fields[:3])
    if not power:
        raise CheckError(f"no instance power in {path}")
    return power


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

def clock_kinds(netlist, library):
    """Kind of each clock buffer, inverter or mux, from the sinks it feeds."""
    driven = gated_share.drivers(netlist, library)
    kinds = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in library.flop_clock:
            net = pins.get(library.flop_clock[cell], "")
        elif cell in library.clock_gates or cell in library.latches:
            net = pins.get("CLK", pins.get("GATE", ""))
        elif cell.startswith(MEMORY):
            net = pins.get("A_CLK", "")
        else:
            continue
        behind_gate = gated_share.clock_root(net, netlist, library, driven)[0] == "gate"
        for _ in range(256):
            if net not in driven:
                break
            instance, pin = driven[net]
            if instance == "=":
                net = pin
                continue
            driver_cell, driver_pins = netlist.instances[instance]
            if driver_cell in library.followers:
                kind = "clock tree behind gates" if behind_gate else "clock tree to the gates"
                if kinds.get(instance) != "clock tree to the gates":
                    kinds[instance] = kind
                net = driver_pins.get(library.followers[driver_cell][0], "")
                continue
            if driver_cell not in library.clock_gates and driver_cell not in library.flop_clock:
                kinds.setdefault(instance, "clock tree to the gates")
            break
    return kinds, driven


def classify(netlist, library):
    kinds, driven = clock_kinds(netlist, library)
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.startswith(MEMORY) or cell.startswith(PAD) or cell.startswith("bondpad"):
            continue
        if name in kinds:
            result[name] = kinds[name]
        elif cell in library.clock_gates:
            result[name] = "clock gates"
        elif cell in library.flop_clock:
            net = pins.get(library.flop_clock[cell], "")
            gated = gated_share.clock_root(net, netlist, library, driven)[0] == "gate"
            result[name] = "flops on gated clocks" if gated else "flops on ungated clocks"
        elif cell in library.latches:
            result[name] = "latches"
        elif re.match(r"sg13g2_(decap|fill)", cell):
            result[name] = "decap and fill"
        else:
            result[name] = "data logic"
    return result


def unit_of(instance):
    parts = re.split(r"[./]", instance)
    if parts[0] == "u_core":
        return "u_core." + parts[1] if len(parts) > 2 else "u_core, glue"
    if instance.startswith("clkbuf"):
        return "clock tree"
    if len(parts) > 1:
        return parts[0]
    return "layout buffers"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def tables(kinds, powers, netlist):
    lines = ["Standard-cell power by kind in mW, typical corner", ""]
    header = f"{'kind':<26}{'cells':>7}" + "".join(f"{LABELS[load]:>14}" for load in powers)
    lines += [header]
    totals = collections.Counter()
    counts = collections.Counter(kinds.values())
    by_kind = {load: collections.Counter() for load in powers}
    parts = {load: collections.defaultdict(lambda: [0.0, 0.0, 0.0]) for load in powers}
    by_unit = {load: collections.defaultdict(collections.Counter) for load in powers}
    for load, power in powers.items():
        missing = [name for name in kinds if name not in power]
        if len(missing) > len(kinds) // 100:
            raise CheckError(f"{load}: {len(missing)} standard cells have no reported power")
        for name, kind in kinds.items():
            internal, switching, leakage = power.get(name, (0.0, 0.0, 0.0))
            by_kind[load][kind] += internal + switching + leakage
            for index, value in enumerate((internal, switching, leakage)):
                parts[load][kind][index] += value
            by_unit[load][unit_of(name)][kind] += internal + switching + leakage
            totals[load] += internal + switching + leakage
    for kind in KINDS:
        lines.append(f"{kind:<26}{counts[kind]:>7}" + "".join(f"{by_kind[load][kind] * 1e3:>14.3f}" for load in powers))
    lines.append(f"{'total':<26}{len(kinds):>7}" + "".join(f"{totals[load] * 1e3:>14.3f}" for load in powers))

    for load in powers:
        lines += ["", f"{LABELS[load]}: internal, switching and leakage power by kind in mW", "",
                  f"{'kind':<26}" + "".join(f"{part:>12}" for part in PARTS)]
        for kind in KINDS:
            lines.append(f"{kind:<26}" + "".join(f"{value * 1e3:>12.4f}" for value in parts[load][kind]))

    short = {"clock tree to the gates": "tree", "clock gates": "gates", "clock tree behind gates": "behind",
             "flops on ungated clocks": "ungated", "flops on gated clocks": "gated", "latches": "latch",
             "data logic": "data", "decap and fill": "decap"}
    for load in powers:
        units = by_unit[load]
        lines += ["", f"{LABELS[load]}: power by unit and kind in mW (units above 0.005 mW)", "",
                  f"{'unit':<24}" + "".join(f"{short[kind]:>9}" for kind in KINDS) + f"{'total':>9}"]
        for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
            total = sum(units[unit].values())
            if total < 5e-6:
                continue
            lines.append(f"{unit:<24}" + "".join(f"{units[unit][kind] * 1e3:>9.3f}" for kind in KINDS)
                         + f"{total * 1e3:>9.3f}")

    ungated = collections.Counter()
    for name, kind in kinds.items():
        if kind == "flops on ungated clocks":
            ungated[unit_of(name)] += 1
    lines += ["", "Flops on ungated clocks by unit", ""]
    lines += [f"{unit:<24}{count:>6}" for unit, count in ungated.most_common()]
    return lines, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="work folder of the power report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", action="append")
    args = parser.parse_args()
    try:
        library = gated_share.CellLibrary()
        for path in args.liberty or gated_share.default_liberty():
            library.read(path)
        netlist = gated_share.Netlist(os.path.join(args.work, "layout.v"))
        kinds = classify(netlist, library)
        if not any(kind.startswith("clock tree") for kind in kinds.values()):
            raise CheckError("no clock buffer found in the netlist")
        powers = {load: instance_power(os.path.join(args.work, f"{load}.instances.txt")) for load in LOADS}
        lines, totals = tables(kinds, powers, netlist)
    except (CheckError, gated_share.CheckError) as error:
        print(f"FAIL  power kinds  {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
