#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py   trace and shift simulation of the scan chains
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
FANOUT_LIMIT = 8

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
SYNC_FIRST_STAGE = re.compile(r"\.(meta(\[[0-9]+\])?|stages\[0\])\$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and shifts patterns through them.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="stitched layout as DEF")
    source.add_argument("--netlist", help="stitched netlist as Verilog")
    parser.add_argument("--chains", required=True, help="chain table written by the stitch step")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def run(command, log, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
        except OSError as error:
            handle.write(f"{command[0]}: {error}\n")
            return 127
    return result.returncode


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"\bmodule\s+gusty_tof\b(.*?)\bendmodule\b", text, re.S)
    if not top:
        sys.exit(f"FAIL  scan_shift  no module gusty_tof in {path}")

    # A bus pin is joined to a concatenation, which is kept as its width
    instances = {}
    header = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)")
    for statement in top.group(1).split(";")[1:]:
        match = header.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                pins[pin] = net.count(",") + 1
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if isinstance(net, int):
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def port_pad(self, port):
        for name, (master, pins) in self.instances.items():
            if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
                return name
        return None

    # Driver behind buffers and inverter pairs, none where the net is left inverted
    def behind_buffers(self, net):
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            master = self.master(name)
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not master.startswith(BUFFERS):
                return (None, None) if inverted else (name, pin)
            net = self.net(name, "A")
        return None, None

    def clock_of(self, net):
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            master = self.master(name)
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = self.net(name, "A")
            elif master.startswith(BUFFERS):
                net = self.net(name, "A")
            elif master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
                net = self.net(name, "CLK")
            else:
                root = re.match(r"u_(clk|hclk|smp_clk)_mux\.", name)
                if master.startswith("sg13g2_mux2_") and root:
                    return root.group(1), inverted
                return f"{master} {name}", inverted
        return "undriven", inverted


# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------

def trace_chains(netlist, problems):
    chains = []
    for chain in range(CHAINS):
        scan_in_pad = netlist.port_pad(f"hin_data[{chain}]")
        scan_out_pad = netlist.port_pad(f"hout_data[{chain}]")
        if scan_in_pad is None or scan_out_pad is None:
            problems.append(f"chain {chain}: no pad on hin_data[{chain}] or hout_data[{chain}]")
            chains.append([])
            continue
        mux, _ = netlist.behind_buffers(netlist.net(scan_out_pad, "c2p"))
        if mux is None or not netlist.master(mux).startswith("sg13g2_mux2_") or \
                netlist.behind_buffers(netlist.net(mux, "S"))[0] != "u_pad_test_mode":
            problems.append(f"chain {chain}: hout_data[{chain}] has no scan-out mux on test_mode")
            chains.append([])
            continue

        # Back from the scan-out mux to the scan input pad
        members = []
        net = netlist.net(mux, "A1")
        while True:
            name, pin = netlist.behind_buffers(net)
            if name == scan_in_pad:
                break
            if name is None:
                last = members[-1][0] if members else mux
                problems.append(f"chain {chain}: the link into {last} is open, {len(members)} elements from the scan output")
                break
            master = netlist.master(name)
            if master.startswith("sg13g2_sdf") and pin == "Q":
                members.append((name, "flop"))
                net = netlist.net(name, "SCD")
            elif master == "sg13g2_dllrq_1" and pin == "Q":
                members.append((name, "lockup"))
                net = netlist.net(name, "D")
            else:
                problems.append(f"chain {chain}: link {net} is driven by {master} {name}")
                break
            if len(members) > len(netlist.instances):
                problems.append(f"chain {chain}: loop")
                break
        chains.append(list(reversed(members)))
    return chains


