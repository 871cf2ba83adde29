#!/usr/bin/env python3
# Failure test of the core reset check

import argparse
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(PROJECT, "scripts", "axi_reset_check")

# The core reset taken straight from the request, as before the delay was added
BROKEN_FILE = "rtl/top/betio_cap.sv"
BROKEN_FROM = "assign core_rst_n = core_reset_request_n || (core_reset_delay != 8'd0);"
BROKEN_TO = "assign core_rst_n = core_reset_request_n;"


def broken_copy(folder):
    root = os.path.join(folder, "root")
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(os.path.join(PROJECT, "rtl"), os.path.join(root, "rtl"))
    target = os.path.join(root, BROKEN_FILE)
    text = open(target).read()
    if text.count(BROKEN_FROM) != 1:
        raise ValueError("%s does not hold the core reset assignment exactly once" % BROKEN_FILE)
    with open(target, "w") as handle:
        handle.write(text.replace(BROKEN_FROM, BROKEN_TO))
    return root


def check(name, out, root, expected_status):
    folder = os.path.join(out, name)
    command = [CHECK, "--out", os.path.join(folder, "work")]
    if root:
        command += ["--rtl-root", root]
    result = subprocess.run(command, capture_output=True, text=True)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
    passed = result.returncode == expected_status
    print("Case %s: %s: %s" % (name, "as expected" if passed else "NOT as expected", summary), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that the core reset check fails on a core reset without its delay")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    results = [check("intact", out, None, 0), check("no_delay", out, broken_copy(os.path.join(out, "no_delay")), 1)]
    print("AXI RESET CHECK TESTS: %d of %d as expected" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
