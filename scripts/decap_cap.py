#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_cap.py   supply capacitance of the kit's decap cells
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import shutil
import subprocess
import sys

KIT            = "ihp-sg13g2"
CDL            = "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
LIBERTY        = "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SPICEINIT      = "libs.tech/ngspice/.spiceinit"
MODEL_DIR      = "libs.tech/ngspice/models"
CORNER_LIB     = "cornerMOSlv.lib"
PARAMETER_LIB  = "sg13g2_moslv_parm.lib"
CORNER         = "mos_tt"
CELLS          = ["sg13g2_decap_8", "sg13g2_decap_4"]

SUPPLY         = 1.2       # V
TEMPERATURE    = 25.0      # C
AC_AMPLITUDE   = 1e-3      # V
SWEEP          = (1e3, 1e9, 20)
FREQUENCIES    = (1e6, 100e6)
EPSILON_0      = 8.8541878128e-12
NGSPICE_LIMIT  = 120       # s

# Sanity bands for one cell
CAP_BAND       = (1e-15, 1e-12)     # F
LEAKAGE_BAND   = (1e-12, 100e-9)    # A
OXIDE_BAND     = (0.5, 1.2)         # measured C over Cox times gate area


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


def number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9}
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[fpnumkg])?", text.strip().lower())
    if not match:
        raise CheckError(f"not a number: {text}")
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def hertz(frequency):
    for scale, unit in ((1e9, "GHz"), (1e6, "MHz"), (1e3, "kHz")):
        if frequency >= scale:
            return f"{frequency / scale:g} {unit}"
    return f"{frequency:g} Hz"


def positive(value):
    return isinstance(value, float) and math.isfinite(value) and value > 0


# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

def cell_netlist(cdl_text, cell):
    match = re.search(rf"^\.SUBCKT\s+{re.escape(cell)}\s.*?^\.ENDS\b.*?$", cdl_text,
                      re.MULTILINE | re.DOTALL | re.IGNORECASE)
    if not match:
        raise CheckError(f"{cell} is not in the CDL")
    lines = []
    devices = []
    for line in match.group(0).splitlines():
        if not line.strip() or line.startswith("*"):
            continue
        if line[0] in "Mm":
            fields = line.split()
            parameters = dict(field.lower().split("=", 1) for field in fields[6:] if "=" in field)
            try:
                devices.append({"model": fields[5], "width": number(parameters["w"]),
                                "length": number(parameters["l"]),
                                "multiplier": number(parameters.get("m", "1"))})
            except (KeyError, IndexError):
                raise CheckError(f"{cell}: no width or length in '{line.strip()}'")
            # The kit's ngspice models wrap each MOS in a subcircuit, so the
            # CDL's M instances become X instances
            line = "X" + line
        lines.append(line)
    if not devices:
        raise CheckError(f"{cell} holds no transistor in the CDL")
    return "\n".join(lines), devices


def liberty_cell(liberty_text, cell):
    unit = re.search(r'leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([a-zA-Z]+)', liberty_text)
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{(.*?)\}}", liberty_text, re.DOTALL)
    if not unit or not match:
        raise CheckError(f"{cell} or the leakage unit is not in the Liberty")
    scale = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
    if unit.group(2) not in scale:
        raise CheckError(f"unknown leakage unit {unit.group(2)} in the Liberty")
    area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", match.group(1))
    leakage = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", match.group(1))
    if not area or not leakage:
        raise CheckError(f"{cell} has no area or leakage in the Liberty")
    return float(area.group(1)), float(leakage.group(1)) * float(unit.group(1)) * scale[unit.group(2)]


def corner_parameters(corner_text):
    match = re.search(rf"^\.LIB\s+{CORNER}\s*$(.*?)^\.ENDL", corner_text, re.MULTILINE | re.DOTALL | re.IGNORECASE)
    if not match:
        raise CheckError(f"section {CORNER} is not in {CORNER_LIB}")
    pairs = re.findall(r"^\s*\.param\s+(\w+)\s*=\s*([0-9.eE+-]+)", match.group(1), re.MULTILINE)
    return {name.lower(): float(value) for name, value in pairs}


