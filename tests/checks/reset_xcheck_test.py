#!/usr/bin/env python3
# Failure tests of the four-state reset simulation

import argparse
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(PROJECT, "scripts", "reset_xcheck")

# One reset removed from a copy of the RTL, and a failure that the check must then report
CASES = [
    ("lane_intact", "lane", None, None, None),
    ("lane_fifo_count", "lane", "rtl/lane/rec_fifo.sv", "            held <= '0;\n", "rec_valid"),
    ("cap_intact", "cap", None, None, None),
    ("cap_clear_address", "cap", "rtl/top/xt_tracker.sv", "            clear_address <= 8'd0;\n", "tracker table"),
]


# Copy the RTL tree and delete one line of a reset branch, which must occur exactly once
def broken_copy(folder, path, line):
    root = os.path.join(folder, "root")
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(os.path.join(PROJECT, "rtl"), os.path.join(root, "rtl"))
    target = os.path.join(root, path)
    text = open(target).read()
    if text.count(line) != 1:
        raise ValueError("%s holds %r %d times, not once" % (path, line.strip(), text.count(line)))
    with open(target, "w") as handle:
        handle.write(text.replace(line, ""))
    return root


def run_case(name, level, path, line, expected, out):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    command = [CHECK, level, "--out", os.path.join(folder, "work")]
    if path:
        command += ["--rtl-root", broken_copy(folder, path, line)]
        print("Case %s: %s without %r, expects %s to fail" % (name, path, line.strip(), expected), flush=True)
    else:
        print("Case %s: expects a pass" % name, flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
    results = os.path.join(folder, "work", "results.json")
    failures = None
    if result.returncode in (0, 1) and os.path.isfile(results):
        failures = json.load(open(results))["failures"]
    if expected:
        caught = result.returncode == 1 and failures is not None and expected in failures
    else:
        caught = result.returncode == 0 and failures == []
    print("  %s: %s" % ("as expected" if caught else "NOT as expected", summary), flush=True)
    return name, caught


def main():
    parser = argparse.ArgumentParser(description="Remove a reset from RTL copies and expect the reset check to fail")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks_sim", "reset_tests"))
    args = parser.parse_args()

    results = []
    for name, level, path, line, expected in CASES:
        try:
            results.append(run_case(name, level, path, line, expected, args.out))
        except (ValueError, OSError) as error:
            print("  could not build case %s: %s" % (name, error))
            results.append((name, False))
    missed = [name for name, caught in results if not caught]
    if missed:
        print("RESET XCHECK TESTS FAIL: %d of %d cases not as expected (%s)" % (len(missed), len(results), ", ".join(missed)))
        return 1
    print("RESET XCHECK TESTS PASS: %d cases, each removed reset was caught" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
