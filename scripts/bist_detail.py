#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_detail.py   memory named by the bench's BIST_DONE detail
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import signal
import subprocess
import sys

import kit_models


# BIST_DONE detail values, interface section 4.3
MEMORIES = ["u_buf0_b0", "u_buf0_b1", "u_buf1_b0", "u_buf1_b1", "u_buf2_b0", "u_buf2_b1",
            "u_acc_up_b0", "u_acc_up_b1", "u_acc_dn_b0", "u_acc_dn_b1", "u_twiddle"]

DETAIL  = re.compile(r"^(.*): BIST_DONE detail ([0-9a-fA-F]{2})\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b.*")


def run(simulator, work, seed, timeout):
    """Runs the bench's bist run on the RTL; returns (log path, exit status or None on a time-out)."""
    design = json.load(open("design.json"))
    files = kit_models.files() + design["files"] + design["bench"]["files"]
    missing = [path for path in files if not os.access(path, os.R_OK)]
    if missing:
        raise OSError(f"no readable source {missing[0]}")

    # Project files stay relative, so a copy of the project runs its own sources
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "bist.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    log_path = os.path.join(work, "bist.log")
    command = simulator.format(files=file_list, top=design["bench"]["top"], seed=seed, plusargs="+test=bist")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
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
        return 2, f"FAIL  bist_detail  cannot read the log: {error}"

    details = [int(match.group(2), 16) for match in map(DETAIL.match, lines) if match]
    verdicts = [match.group(0) for match in map(VERDICT.match, lines) if match]
    failing = [detail for detail in details if detail != 0]

    if status is None:
        return 2, f"FAIL  bist_detail  the simulation timed out (see {log_path})"
    if status not in (0, 1):
        return 2, f"FAIL  bist_detail  the simulation ended with {status} (see {log_path})"
    if not details:
        ended = f", the simulation ended with {status}" if status else ""
        return 2, f"FAIL  bist_detail  no BIST_DONE detail line in {log_path}{ended}"
    if not verdicts:
        return 2, f"FAIL  bist_detail  no bench verdict in {log_path}"

    if failing:
        detail = failing[0]
        if detail > len(MEMORIES):
            return 2, f"FAIL  bist_detail  BIST_DONE detail {detail:02x} names no memory"
        return 1, f"BIST_DONE detail {detail:02x}: memory {detail} {MEMORIES[detail - 1]} failed"

    if verdicts[-1].startswith("BENCH PASS") and status == 0:
        return 0, f"BIST_DONE detail 00: all {len(MEMORIES)} memories passed"
    return 2, f"FAIL  bist_detail  every BIST passed but the bench did not: {verdicts[-1]}"


def main():
    parser = argparse.ArgumentParser(description="memory named by the bench's BIST_DONE detail")
    parser.add_argument("--simulator", help="command template, fields in braces")
    parser.add_argument("--work", default="build/bist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds of wall time")
    parser.add_argument("--log", help="judge this log instead of running the bench")
    parser.add_argument("--status", type=int, default=0, help="the simulator's exit status for --log")
    args = parser.parse_args()

    if args.log:
        log_path, status = args.log, args.status
    elif args.simulator:
        try:
            log_path, status = run(args.simulator, args.work, args.seed, args.timeout)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  bist_detail  cannot start the run: {error}")
            return 2
    else:
        print("FAIL  bist_detail  neither --simulator nor --log was given")
        return 2

    code, line = judge(log_path, status)
    print(line)
    return code


if __name__ == "__main__":
    sys.exit(main())