def oxide_capacitance(parameter_text, corner, device):
    # sg13_lv_nmos is the subcircuit, sg13g2_lv_nmos_psp its quasi-static model
    model = device.lower().replace("sg13_", "sg13g2_") + "_psp"
    match = re.search(rf"^\.model\s+{model}\s(.*?)(?=^\.model|\Z)", parameter_text,
                      re.MULTILINE | re.DOTALL | re.IGNORECASE)
    if not match:
        raise CheckError(f"model {model} is not in {PARAMETER_LIB}")
    thickness = re.search(r"\btoxo\s*=\s*'?\s*([0-9.eE+-]+)\s*(?:\*\s*(\w+))?", match.group(1))
    permittivity = re.search(r"\bepsroxo\s*=\s*([0-9.eE+-]+)", match.group(1))
    if not thickness or not permittivity:
        raise CheckError(f"no toxo or epsroxo in model {model}")
    factor = 1.0
    if thickness.group(2):
        if thickness.group(2).lower() not in corner:
            raise CheckError(f"{thickness.group(2)} is not set in section {CORNER}")
        factor = corner[thickness.group(2).lower()]
    return float(permittivity.group(1)) * EPSILON_0 / (float(thickness.group(1)) * factor)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_deck(path, cell, subcircuit, corner_lib):
    start, stop, points = SWEEP
    deck = f"""{cell} admittance between VDD and VSS
.lib {corner_lib} {CORNER}
.options temp={TEMPERATURE:g}

{subcircuit}

Vsupply vdd 0 dc {SUPPLY:g} ac {AC_AMPLITUDE:g}
Xcell vdd 0 {cell}

.control
op
let leakage = -i(vsupply)
print leakage
ac dec {points} {start:g} {stop:g}
let admittance = -i(vsupply) / {AC_AMPLITUDE:g}
wrdata {cell}_admittance.txt admittance
.endc
.end
"""
    with open(path, "w") as handle:
        handle.write(deck)


