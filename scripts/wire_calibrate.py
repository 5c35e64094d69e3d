#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wire_calibrate.py   wire resistance and capacitance per micron from extraction
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CORNERS = {"slow": 1.12, "fast": 0.88}


def fail(message):
    print(f"FAIL  wire_calibrate  {message}")
    sys.exit(1)


# Routed length per layer of each net, and whether it is a clock net
def read_def(path):
    lengths = {}
    clocks = set()
    units = None
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section != "NETS":
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if text.strip().startswith("-"):
                net = text.split()[1]
                lengths[net] = {}
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if net is None:
                continue
            if "+ USE CLOCK" in text:
                clocks.add(net)
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                tokens = part.split()
                if not tokens or tokens[0] not in LAYERS:
                    continue
                layer = tokens[0]
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", part)
                previous = None
                total = 0
                for x, y in points:
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                lengths[net][layer] = lengths[net].get(layer, 0) + total
    if units is None:
        fail(f"no distance units in {path}")
    if not lengths:
        fail(f"no routed nets in {path}")
    for net in lengths:
        for layer in lengths[net]:
            lengths[net][layer] /= units
    return lengths, clocks


# Total capacitance (pF, coupling grounded) and summed resistance (ohm) of each net
def read_spef(path):
    names = {}
    caps = {}
    resistances = {}
    c_unit = None
    mode = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = {"PF": 1.0, "FF": 1e-3}.get(unit)
                if scale is None:
                    fail(f"unknown capacitance unit {unit} in {path}")
                c_unit = float(value) * scale
            elif line.startswith("*NAME_MAP"):
                mode = "map"
            elif mode == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, value = line.split()
                net = names.get(key, key)
                caps[net] = float(value)
                resistances[net] = 0.0
                mode = None
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                mode = None
            elif line.startswith("*END"):
                mode = None
                net = None
            elif mode == "res" and net is not None and line.strip():
                resistances[net] += float(line.split()[-1])
    if c_unit is None or not caps:
        fail(f"no nets or no capacitance unit in {path}")
    for net in caps:
        caps[net] *= c_unit
    return caps, resistances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="nominal extraction")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lengths, clocks = read_def(args.def_file)
    caps, resistances = read_spef(args.spef)
    common = [net for net in lengths if net.replace("\\", "") in caps and sum(lengths[net].values()) > 5.0]
    if len(common) < 1000:
        fail(f"only {len(common)} routed nets are found in the extraction")

    lines = [f"Wire resistance and capacitance per micron, {args.def_file} extracted as {args.spef}", ""]
    lines.append("kind      nets     length um   kohm/um      pF/um   (nominal)")
    values = {}
    def on_top(net):
        return lengths[net].get("Metal4", 0) + lengths[net].get("Metal5", 0) >= 0.9 * sum(lengths[net].values())

    kinds = {
        "clock": lambda net: net in clocks,
        "trunk": lambda net: net in clocks and on_top(net),
        "leaf": lambda net: net in clocks and not on_top(net),
        "signal": lambda net: net not in clocks,
    }
    for kind, member in kinds.items():
        nets = [net for net in common if member(net)]
        if not nets:
            fail(f"no {kind} nets")
        length = sum(sum(lengths[net].values()) for net in nets)
        cap = sum(caps[net.replace("\\", "")] for net in nets)
        res = sum(resistances[net.replace("\\", "")] for net in nets)
        values[kind] = (res / length / 1000.0, cap / length)
        lines.append(f"{kind:8s} {len(nets):6d} {length:13.0f} {values[kind][0]:10.3e} {values[kind][1]:10.3e}")
    lines.append("")

    # Per layer: least squares over the nets of the layers' share of each net
    matrix = numpy.array([[lengths[net].get(layer, 0.0) for layer in LAYERS[1:5]] for net in common])
    cap_vector = numpy.array([caps[net.replace("\\", "")] for net in common])
    res_vector = numpy.array([resistances[net.replace("\\", "")] for net in common]) / 1000.0
    per_cap, *_ = numpy.linalg.lstsq(matrix, cap_vector, rcond=None)
    per_res, *_ = numpy.linalg.lstsq(matrix, res_vector, rcond=None)
    if any(value <= 0 for value in per_cap) or any(value <= 0 for value in per_res):
        fail(f"a layer fit is not positive: {per_res} {per_cap}")
    lines.append("layer      kohm/um      pF/um   (nominal, fitted over all nets)")
    for layer, res, cap in zip(LAYERS[1:5], per_res, per_cap):
        lines.append(f"{layer:8s} {res:10.3e} {cap:10.3e}")
    lines.append("")
    lines.append("Per corner, capacitance scaled by sign-off's factors, resistance as extracted:")
    lines.append("")
    lines.append("corner  kind/layer   kohm/um      pF/um")
    for corner, factor in CORNERS.items():
        for kind in kinds:
            lines.append(f"{corner:6s}  {kind:10s} {values[kind][0]:10.3e} {values[kind][1] * factor:10.3e}")
        for layer, res, cap in zip(LAYERS[1:5], per_res, per_cap):
            lines.append(f"{corner:6s}  {layer:10s} {res:10.3e} {cap * factor:10.3e}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
