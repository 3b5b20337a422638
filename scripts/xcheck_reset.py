#!/usr/bin/env python3
"""Four-state simulation of the RTL top in which no output may be unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


def fail(message):
    print(f"xcheck_reset: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--bench", default="scripts/xcheck_reset_tb.sv")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {top}, {files} and {work}")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            rtl = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL list from {args.design}: {error}")
    files = [os.path.abspath(path) for path in [*args.models, *rtl, args.bench]]
    for path in files:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    list_path = os.path.join(args.work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(args.work, "sim.log")
    command = args.simulator.format(top="xcheck_reset_tb", files=shlex.quote(list_path), work=shlex.quote(args.work))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {log_path}")
    with open(log_path) as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith("unknown output") or line.startswith("reset check:"):
            print(line)
    summary = re.findall(r"^reset check: (\d+) passed, (\d+) failed$", output, re.MULTILINE)
    if summary == [("0", "1")]:
        fail(f"outputs unknown after reset, see {log_path}")
    if result.returncode != 0:
        fail(f"simulator exited with {result.returncode}, see {log_path}")
    if summary != [("1", "0")]:
        fail(f"no passing summary from the testbench, see {log_path}")
    print("xcheck_reset: every output of the top is known from reset on")


if __name__ == "__main__":
    main()