def run_ngspice(ngspice, work, cell, pdk_root):
    deck = f"{cell}.sp"
    table = os.path.join(work, f"{cell}_admittance.txt")
    if os.path.exists(table):
        os.remove(table)

    # ngspice reads .spiceinit from the working directory only, and the kit's
    # copy loads the PSP OSDI models through PDK_ROOT and PDK
    environment = dict(os.environ, PDK_ROOT=pdk_root, PDK=KIT)
    try:
        result = subprocess.run([ngspice, "-b", deck], cwd=work, env=environment, capture_output=True,
                                text=True, timeout=NGSPICE_LIMIT)
    except FileNotFoundError:
        raise CheckError(f"ngspice not found ({ngspice})")
    except subprocess.TimeoutExpired:
        raise CheckError(f"ngspice took more than {NGSPICE_LIMIT} s on {deck}")
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{cell}.log"), "w") as handle:
        handle.write(output)

    errors = [line.strip() for line in output.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit code {result.returncode}"
        raise CheckError(f"ngspice failed on {deck}: {detail}")

    temperatures = {float(value) for value in re.findall(r"analysis at TEMP = (\S+)", output)}
    if temperatures != {TEMPERATURE}:
        raise CheckError(f"ngspice ran {cell} at {sorted(temperatures)} C, not {TEMPERATURE:g} C")

    leakage = re.search(r"^leakage\s*=\s*(\S+)", output, re.MULTILINE)
    if not leakage:
        raise CheckError(f"ngspice printed no leakage for {cell}")
    try:
        rows = [tuple(float(field) for field in line.split()[:3])
                for line in read_text(table, "admittance table").splitlines() if line.strip()]
    except ValueError:
        raise CheckError(f"unreadable admittance table {table}")
    if len(rows) < 2 or any(len(row) < 3 for row in rows):
        raise CheckError(f"ngspice wrote no admittance for {cell}")
    return float(leakage.group(1)), rows


def admittance_at(rows, frequency):
    frequencies = [row[0] for row in rows]
    index = bisect.bisect_left(frequencies, frequency)
    if index < len(rows) and math.isclose(frequencies[index], frequency, rel_tol=1e-6):
        return complex(rows[index][1], rows[index][2])
    if index == 0 or index == len(rows):
        raise CheckError(f"{frequency:g} Hz lies outside the sweep")
    low, high = rows[index - 1], rows[index]
    weight = (math.log(frequency) - math.log(low[0])) / (math.log(high[0]) - math.log(low[0]))
    return complex(low[1] + weight * (high[1] - low[1]), low[2] + weight * (high[2] - low[2]))


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def measure(cell, args, kit_files):
    subcircuit, devices = cell_netlist(kit_files["cdl"], cell)
    area, liberty_leakage = liberty_cell(kit_files["liberty"], cell)
    deck = os.path.join(args.work, f"{cell}.sp")
    write_deck(deck, cell, subcircuit, kit_files["corner_lib"])
    leakage, rows = run_ngspice(args.ngspice, args.work, cell, args.pdk_root)

    low, high = (admittance_at(rows, frequency) for frequency in FREQUENCIES)
    capacitance_low = low.imag / (2 * math.pi * FREQUENCIES[0])
    capacitance_high = high.imag / (2 * math.pi * FREQUENCIES[1])
    conductance = rows[0][1]
    resistance = (1 / high).real if high != 0 else math.nan
    series = (1 / (high - conductance)).real if high != conductance else math.nan
    oxide = sum(oxide_capacitance(kit_files["parameters"], kit_files["corner"], device["model"])
                * device["width"] * device["length"] * device["multiplier"] for device in devices)
    if not positive(oxide):
        raise CheckError(f"{cell} has no gate area in the CDL")

    result = {"cell": cell, "area": area, "low": capacitance_low, "high": capacitance_high,
              "leakage": leakage, "liberty_leakage": liberty_leakage, "resistance": resistance,
              "series": series, "conductance": conductance, "oxide": oxide, "ratio": capacitance_low / oxide}

    labels = {"low": f"C at {hertz(FREQUENCIES[0])}", "high": f"C at {hertz(FREQUENCIES[1])}",
              "leakage": "leakage", "area": "Liberty area", "liberty_leakage": "Liberty leakage",
              "ratio": "C/Cox"}
    problems = []
    for name in ("low", "high", "leakage", "area", "liberty_leakage"):
        if not positive(result[name]):
            problems.append(f"{labels[name]} is {result[name]!r}, not a positive finite number")
    if not (math.isfinite(resistance) and math.isfinite(series)):
        problems.append(f"Re(1/Y) is {resistance!r} and Re(1/(Y-G)) is {series!r}")
    for name, band in (("low", CAP_BAND), ("high", CAP_BAND), ("leakage", LEAKAGE_BAND),
                       ("ratio", OXIDE_BAND)):
        if positive(result[name]) and not band[0] <= result[name] <= band[1]:
            problems.append(f"{labels[name]} {result[name]:.4g} lies outside {band[0]:g} to {band[1]:g}")
    return result, problems


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(results, kit_files, counts):
    low, high = (hertz(frequency) for frequency in FREQUENCIES)
    lines = [f"models       {kit_files['corner_lib']}, section {CORNER}",
             f"cells        {kit_files['cdl_path']}",
             f"bias         VDD {SUPPLY:g} V dc, VSS 0 V, {TEMPERATURE:g} C",
             f"sweep        {hertz(SWEEP[0])} to {hertz(SWEEP[1])}, {SWEEP[2]} points a decade, "
             f"C = Im(Y) / (2 pi f)",
             "",
             f"{'cell':<16} {'area um2':>9} {'C ' + low + ' fF':>14} {'C ' + high + ' fF':>16} "
             f"{'fF/um2':>7} {'leak nA':>8} {'leak nW':>8} {'Liberty nW':>11}"]
    for result in results:
        lines.append(f"{result['cell']:<16} {result['area']:9.4f} {result['low'] * 1e15:14.2f} "
                     f"{result['high'] * 1e15:16.2f} {result['low'] * 1e15 / result['area']:7.3f} "
                     f"{result['leakage'] * 1e9:8.3f} {result['leakage'] * SUPPLY * 1e9:8.3f} "
                     f"{result['liberty_leakage'] * 1e9:11.3f}")

    lines += ["", f"Oxide and series terms per cell, Y at {high}",
              f"{'cell':<16} {'Cox*W*L fF':>11} {'C/Cox':>6} {'G dc nS':>8} {'Re(1/Y) ohm':>12} "
              f"{'Re(1/(Y-G)) ohm':>16}"]
    for result in results:
        lines.append(f"{result['cell']:<16} {result['oxide'] * 1e15:11.2f} {result['ratio']:6.3f} "
                     f"{result['conductance'] * 1e9:8.3f} {result['resistance']:12.2f} {result['series']:16.2f}")
    lines += ["Re(1/Y) is mostly the gate leakage G seen in series, G/(wC)^2. Re(1/(Y-G)) is",
              "what the model places in series with C. The quasi-static model has no",
              "distributed channel resistance, so neither figure is the cell's ESR."]

    if counts:
        lines += ["", f"{'cell':<16} {'count':>8} {'nF ' + low:>12} {'nF ' + high:>14}"]
        total_low = total_high = 0.0
        for result, count in zip(results, counts):
            total_low += count * result["low"]
            total_high += count * result["high"]
            lines.append(f"{result['cell']:<16} {count:8d} {count * result['low'] * 1e9:12.4f} "
                         f"{count * result['high'] * 1e9:14.4f}")
        lines.append(f"{'total':<16} {sum(counts):8d} {total_low * 1e9:12.4f} {total_high * 1e9:14.4f}")
    return lines


# A failed run overwrites the report too, to avoid leaving an older PASS behind
def write_report(path, lines):
    print("\n".join(lines))
    try:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"FAIL  decap_cap  cannot write {path}: {error.strerror}")
        return False
    return True


