#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_asserts.py   gate assertions fail on a narrowed enable
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys

import kit_models

HEADER     = re.compile(r"^(run|assertion):\s*(\S+)\s*$")


class CheckError(Exception):
    pass


def header(path):
    fields = {}
    for line in open(path):
        if line.startswith("---"):
            break
        match = HEADER.match(line)
        if match:
            fields[match.group(1)] = match.group(2)
    for key in ("run", "assertion"):
        if key not in fields:
            raise CheckError(f"{path} names no {key}")
    return fields


# The patch goes onto a copy of the sources, and the bench runs there
def run_one(patch, simulator, work, seed, timeout):
    name = os.path.splitext(os.path.basename(patch))[0]
    fields = header(patch)
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    design = json.load(open("design.json"))
    sources = design["files"] + design["bench"]["files"]
    for path in sources:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(folder, path))
    shutil.copytree(design["bench"]["data"][0], os.path.join(folder, design["bench"]["data"][0]))
    applied = subprocess.run(["patch", "-p1", "-d", folder, "-i", os.path.abspath(patch)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        raise CheckError(f"{name}: the patch does not apply: {applied.stdout.strip()}")

    files = kit_models.files() + sources
    with open(os.path.join(folder, "run.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    log_path = os.path.join(folder, "sim.log")
    command = simulator.format(files="run.f", top=design["bench"]["top"], seed=seed,
                               plusargs=f"+test={fields['run']}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{name}: the {fields['run']} run timed out (see {log_path})")
    return name, fields, status, log_path


def judge(name, fields, status, log_path):
    text = open(log_path, errors="replace").read()
    if "BENCH PASS" not in text and "BENCH FAIL" not in text:
        return False, f"FAIL  {name}  the {fields['run']} run gave no verdict (status {status}, see {log_path})"
    hits = re.findall(r"Scope: \S*\." + re.escape(fields["assertion"]) + r"\b", text)
    if status == 0 or not hits:
        return False, f"FAIL  {name}  {fields['assertion']} did not fire in the {fields['run']} run"
    verdict = "BENCH FAIL" if "BENCH FAIL" in text else "BENCH PASS"
    return True, f"PASS  {name}  {fields['assertion']} fired {len(hits)} times in the {fields['run']} run ({verdict})"


def main():
    parser = argparse.ArgumentParser(description="gate assertions fail on a narrowed enable")
    parser.add_argument("--simulator", required=True, help="command template, fields in braces")
    parser.add_argument("--patches", default="tests/gates")
    parser.add_argument("--work", default="build/gates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds of wall time for each run")
    args = parser.parse_args()

    patches = sorted(glob.glob(os.path.join(args.patches, "*.patch")))
    if not patches:
        print(f"FAIL  gate_asserts  no patch in {args.patches}")
        return 1
    passed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, patch, args.simulator, args.work, args.seed, args.timeout)
                for patch in patches]
        for job in jobs:
            try:
                ok, line = judge(*job.result())
            except (CheckError, OSError, KeyError, ValueError) as error:
                ok, line = False, f"FAIL  gate_asserts  {error}"
            passed += ok
            print(line)
    print(f"{passed} of {len(patches)} narrowed enables caught")
    return 0 if passed == len(patches) else 1


if __name__ == "__main__":
    sys.exit(main())
