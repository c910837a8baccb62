#!/usr/bin/env python3
"""Unknown-output check of the chip RTL"""

import argparse
import json
import os
import re
import subprocess
import sys
import time


def report(text):
    print(f"xcheck: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit cell, pad and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[], help="FILE=COPY: simulate COPY in place of FILE")
    parser.add_argument("--run", action="append", required=True, help="NAME=COMMAND, a simulation of WORK/files.f")
    args = parser.parse_args()
    passed = failed = 0
    start = time.time()

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
            report(f"pass: {text}")
        else:
            failed += 1
            report(f"FAIL: {text}")

    def finish():
        report(f"done in {time.time() - start:.0f} s")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed or not passed else 0)

    # List the RTL, with any copies in place of their files
    replacements = dict(item.split("=", 1) for item in args.replace)
    try:
        design = json.load(open(args.design))
        files = design["files"]
        folders = design.get("inc", [])
        defines = design.get("defines", [])
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        result(False, f"design files not read from {args.design}: {error}")
        finish()
    for original, copy in replacements.items():
        if original not in files:
            result(False, f"{original} is not a design file")
        report(f"simulating {copy} in place of {original}")
    sources = [replacements.get(path, path) for path in files]
    missing = [path for path in sources + args.models + [args.bench] if not os.path.exists(path)]
    if missing:
        result(False, f"missing input: {' '.join(missing)}")
        finish()
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "files.f"), "w") as out:
        out.write("+define+FUNCTIONAL\n")
        out.write(f"+define+XCHECK_CHIP={top}\n")
        for define in defines:
            out.write(f"+define+{define}\n")
        for folder in folders:
            copies = {os.path.dirname(copy) for original, copy in replacements.items() if os.path.dirname(original) == folder}
            for path in sorted(copies) + [folder]:
                out.write(f"+incdir+{os.path.abspath(path)}\n")
        for path in args.models + sources + [args.bench]:
            out.write(os.path.abspath(path) + "\n")
    report(f"{top}: {len(sources)} design files, {len(args.models)} kit models, defines: {' '.join(defines) or 'none'}")

    # Run each simulation and collect the bench's results
    for item in args.run:
        name, command = item.split("=", 1)
        log_path = os.path.join(args.work, f"{name}.log")
        report(f"{name}: simulating")
        run_start = time.time()
        results = 0
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                found = re.match(r"xcheck_tb: RESULT (pass|FAIL) (.*)", line.strip())
                if found:
                    results += 1
                    result(found.group(1) == "pass", f"{name}: {found.group(2)}")
                elif line.startswith("xcheck_tb:"):
                    report(f"{name}: {line.strip()[len('xcheck_tb: '):]}")
            status = process.wait()
        report(f"{name}: exit {status} in {time.time() - run_start:.0f} s, log {log_path}")
        if results == 0 or (status != 0 and failed == 0):
            tail = "".join(open(log_path).readlines()[-10:])
            result(False, f"{name}: the simulation gave {results} results and exit {status}, last lines:\n{tail}")
    finish()


if __name__ == "__main__":
    main()
