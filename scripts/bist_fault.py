#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_fault.py   BIST with stuck-at bits in the memory models
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

import kit_models

FAULTS     = "tb/sram_fault.sv"
BISTS      = 4

DETAIL = re.compile(r"^bist_fault: .*: BIST_DONE detail ([0-9a-fA-F]{2})\s*$")


class CheckError(Exception):
    pass


# The sources are copied, so a patch for a bad input never touches the project
def prepare(work, patch):
    design = json.load(open("design.json"))
    sources = design["files"] + [FAULTS] + design["bench"]["files"]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for path in sources:
        if not os.access(path, os.R_OK):
            raise CheckError(f"no readable source {path}")
        os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(work, path))
    for folder in design["bench"]["data"]:
        shutil.copytree(folder, os.path.join(work, folder))
    if patch:
        applied = subprocess.run(["patch", "-p1", "-d", work, "-i", os.path.abspath(patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            raise CheckError(f"the patch does not apply: {applied.stdout.strip()}")

    files = kit_models.files()
    missing = [path for path in files if not os.access(path, os.R_OK)]
    if missing:
        raise CheckError(f"no readable kit model {missing[0]}")
    with open(os.path.join(work, "run.f"), "w") as handle:
        handle.write("\n".join(files + sources) + "\n")
    return design["bench"]["top"]


def run(simulator, work, top, seed, timeout):
    log_path = os.path.join(work, "bist_fault.log")
    command = simulator.format(files="run.f", top=top, seed=seed, plusargs="+test=bist_fault")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return log_path, process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return log_path, None


def judge(log_path, status):
    """Returns (exit code, line) for one log and the simulator's exit status."""
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError as error:
        return 2, f"FAIL  bist_fault  cannot read the log: {error}"

    if status is None:
        return 2, f"FAIL  bist_fault  the simulation timed out (see {log_path})"
    errors  = [line.strip() for line in lines if "ERROR" in line or "BENCH FAIL" in line]
    details = [match.group(1).lower() for match in map(DETAIL.match, lines) if match]
    passed  = [line for line in lines if line.startswith("BENCH PASS")]
    if errors:
        return 1, f"FAIL  bist_fault  {errors[0]}"
    if not passed:
        return 2, f"FAIL  bist_fault  no bench verdict in {log_path} (status {status})"
    if status != 0:
        return 2, f"FAIL  bist_fault  BENCH PASS but the simulation ended with {status}"
    if len(details) != BISTS:
        return 2, f"FAIL  bist_fault  {len(details)} BIST_DONE lines in {log_path}, not {BISTS}"
    return 0, f"PASS  bist_fault  {BISTS} BISTs, details {' '.join(details)}"


def main():
    parser = argparse.ArgumentParser(description="BIST with stuck-at bits in the memory models")
    parser.add_argument("--simulator", help="command template, fields in braces")
    parser.add_argument("--work", default="build/bist_fault")
    parser.add_argument("--patch", help="a change to the sources that the run must reject")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds of wall time")
    parser.add_argument("--log", help="judge this log instead of running the testbench")
    parser.add_argument("--status", type=int, default=0, help="the simulator's exit status for --log")
    args = parser.parse_args()

    if args.log:
        log_path, status = args.log, args.status
    elif args.simulator:
        try:
            top = prepare(args.work, args.patch)
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"FAIL  bist_fault  cannot start the run: {error}")
            return 2
        log_path, status = run(args.simulator, args.work, top, args.seed, args.timeout)
    else:
        print("FAIL  bist_fault  neither --simulator nor --log was given")
        return 2

    code, line = judge(log_path, status)
    print(line)
    return code


if __name__ == "__main__":
    sys.exit(main())
