#!/usr/bin/env python3
# Gate duty probe on release 1.2's lane, good and broken copies

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "gate_duty")
LANE_GATES = 32
WRAPPER = "rtl/common/sram_2p_128x64.sv"


def progress(text):
    print(text, flush=True)


def measure(root, out):
    result = subprocess.run([SCRIPT, "--level", "lane", "--source-root", root, "--out", out,
                             "--design", "designs/betio_lane_r12.json"],
                            capture_output=True, text=True)
    rows = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(dut\.\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)$", line)
        if match:
            rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return result.returncode, rows, result.stdout


# Copy the sources with one gate's enable in the 128-word wrapper tied to a constant
def tied_copy(source, target, gate, value):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = os.path.join(target, WRAPPER)
    text = open(path).read()
    pattern = r"(clock_gate %s \(.*?\.enable\s+\()[^)]*(\))" % gate
    changed, count = re.subn(pattern, r"\g<1>1'b%d\g<2>" % value, text, flags=re.S)
    if count != 1:
        raise SystemExit("GATE DUTY TEST CANNOT RUN: no %s in %s" % (gate, path))
    open(path, "w").write(changed)


def main():
    parser = argparse.ArgumentParser(description="Check the gate duty probe on good and broken copies")
    parser.add_argument("--source-root", required=True, help="release 1.2's patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.source_root)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    failures = []

    # Check the release 1.2 lane: every gate counted over the same cycles, none open in all of them
    progress("Release 1.2 lane as built")
    status, rows, text = measure(source, os.path.join(out, "good"))
    totals = {total for _, total in rows.values()}
    open_gates = [name for name, (enabled, total) in rows.items() if enabled in (0, total)]
    if status != 0 or len(rows) != LANE_GATES or len(totals) != 1 or open_gates:
        failures.append("good copy: status %d, %d gates, %d cycle counts, %d always open or shut\n%s"
                        % (status, len(rows), len(totals), len(open_gates), text))

    # Check that a read gate held open reads a duty of exactly 1
    progress("Read gate of the 128-word SRAMs tied open")
    copy = os.path.join(out, "read_open_src")
    tied_copy(source, copy, "u_read_gate", 1)
    status, rows, text = measure(copy, os.path.join(out, "read_open"))
    opened = [name for name, (enabled, total) in rows.items()
              if name.endswith("u_lower.u_read_gate") or name.endswith("u_upper.u_read_gate")]
    if status != 0 or len(opened) != 2 or any(rows[name][0] != rows[name][1] for name in opened):
        failures.append("read gate tied open: status %d, gates %s\n%s" % (status, opened, text))

    # Check that a failing bench gives no table
    progress("Write gate of the 128-word SRAMs tied shut")
    copy = os.path.join(out, "write_shut_src")
    tied_copy(source, copy, "u_write_gate", 0)
    status, rows, text = measure(copy, os.path.join(out, "write_shut"))
    if status != 2 or rows or "GATE DUTY CANNOT RUN" not in text:
        failures.append("write gate tied shut: status %d and %d rows where 2 and none were due\n%s"
                        % (status, len(rows), text))

    # Check that a missing copy cannot run
    progress("Missing source copy")
    status, rows, text = measure(os.path.join(out, "no_such_copy"), os.path.join(out, "missing"))
    if status != 2 or rows:
        failures.append("missing copy: status %d where 2 was due\n%s" % (status, text))

    for failure in failures:
        print("FAIL: " + failure)
    print("%d passed, %d failed" % (4 - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
