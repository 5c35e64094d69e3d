#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_mux_insert.py   test clock muxes back into a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CELL  = "sg13g2_mux2_2"
MUXES = [("u_clk_mux.u_mux",     "u_pad_clk"),
         ("u_hclk_mux.u_mux",    "u_pad_hclk"),
         ("u_smp_clk_mux.u_mux", "u_pad_smp_clk")]
SCAN_PAD = "u_pad_scan_clk"
MODE_PAD = "u_pad_test_mode"

STATEMENT = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN       = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"FAIL  clock_mux_insert  {message}")
    sys.exit(1)


def spelled(net):
    return net + " " if net.startswith("\\") else net


def plain(name):
    return name.strip().lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    top = re.search(r"^module\s+(\w+)", text, re.M)
    if not top or text.count("\nmodule ") + text.startswith("module ") != 1:
        fail("the netlist must hold exactly one flat module")

    instances = {}
    for match in STATEMENT.finditer(text):
        if match.group(2) in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        instances[plain(match.group(3))] = (match.group(2), pins, match)

    for mux, _ in MUXES:
        if mux in instances:
            fail(f"{mux} is already in the netlist")

    def pad_net(pad):
        if pad not in instances:
            fail(f"no pad {pad}")
        net = instances[pad][1].get("p2c", "")
        return net

    scan_net = pad_net(SCAN_PAD)
    mode_net = pad_net(MODE_PAD)
    if not mode_net:
        fail(f"{MODE_PAD} drives no net")

    declarations = []
    if not scan_net:
        scan_net = "scan_clk_pad"
        declarations.append(scan_net)
        start, end = instances[SCAN_PAD][2].span(4)
        body = re.sub(r"\.p2c\s*\(\s*\)", f".p2c({scan_net})", text[start:end])
        text = text[:start] + body + text[end:]

    for mux, pad in MUXES:
        clock = pad_net(pad)
        if not clock:
            fail(f"{pad} drives no net")
        core = f"{plain(mux).split('.')[0]}_out"
        declarations.append(core)

        # Every load of the pad output moves behind the mux
        loads = 0
        def move(match):
            nonlocal loads
            pin, net = match.group(1), match.group(2).strip()
            if net == clock and pin != "p2c":
                loads += 1
                return f".{pin}({core})"
            return match.group(0)
        pieces = []
        last = 0
        for match in STATEMENT.finditer(text):
            if plain(match.group(3)) == pad:
                continue
            start, end = match.span(4)
            pieces.append(text[last:start])
            pieces.append(PIN.sub(move, text[start:end]))
            last = end
        pieces.append(text[last:])
        text = "".join(pieces)
        if re.search(rf"assign\s+\S+\s*=\s*{re.escape(clock)}\s*;", text):
            fail(f"the clock net {clock} of {pad} is assigned to another net")
        if loads == 0:
            fail(f"the clock net {clock} of {pad} has no load")

        cell = (f"  {CELL} \\{mux}  (\n    .X({core}),\n    .A0({spelled(clock)}),\n"
                f"    .A1({spelled(scan_net)}),\n    .S({spelled(mode_net)})\n  );\n")
        end = text.rstrip().rfind("endmodule")
        text = text[:end] + cell + "endmodule\n"
        print(f"{mux:24s} A0 {clock:12s} A1 {scan_net:12s} S {mode_net:12s} X {core} ({loads} loads)")

    header = re.search(r"^module\s+\w+\s*\([^;]*\);\n", text, re.M)
    wires = "".join(f"  wire {name};\n" for name in declarations)
    text = text[:header.end()] + wires + text[header.end():]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
