#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py   workload power of the layout netlist
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gated_share  # noqa: E402
import kit_models   # noqa: E402

IDLE_MAX     = 15.0
PARTIAL_MAX  = 45.0
OFFSET_MAX   = 2.0
UNIT_MIN     = 50e-6     # W; smaller units are summed as the rest
WINDOW_SLACK = 10000     # ps; the simulation stops at its last event in the window
SCOPE        = "gusty_tof_tb.dut"
PROBE        = "tests/ownchecks/sram_probe.sv"
LOADS        = ["full", "partial", "partial_early", "idle"]
LABELS       = {"full": "full load", "partial": "partial load", "partial_early": "partial, early",
                "idle": "idle"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Activity files
# ----------------------------------------------------------------------------

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Net records (T0, T1, TX, TC) directly in the scope, and the duration."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read activity file {path}: {error}")
    tokens = SAIF_TOKEN.findall(text)
    target = scope.split(".")
    stack = []
    nets = {}
    duration = None
    if not re.search(r"\(TIMESCALE\s+1\s*ps\)", text):
        raise CheckError(f"{path} is not in picoseconds")
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "DURATION":
                duration = int(tokens[index + 2])
            if keyword == "INSTANCE":
                stack.append(unescape(tokens[index + 2]))
                index += 3
                continue
            if [name for name in stack if name] == target and keyword not in ("NET", "PORT") and tokens[index + 2] == "(" \
                    and tokens[index + 3] in ("T0", "T1", "TX", "TC", "TZ", "IG"):
                record = {}
                cursor = index + 2
                while tokens[cursor] == "(":
                    record[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor += 4
                nets[unescape(keyword)] = record
                index = cursor + 1
                continue
            stack.append(None)
            index += 2
            continue
        if token == ")":
            if stack:
                stack.pop()
        index += 1
    if duration is None or not nets:
        raise CheckError(f"{path} holds no activity under {scope}")
    return nets, duration


def escape(name):
    return re.sub(r"([\[\]\\()])", r"\\\1", name)


def write_pin_saif(path, netlist, nets, duration):
    """Net activity copied onto every cell pin, which the power tool reads."""
    constant = {"1'b0": {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                "1'b1": {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}

    def entry(pin, record):
        return (f"({escape(pin)} (T0 {record.get('T0', 0)}) (T1 {record.get('T1', 0)}) "
                f"(TX {record.get('TX', 0)}) (TC {record.get('TC', 0)}))")

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )',
             '(DIVIDER / )', '(TIMESCALE 1 ps)', f'(DURATION {duration})', '(INSTANCE gusty_tof', '(NET']
    for port in sorted(netlist.ports):
        for bit in netlist.bits(port):
            if bit in nets:
                lines.append(entry(bit, nets[bit]))
    lines.append(')')
    pins = 0
    for name, (cell, connections) in netlist.instances.items():
        records = []
        for pin, net in connections.items():
            record = nets.get(net) or constant.get(net)
            if record:
                records.append(entry(pin, record))
        if records:
            pins += len(records)
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + records + [")", ")"]
    lines += [")", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def figures(log):
    values = {}
    for line in log.splitlines():
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def simulate(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, open(log_path).read()


def case_offset_ns(case_dir):
    """Time between the first symbols of a case's first two exchanges."""
    try:
        config = [int(line, 16) for line in open(os.path.join(case_dir, "config.hex")) if line.strip()]
        results = [line.strip() for line in open(os.path.join(case_dir, "expected.hex")) if line.strip()]
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the case in {case_dir}: {error}")
    if len(results) < 2:
        raise CheckError(f"{case_dir} has fewer than two exchanges")
    triggers = [int.from_bytes(bytes.fromhex(result[:8]), "little") for result in results[:2]]
    sample_ps = 2 * config[2]
    return (triggers[1] - triggers[0]) * sample_ps / 1000.0


# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------

def power_groups(text):
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[fields[0]] = [float(value) for value in fields[1:5]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(groups)
    if missing:
        raise CheckError(f"power report lacks the groups {sorted(missing)}")
    return groups


def instance_power(text):
    power = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 5 and "u_macro" in fields[4]:
            power[fields[4]] = float(fields[3])
    return power


def unit_of(instance):
    parts = re.split(r"[./]", instance)
    if parts[0] == "u_core":
        return "u_core." + parts[1] if len(parts) > 2 else "u_core, glue"
    if instance.startswith("clkbuf"):
        return "clock tree"
    if instance.startswith("u_pad") or instance.startswith("IO_"):
        return "pads"
    if len(parts) > 1:
        return parts[0]
    return "layout buffers"


def unit_power(text):
    """Total power in W by unit, from the power of every instance."""
    units = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"[-+.0-9e]+$", fields[3]):
            unit = unit_of(fields[4])
            units[unit] = units.get(unit, 0.0) + float(fields[3])
    if not units:
        raise CheckError("no instance power reported")
    return units


def annotation(text):
    counts = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    total = sum(counts.values())
    return 100.0 * (total - counts.get("unannotated", 0)) / total if total else 0.0


def memory_name(instance):
    parts = re.split(r"[./]", instance)
    return parts[-2] if len(parts) >= 2 else instance


# ----------------------------------------------------------------------------
# SRAM accesses
# ----------------------------------------------------------------------------

ACCESS_LINE = re.compile(r"SRAM (\S+)\.u_macro\.probe from (\d+) to (\d+) edges (\d+) enables (\d+) "
                         r"writes (\d+) reads (\d+) others (\d+) unknown (\d+) raced (\d+) bist (\d+)\s*$")
ACCESS_KEYS = ["from", "to", "edges", "enables", "writes", "reads", "others", "unknown", "raced", "bist"]

BUFFERS      = ["u_buf0_b0", "u_buf0_b1", "u_buf1_b0", "u_buf1_b1", "u_buf2_b0", "u_buf2_b1"]
ACCUMULATORS = ["u_acc_up_b0", "u_acc_up_b1", "u_acc_dn_b0", "u_acc_dn_b1"]

# Readers of each SRAM, with the assertions that show a read is used
READERS = [
    ("u_buf0_b0 to u_buf2_b1", BUFFERS, "FFT",
     [("fft.sv", "a_bank_read_used")], "partly"),
    ("u_acc_up_b0 to u_acc_dn_b1", ACCUMULATORS, "accumulator update",
     [("accum.sv", "a_read_used")], "yes"),
    ("u_acc_up_b0 to u_acc_dn_b1", ACCUMULATORS, "peak unit",
     [("accum.sv", "a_peak_when_idle"), ("peak.sv", "a_data_while_scanning")], "partly"),
    ("u_twiddle", ["u_twiddle"], "FFT",
     [("fft.sv", "a_twiddle_read_used")], "partly"),
    ("all 11", BUFFERS + ACCUMULATORS + ["u_twiddle"], "host READ", [], "none read"),
    ("all 11", BUFFERS + ACCUMULATORS + ["u_twiddle"], "memory BIST", [], "no"),
]

READ_WEAKNESSES = [
    "a_bank_read_used keeps buffer reads on the banks of the FFT's read buffer, and a_twiddle_read_used",
    "keeps twiddle reads inside an FFT run. Neither ties a read to the operand or twiddle register that",
    "takes its word two cycles later.",
    "a_read_used ties every accumulator update read to the adder stage of its bank. For peak reads,",
    "a_peak_when_idle and a_data_while_scanning only show that they come with no bin in flight and that",
    "their words return while the peak unit scans.",
    "A host READ returns a register and never reads a memory.",
    "The March C- reads of the BIST port have no assertion of use. They never occur in these workloads,",
    "where the BIST column below must stay 0.",
]


def reader_table(memories, rtl):
    lines = ["SRAM readers and the assertions that show their reads used", "",
             f"{'memories':<28}{'reader':<20}{'assertion':<36}shown"]
    failures = []
    for group, names, reader, assertions, shown in READERS:
        cells = [f"{file} {name}" for file, name in assertions] or ["none"]
        lines.append(f"{group:<28}{reader:<20}{cells[0]:<36}{shown}")
        lines += [f"{'':<48}{cell}" for cell in cells[1:]]
        for file, name in assertions:
            try:
                source = open(os.path.join(rtl, file)).read()
            except OSError as error:
                failures.append(f"cannot read {rtl}/{file}: {error}")
                continue
            if not re.search(rf"^\s*{name}\s*:\s*assert\s+property\b", source, re.M):
                failures.append(f"{name} is not an assertion in {rtl}/{file}")
    uncovered = sorted(set(memories) - {name for _, names, _, assertions, _ in READERS if assertions
                                        for name in names})
    if uncovered:
        failures.append(f"no reader listed for {', '.join(uncovered)}")
    lines += ["", "Weaknesses:"] + ["  " + line for line in READ_WEAKNESSES]
    return lines, failures


def access_counts(log, memories):
    """Probe counts by memory, and the problems found in the log."""
    counts = {}
    problems = []
    for line in log.splitlines():
        if not line.startswith("SRAM "):
            continue
        match = ACCESS_LINE.match(line)
        if not match:
            problems.append(f"unparsed probe line: {line.strip()[:80]}")
            continue
        memory = match.group(1).split(".")[-1]
        if memory in counts:
            problems.append(f"{memory} counted twice")
        counts[memory] = dict(zip(ACCESS_KEYS, (int(value) for value in match.groups()[1:])))
    for memory in sorted(set(counts) - set(memories)):
        problems.append(f"counts for {memory}, which is no SRAM of the netlist")
    for memory in sorted(set(memories) - set(counts)):
        problems.append(f"no counts for {memory}")
    return counts, problems


def access_check(work, windows_ps, saif_enables, memories):
    """Edge counts of each window against the access rules and the activity file."""
    lines = ["SRAM accesses at A_CLK rising edges, pins as they stood before the edge", "",
             "The activity column is the time A_MEN is high in the activity file, in simulated clk periods.",
             "It lies within one cycle of the enabled edges, because the window cuts a cycle at each end.", "",
             f"{'workload':<16}{'memory':<14}{'edges':>8}{'enables':>9}{'activity':>10}{'writes':>8}"
             f"{'reads':>8}{'neither':>9}{'BIST':>6}  enables = writes + reads"]
    failures = {"sram_access": [], "sram_enables": [], "sram_bist": []}
    for load in ("full", "partial", "idle"):
        if load not in windows_ps:
            failures["sram_access"].append(f"no window for the {LABELS[load]} workload")
    for load in [load for load in LOADS if load in windows_ps]:
        log_path = os.path.join(work, f"{load}.activity.log")
        try:
            log = open(log_path).read()
        except OSError as error:
            failures["sram_access"].append(f"{load}: cannot read {log_path}: {error}")
            continue
        counts, problems = access_counts(log, memories)
        failures["sram_access"] += [f"{load}: {problem}" for problem in problems]
        for memory in sorted(memories):
            if memory not in counts:
                lines.append(f"{LABELS[load]:<16}{memory:<14}{'-':>8}")
                continue
            count = counts[memory]
            neither = count["enables"] - count["writes"] - count["reads"]
            activity = saif_enables.get(load, {}).get(memory)
            shown = "-" if activity is None else f"{activity:.2f}"
            lines.append(f"{LABELS[load]:<16}{memory:<14}{count['edges']:>8}{count['enables']:>9}"
                         f"{shown:>10}{count['writes']:>8}{count['reads']:>8}"
                         f"{neither:>9}{count['bist']:>6}  {'yes' if neither == 0 else 'NO'}")
            if [count["from"], count["to"]] != list(windows_ps[load]):
                failures["sram_access"].append(f"{load}: {memory} counted over {count['from']} to "
                                               f"{count['to']} ps, not the window")
            if neither:
                failures["sram_access"].append(f"{load}: {memory} has {neither} enables that are neither "
                                               f"a write nor a read")
            if count["unknown"] or count["raced"]:
                failures["sram_access"].append(f"{load}: {memory} has {count['unknown']} edges with unknown "
                                               f"pins and {count['raced']} with pins changing at the edge")
            if activity is None:
                failures["sram_enables"].append(f"{load}: no activity-file enable count for {memory}")
            elif abs(activity - count["enables"]) >= 1:
                failures["sram_enables"].append(f"{load}: {memory} has {count['enables']} enabled edges "
                                                f"and {activity:.2f} enabled cycles in the activity file")
            if count["bist"]:
                failures["sram_bist"].append(f"{load}: {memory} has {count['bist']} BIST-port edges")
        lines.append("")
    return lines[:-1], failures


def access_verdicts(failures, reader_failures):
    passes = {"sram_access": "every enable of every SRAM in every window is a write or a read",
              "sram_enables": "enabled edges lie within one cycle of A_MEN's time high",
              "sram_bist": "no BIST-port edge in the functional workloads",
              "read_asserts": "every assertion of the reader table is in rtl/"}
    failures = dict(failures, read_asserts=reader_failures)
    lines = []
    verdicts = []
    for name, text in passes.items():
        if failures[name]:
            lines += [f"FAIL  {name:<16} {problem}" for problem in failures[name]]
            verdicts.append("FAIL")
        else:
            lines.append(f"PASS  {name:<16} {text}")
            verdicts.append("PASS")
    return lines, verdicts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="workload power of the layout netlist")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--simulator", help="command template, fields in braces")
    parser.add_argument("--random-start", default="", help="template added for a random register start")
    parser.add_argument("--activity", help="template added for an activity window")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reuse", action="store_true", help="keep simulations already in --work")
    parser.add_argument("--access-only", action="store_true",
                        help="check the SRAM accesses of the runs in --work alone")
    parser.add_argument("--rtl", default="rtl", help="folder of the assertions that the reader table names")
    args = parser.parse_args()
    if not args.access_only and None in (args.layout, args.simulator, args.activity):
        parser.error("--def, --simulator and --activity are needed unless --access-only is given")

    try:
        lines, verdicts = access_only(args.work, args.rtl) if args.access_only else run(args)
    except CheckError as error:
        lines, verdicts = [f"FAIL  power  {error}"], ["FAIL"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


def access_only(work, rtl):
    """The SRAM access checks of an earlier run, from its logs and access.json."""
    try:
        record = json.load(open(os.path.join(work, "access.json")))
        windows_ps, saif_enables, memories = record["windows_ps"], record["saif_enables"], record["memories"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no access record in {work}: {error}")
    table, reader_failures = reader_table(memories, rtl)
    access, failures = access_check(work, windows_ps, saif_enables, memories)
    checks, verdicts = access_verdicts(failures, reader_failures)
    return [f"SRAM accesses of the runs in {work}", ""] + table + [""] + access + [""] + checks, verdicts


def run(args):
    for path in (args.layout, args.sdc, "design.json") + ((args.spef,) if args.spef else ()):
        if not os.access(path, os.R_OK):
            raise CheckError(f"no readable input {path}")
    design = json.load(open("design.json"))
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # ---- Layout netlist ----------------------------------------------------

    netlist_path = os.path.join(work, "layout.v")
    environment = dict(os.environ, POWER_STEP="netlist", POWER_DEF=args.layout,
                       POWER_NETLIST=netlist_path, POWER_OUT=work)
    step = subprocess.run(shlex.split(args.openroad) + ["-no_init", "-exit", "scripts/power_report.tcl"],
                          env=environment, capture_output=True, text=True)
    open(os.path.join(work, "netlist.log"), "w").write(step.stdout + step.stderr)
    state = re.search(r"layout routed (\d) clock_buffers (\d+)", step.stdout)
    if step.returncode != 0 or not state or not os.path.exists(netlist_path):
        raise CheckError(f"no netlist written from {args.layout} (see {work}/netlist.log)")
    routed, clock_buffers = int(state.group(1)), int(state.group(2))

    library = gated_share.CellLibrary()
    for path in gated_share.default_liberty():
        library.read(path)
    netlist = gated_share.Netlist(netlist_path)
    memories = {name: pins for name, (cell, pins) in netlist.instances.items() if cell.startswith("RM_IHPSG13_")}
    if len(memories) != 11:
        raise CheckError(f"{len(memories)} SRAM macros in the layout netlist, not 11")

    models = kit_models.files(sorted({cell for cell, _ in netlist.instances.values()
                                      if cell.startswith("RM_IHPSG13_")}))
    sources = models + [netlist_path, os.path.abspath(PROBE)] + [os.path.abspath(path) for path in bench["files"]]
    for path in sources:
        if not os.access(path, os.R_OK):
            raise CheckError(f"no readable simulation source {path}")
    file_list = os.path.join(work, "sim.f")
    open(file_list, "w").write("\n".join(sources) + "\n")

    def command(test, extra=""):
        base = args.simulator.format(files=file_list, top=bench["top"], seed=args.seed)
        start = args.random_start.format(seed=args.seed)
        return f"{base} {start} {extra} +test={test} +period_ns={period_ns}"

    # ---- Windows from a first run of each workload -------------------------

    tests = {"full": "workload", "partial": "partial", "idle": "idle"}
    first = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for load, test in tests.items():
            log_path = os.path.join(work, f"{load}.windows.log")
            if args.reuse and os.path.exists(log_path):
                first[load] = (0, open(log_path).read())
            else:
                jobs[load] = pool.submit(simulate, command(test), log_path)
        for load, job in jobs.items():
            first[load] = job.result()
    for load, (code, log) in first.items():
        if code != 0 or "BENCH PASS" not in log or "BENCH FAIL" in log:
            raise CheckError(f"the {tests[load]} run fails on the layout netlist (see {work}/{load}.windows.log)")

    windows = {}
    for load in ("full", "partial"):
        values = figures(first[load][1])
        if "window_start_ns" not in values or "window_end_ns" not in values:
            raise CheckError(f"the {tests[load]} run printed no power window")
        windows[load] = (values["window_start_ns"], values["window_end_ns"])
    values = figures(first["idle"][1])
    if "idle_start_ns" not in values or "idle_end_ns" not in values:
        raise CheckError("the idle run printed no power window")
    windows["idle"] = (values["idle_start_ns"], values["idle_end_ns"])

    # The second partial window starts one exchange earlier, at the last
    # accumulator write of the first exchange's first symbol. Both windows
    # then end inside the symbol after next.
    offset = case_offset_ns(os.path.join(bench["data"][0], "partial"))
    start, end = windows["partial"]
    windows["partial_early"] = (start - offset, end - offset)
    tests["partial_early"] = "partial"

    # ---- Activity over each window -----------------------------------------

    activity = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for load, (start, end) in windows.items():
            saif = os.path.join(work, f"{load}.saif")
            log_path = os.path.join(work, f"{load}.activity.log")
            if args.reuse and os.path.exists(saif):
                continue
            extra = args.activity.format(saif=saif, scope=SCOPE, from_ps=round(start * 1000),
                                         to_ps=round(end * 1000))
            extra += f" +sram_from_ps={round(start * 1000)} +sram_to_ps={round(end * 1000)}"
            jobs[load] = pool.submit(simulate, command(tests[load], extra), log_path)
        for load, job in jobs.items():
            job.result()

    for load, (start, end) in windows.items():
        saif = os.path.join(work, f"{load}.saif")
        log_path = os.path.join(work, f"{load}.activity.log")
        if not os.path.exists(saif):
            raise CheckError(f"no activity written for {load} (see {log_path})")
        log = open(log_path).read() if os.path.exists(log_path) else ""
        if "BENCH FAIL" in log:
            raise CheckError(f"the {tests[load]} run fails while writing activity (see {log_path})")
        again = figures(log)
        for name, value in figures(first[load if load in first else "partial"][1]).items():
            if name in again and abs(again[name] - value) > 0.05:
                raise CheckError(f"{load}: FIGURE {name} moved from {value} to {again[name]} between runs")
        nets, duration = read_saif(saif, SCOPE)
        if abs(duration - (end - start) * 1000) > WINDOW_SLACK:
            raise CheckError(f"{load}: activity covers {duration} ps, the window {(end - start) * 1000:.0f} ps")
        pin_saif = os.path.join(work, f"{load}.pin.saif")
        pins = write_pin_saif(pin_saif, netlist, nets, duration)

        # The bench toggles clk every half period rounded to its 1 ps
        # precision, so enabled cycles are counted in the simulated period
        # (8.696 ns for 8.695 ns), taken from the clock pin's toggles.
        if not nets.get("clk", {}).get("TC"):
            raise CheckError(f"{load}: no activity on the clk pin")
        clock_ps = round(2 * duration / nets["clk"]["TC"])
        cycles = {}
        for name, pins_of in memories.items():
            net = pins_of.get("A_MEN")
            if net not in nets:
                raise CheckError(f"{load}: no activity on the A_MEN net of {name}")
            cycles[memory_name(name)] = nets[net]["T1"] / clock_ps
        activity[load] = {"saif": pin_saif, "pins": pins, "duration": duration, "clock_ps": clock_ps,
                          "cycles": cycles, "enables": {name: round(value) for name, value in cycles.items()}}

    record = {"windows_ps": {load: [round(start * 1000), round(end * 1000)]
                             for load, (start, end) in windows.items()},
             "saif_enables": {load: {name: round(value, 3) for name, value in item["cycles"].items()}
                              for load, item in activity.items()},
             "memories": sorted(memory_name(name) for name in memories)}
    with open(os.path.join(work, "access.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    # ---- Power -------------------------------------------------------------

    environment = dict(os.environ, POWER_STEP="power", POWER_DEF=args.layout, POWER_SDC=args.sdc,
                       POWER_SPEF=args.spef, POWER_OUT=work, POWER_SCOPE="gusty_tof",
                       POWER_SAIFS=" ".join(f"{load}={item['saif']}" for load, item in activity.items()))
    step = subprocess.run(shlex.split(args.openroad) + ["-no_init", "-exit", "scripts/power_report.tcl"],
                          env=environment, capture_output=True, text=True)
    open(os.path.join(work, "power.log"), "w").write(step.stdout + step.stderr)
    parasitics = re.search(r"^parasitics (\w+)", step.stdout, re.M)
    if step.returncode != 0 or not parasitics:
        raise CheckError(f"power analysis failed (see {work}/power.log)")

    results = {}
    for load in activity:
        text = open(os.path.join(work, f"{load}.power.txt")).read()
        groups = power_groups(text)
        cells = [sum(groups[group][index] for group in ("Sequential", "Combinational", "Clock"))
                 for index in range(4)]
        srams = instance_power(text)
        if len(srams) != 11:
            raise CheckError(f"{load}: power of {len(srams)} SRAM macros reported, not 11")
        units = unit_power(open(os.path.join(work, f"{load}.instances.txt")).read())
        results[load] = {"groups": groups, "cells": cells, "srams": srams, "units": units,
                         "annotated": annotation(text)}

    share = gated_share.gated_share(netlist, library)
    return report(args, routed, clock_buffers, parasitics.group(1), windows, activity, results, share,
                  period_ns, record)


def report(args, routed, clock_buffers, parasitics, windows, activity, results, share, period_ns, record):
    estimate = not routed or parasitics == "estimated"
    state = "routed" if routed else "placed"
    lines = ["Power of gusty_tof at typ_1p20V_25C",
             "",
             f"layout        {args.layout} ({state}, {clock_buffers} clock buffers)",
             f"parasitics    {parasitics}",
             f"activity      gate-level simulation of the layout netlist, random register start, seed {args.seed}",
             f"window        {round((windows['full'][1] - windows['full'][0]) / period_ns):,} clk cycles, "
             f"simulated clk period {activity['full']['clock_ps']} ps"]
    if estimate:
        lines += ["", "ESTIMATE: the layout is not routed, so parasitics come from placement"
                      + ("" if clock_buffers else " and clocks have no tree") + "."]
    table, reader_failures = reader_table(record["memories"], args.rtl)
    lines += [""] + table

    lines += ["", "Standard-cell power in mW (sequential, combinational and clock groups)", "",
              f"{'workload':<16}{'window ns':>24}{'cells':>10}{'internal':>10}{'switching':>11}"
              f"{'leakage':>10}{'SRAM':>9}{'pads':>9}{'annotated %':>13}"]
    for load, label in LABELS.items():
        cells = results[load]["cells"]
        groups = results[load]["groups"]
        start, end = windows[load]
        lines.append(f"{label:<16}{start:>11.1f} - {end:>10.1f}{cells[3] * 1e3:>10.3f}{cells[0] * 1e3:>10.3f}"
                     f"{cells[1] * 1e3:>11.3f}{cells[2] * 1e3:>10.4f}{groups['Macro'][3] * 1e3:>9.3f}"
                     f"{groups['Pad'][3] * 1e3:>9.3f}{results[load]['annotated']:>13.1f}")

    lines += ["", "SRAM enable cycles (A_MEN high) and power in mW", "",
              f"{'memory':<14}" + "".join(f"{LABELS[load]:>16}" for load in LABELS)
              + "".join(f"{'mW ' + load:>12}" for load in ("full", "idle"))]
    for memory in sorted(activity["full"]["enables"]):
        row = f"{memory:<14}" + "".join(f"{activity[load]['enables'][memory]:>16}" for load in LABELS)
        for load in ("full", "idle"):
            power = [value for name, value in results[load]["srams"].items() if memory_name(name) == memory]
            row += f"{power[0] * 1e3 if power else float('nan'):>12.3f}"
        lines.append(row)

    access, failures = access_check(args.work, record["windows_ps"], record["saif_enables"], record["memories"])
    lines += [""] + access

    lines += ["", "Power by unit in mW, SRAM macros and pads included", "",
              f"{'unit':<26}" + "".join(f"{LABELS[load]:>16}" for load in LABELS)]
    rows = {}
    for load in LABELS:
        for unit, power in results[load]["units"].items():
            rows.setdefault(unit, {})[load] = power
    for unit, powers in list(rows.items()):
        if max(powers.values()) < UNIT_MIN:
            rest = rows.setdefault("rest", {})
            for load, power in powers.items():
                rest[load] = rest.get(load, 0.0) + power
            del rows[unit]
    for unit in sorted(rows, key=lambda unit: (unit == "rest", -rows[unit].get("full", 0.0))):
        lines.append(f"{unit:<26}" + "".join(f"{rows[unit].get(load, 0.0) * 1e3:>16.3f}" for load in LABELS))

    full = results["full"]["cells"][3]
    idle_pct = 100.0 * results["idle"]["cells"][3] / full
    partial_pct = 100.0 * results["partial"]["cells"][3] / full
    early = results["partial_early"]["cells"][3]
    offset_pct = 100.0 * abs(early - results["partial"]["cells"][3]) / results["partial"]["cells"][3]
    lines += ["", f"gated flops   {share['gated']} of {share['flops']} ({share['share']:.1f}%) "
                  f"behind {gated_share.GATE_PATTERN}", ""]

    checks = [("idle_ratio", idle_pct <= IDLE_MAX,
               f"idle is {idle_pct:.1f}% of full load (at most {IDLE_MAX:.0f}%)"),
              ("partial_ratio", partial_pct <= PARTIAL_MAX,
               f"partial load is {partial_pct:.1f}% of full load (at most {PARTIAL_MAX:.0f}%)"),
              ("partial_offsets", offset_pct <= OFFSET_MAX,
               f"partial load at two window offsets differs by {offset_pct:.2f}% (at most {OFFSET_MAX:.0f}%)"),
              ("annotation", min(item["annotated"] for item in results.values()) >= 95.0,
               f"at least {min(item['annotated'] for item in results.values()):.1f}% of pins have "
               f"simulated activity (at least 95%)")]
    verdicts = []
    for name, passed, text in checks:
        verdict = "PASS" if passed else "FAIL"
        verdicts.append(verdict)
        lines.append(f"{verdict}  {name:<16} {text}{' (estimate)' if estimate else ''}")
    access_lines, access_verdict = access_verdicts(failures, reader_failures)
    return lines + access_lines, verdicts + access_verdict


if __name__ == "__main__":
    sys.exit(main())