# ----------------------------------------------------------------------------
# Cells in a layout
# ----------------------------------------------------------------------------

def def_counts(path, cells):
    text = read_text(path, "DEF")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"no COMPONENTS section in {path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path} lists {len(masters)} components, not {section.group(1)}")
    return [masters.count(cell) for cell in cells]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="supply capacitance of the kit's decap cells")
    parser.add_argument("work", nargs="?", default="build/decap", help="folder for the decks and logs")
    parser.add_argument("--report", default="build/reports/decap_cap.txt")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--counts", nargs="+", type=int, metavar="N", help="cells on the die, in --cells order")
    parser.add_argument("--def", dest="layout", help="count the cells in this DEF instead of --counts")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--ngspice", default="ngspice")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.pdk_root = os.path.abspath(args.pdk_root)

    try:
        if args.layout:
            args.counts = def_counts(args.layout, args.cells)
        if args.counts and (len(args.counts) != len(args.cells) or min(args.counts) < 0):
            raise CheckError(f"--counts needs {len(args.cells)} counts of zero or more, one for each cell")
        if not shutil.which(args.ngspice):
            raise CheckError(f"ngspice not found ({args.ngspice})")

        kit = os.path.join(args.pdk_root, KIT)
        corner_lib = os.path.join(kit, MODEL_DIR, CORNER_LIB)
        kit_files = {"cdl_path": os.path.join(kit, CDL), "corner_lib": corner_lib,
                     "cdl": read_text(os.path.join(kit, CDL), "CDL"),
                     "liberty": read_text(os.path.join(kit, LIBERTY), "Liberty"),
                     "parameters": read_text(os.path.join(kit, MODEL_DIR, PARAMETER_LIB), "MOS parameters"),
                     "corner": corner_parameters(read_text(corner_lib, "corner library"))}

        os.makedirs(args.work, exist_ok=True)
        spiceinit = os.path.join(kit, SPICEINIT)
        if not os.path.isfile(spiceinit):
            raise CheckError(f"no {spiceinit}")
        shutil.copyfile(spiceinit, os.path.join(args.work, ".spiceinit"))

        results = []
        problems = []
        for cell in args.cells:
            result, cell_problems = measure(cell, args, kit_files)
            results.append(result)
            problems += [f"{cell}: {problem}" for problem in cell_problems]
    except (CheckError, OSError) as error:
        write_report(args.report, [f"FAIL  decap_cap  {error}"])
        return 1

    lines = report(results, kit_files, args.counts)
    lines.append("")
    lines += [f"FAIL  decap_cap  {problem}" for problem in problems]
    if not problems:
        lines.append(f"PASS  decap_cap  {len(results)} cells within {CAP_BAND[0] * 1e15:g} fF to "
                     f"{CAP_BAND[1] * 1e12:g} pF, leakage and C/Cox in band")
    written = write_report(args.report, lines)
    return 1 if problems or not written else 0


if __name__ == "__main__":
    sys.exit(main())
