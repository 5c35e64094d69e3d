#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop_check.py   four-state check of the control outputs after reset
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

import kit_models

HARNESS    = "tests/xprop/xprop_tb.sv"
TOP        = "xprop_tb"


def sources(design_files):
    return kit_models.files() + [os.path.abspath(path) for path in design_files] + [os.path.abspath(HARNESS)]


def check(name, files, simulator, work, seed):
    """Runs the harness on one view of the chip; returns (passed, lines)."""
    missing = [path for path in files if not os.access(path, os.R_OK)]
    if missing:
        return False, [f"FAIL  xprop_{name:<8} no readable source {missing[0]}"]
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(work, f"{name}.log")
    command = simulator.format(files=file_list, top=TOP, seed=seed)
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    log = open(log_path).read()
    unknown = [line.strip() for line in log.splitlines() if line.startswith("XPROP unknown")]
    summary = re.search(r"XPROP (PASS|FAIL) .*", log)
    if result.returncode == 0 and summary and summary.group(1) == "PASS" and not unknown:
        return True, [f"PASS  xprop_{name:<8} {summary.group(0)[11:]}"]
    lines = [f"FAIL  xprop_{name:<8} " + (summary.group(0)[11:] if summary else
                                             f"the simulation ended with {result.returncode} "
                                             f"and no verdict (see {log_path})")]
    return False, lines + [f"      {line}" for line in unknown]


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("--netlist", help="gate-level netlist of gusty_tof")
    parser.add_argument("--rtl", action="store_true", help="also check the RTL of design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command template, fields in braces")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    views = []
    if args.netlist:
        views.append(("netlist", [args.netlist]))
    if args.rtl:
        try:
            views.append(("rtl", json.load(open("design.json"))["files"]))
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  xprop_rtl      cannot read design.json: {error}")
            return 1
    if not views:
        print("FAIL  xprop  neither --netlist nor --rtl was given")
        return 1

    lines = []
    passed = True
    for name, design_files in views:
        ok, result = check(name, sources(design_files), args.simulator, args.work, args.seed)
        passed = passed and ok
        lines += result
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