def check_chains(netlist, chains, problems):
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("sg13g2_sdf"):
            clocks[name] = netlist.clock_of(pins.get("CLK"))
            if clocks[name][0] not in ("clk", "hclk", "smp_clk"):
                problems.append(f"{name}: clock comes from {clocks[name][0]}")
        elif master.startswith(("sg13g2_df", "sg13g2_dlh", "sg13g2_dll")) and master != "sg13g2_dllrq_1":
            problems.append(f"{name}: {master} is not a scan flop")

    rows = []
    seen = set()
    for chain, members in enumerate(chains):
        flops = [name for name, kind in members if kind == "flop"]
        seen.update(flops)
        falling = 0
        lockups = 0
        for index, (name, kind) in enumerate(members):
            if kind == "lockup":
                lockups += 1
                continue
            tree, inverted = clocks[name]
            if inverted:
                if index > falling + lockups:
                    problems.append(f"chain {chain}: falling-edge flop {name} does not lead the chain")
                falling += 1
            following = members[index + 1:index + 3]
            if not following:
                continue
            if following[0][1] == "flop":
                if clocks[following[0][0]][0] != tree:
                    problems.append(f"chain {chain}: no lockup latch from {name} on {tree} into {following[0][0]}")
                continue
            latch = following[0][0]
            if len(following) < 2 or following[1][1] != "flop" or clocks[following[1][0]][0] == tree or inverted:
                problems.append(f"chain {chain}: lockup latch {latch} after {name} joins no two rising-edge trees")
            elif netlist.clock_of(netlist.net(latch, "GATE_N")) != (tree, False):
                problems.append(f"chain {chain}: lockup latch {latch} is not clocked by the {tree} tree")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {chain}: ends on synchronizer first stage {flops[-1]}")
        rows.append((chain, len(flops), falling, lockups))

    missing = [name for name in clocks if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    lengths = [row[1] for row in rows]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {lengths} differ by more than one flop")
    return rows, len(clocks)


def check_scan_enable(netlist, problems):
    net = netlist.net("u_pad_scan_en", "p2c")
    frontier = [(net, False, 0)]
    reached = 0
    gates = 0
    buffers = 0
    depth = 0
    widest = 0
    while frontier:
        net, inverted, level = frontier.pop()
        loads = netlist.loads.get(net, [])
        widest = max(widest, len(loads))
        depth = max(depth, level)
        if len(loads) > FANOUT_LIMIT:
            problems.append(f"scan_en net {net} has {len(loads)} loads")
        for name, pin in loads:
            master = netlist.master(name)
            if master.startswith("sg13g2_sdf") and pin == "SCE":
                if inverted:
                    problems.append(f"scan_en reaches {name} inverted")
                reached += 1
            elif master == "sg13g2_slgcp_1" and pin == "SCE" and not name.startswith("u_core.u_cg_"):
                # Gates that synthesis inferred open on scan_en during shift
                if inverted:
                    problems.append(f"scan_en reaches the clock gate {name} inverted")
                gates += 1
            elif master == "sg13g2_antennanp":
                # Antenna repair may hang a diode on a long branch
                continue
            elif master.startswith(BUFFERS) or master.startswith("sg13g2_inv_"):
                buffers += 1
                frontier.append((netlist.net(name, "X") or netlist.net(name, "Y"),
                                 inverted ^ master.startswith("sg13g2_inv_"), level + 1))
            else:
                problems.append(f"scan_en reaches {master} {name}/{pin}")
    flops = sum(1 for master, _ in netlist.instances.values() if master.startswith("sg13g2_sdf"))
    if reached != flops:
        problems.append(f"scan_en reaches {reached} of {flops} scan enables")
    inferred = sum(1 for name, (master, _) in netlist.instances.items()
                   if master == "sg13g2_slgcp_1" and not name.startswith("u_core.u_cg_"))
    if gates != inferred:
        problems.append(f"scan_en reaches {gates} of {inferred} inferred clock gates")
    return buffers, depth, widest


def read_chain_table(path):
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 7 and fields[0].isdigit():
            rows[int(fields[0])] = (int(fields[3]), int(fields[4]))
    if sorted(rows) != list(range(CHAINS)):
        sys.exit(f"FAIL  scan_shift  {path} does not list chains 0 to {CHAINS - 1}")
    return rows


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def cell_models(netlist, out):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    models = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
              f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              f"{kit}/sg13g2_io/verilog/sg13g2_io.v"]
    defined = set()
    for model in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))

    # Bond pads and SRAMs take no part in a shift, so each gets an empty
    # module with the pins that the netlist uses
    widths = {}
    for master, connections in netlist.instances.values():
        if master not in defined:
            ports = widths.setdefault(master, {})
            for pin, net in connections.items():
                ports[pin] = net if isinstance(net, int) else 1
    with open(f"{out}/stubs.v", "w") as handle:
        for master, ports in sorted(widths.items()):
            handle.write(f"module {master} ({', '.join(sorted(ports))});\n")
            for port, width in sorted(ports.items()):
                handle.write(f"  input [{width - 1}:0] {port};\n")
            handle.write("endmodule\n")
    return models + [f"{out}/stubs.v"]


def simulate(netlist_file, models, table, arguments):
    out = arguments.out
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in [os.path.join(ROOT, "tests/scan/scan_shift_tb.sv"), netlist_file, *models]:
            handle.write(path + "\n")

    command = shlex.split(arguments.simulator.format(files=file_list, top="scan_shift_tb", seed=arguments.seed))
    for chain, (flops, falling) in table.items():
        command += [f"+flops{chain}={flops}", f"+falling{chain}={falling}"]
    log = os.path.join(out, "shift.log")
    with open(os.path.join(out, "shift.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    status = run(command, log)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("scan shift:", "scan_shift:")):
            print(line)
    verdict = [line for line in lines if re.fullmatch(r"scan_shift: \d+ passed, \d+ failed", line)]
    if status != 0 and not verdict:
        print(f"scan_shift: the simulation stopped with status {status}, see {log}")
    return status == 0 and verdict == [f"scan_shift: {CHAINS} passed, 0 failed"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    for path in (arguments.def_file or arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            sys.exit(f"FAIL  scan_shift  missing input {path}")
    if "{files}" not in arguments.simulator:
        sys.exit("FAIL  scan_shift  the simulator command has no {files} field")
    os.makedirs(arguments.out, exist_ok=True)
    arguments.out = os.path.abspath(arguments.out)

    netlist_file = arguments.netlist
    if arguments.def_file:
        netlist_file = os.path.join(arguments.out, "stitched.v")
        environment = dict(os.environ, SCAN_DEF=os.path.abspath(arguments.def_file), SCAN_NETLIST=netlist_file)
        openroad = os.environ.get("OPENROAD", "openroad")
        if run([openroad, "-no_init", "-exit", "scripts/scan_shift.tcl"], os.path.join(arguments.out, "netlist.log"), environment) != 0 \
                or not os.path.isfile(netlist_file):
            sys.exit("FAIL  scan_shift  no netlist written from the DEF, see netlist.log")
    netlist_file = os.path.abspath(netlist_file)

    problems = []
    netlist = Netlist(read_netlist(netlist_file))
    chains = trace_chains(netlist, problems)
    rows, flop_count = check_chains(netlist, chains, problems)
    buffers, depth, widest = check_scan_enable(netlist, problems)
    table = read_chain_table(arguments.chains)

    print(f"{'chain':<6} {'flops':>6} {'falling':>8} {'lockups':>8} {'table':>6}")
    for chain, flops, falling, lockups in rows:
        print(f"{chain:<6} {flops:>6} {falling:>8} {lockups:>8} {table[chain][0]:>6}")
        if (flops, falling) != table[chain]:
            problems.append(f"chain {chain}: traced {flops} flops, {falling} falling, the table says {table[chain]}")
    print(f"scan flops {flop_count}, scan_en tree {buffers} buffers, depth {depth}, widest net {widest} loads")
    if sum(flops for flops, _ in table.values()) != flop_count:
        problems.append(f"the table holds {sum(flops for flops, _ in table.values())} flops, the netlist {flop_count}")

    for problem in problems:
        print(f"scan_shift: {problem}")

    shifted = simulate(netlist_file, cell_models(netlist, arguments.out), table, arguments)
    if problems or not shifted:
        print(f"FAIL  scan_shift  {len(problems)} trace problems, simulation {'passed' if shifted else 'failed'}")
        return 1
    print(f"PASS  scan_shift  {CHAINS} chains traced and shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
