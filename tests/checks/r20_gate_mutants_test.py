#!/usr/bin/env python3
# Release 2.0 gate tie check on good and broken inputs

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "r20_gate_mutants")
SOURCE = "build/r20/src"
GATING_SOURCE = "build/r20/src_gating"


def progress(text):
    print(text, flush=True)


def run(out, *words):
    command = [SCRIPT, "--level", "lane", "--ties", "1", "--jobs", "2", "--out", out] + list(words)
    result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Check the release 2.0 gate tie check on good and broken inputs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = os.path.join(PROJECT, arguments.out)
    os.makedirs(out, exist_ok=True)
    empty = os.path.join(out, "no_answers.txt")
    open(empty, "w").close()
    failures = []

    def expect(title, status, text, code, pattern):
        last = text.strip().splitlines()[-1] if text.strip() else "(no output)"
        good = status == code and re.search(pattern, text, re.M)
        progress("%-60s exit %d, %s" % (title, status, "as expected" if good else "NOT AS EXPECTED"))
        progress("  " + last)
        if not good:
            failures.append(title)

    # Catch the record FIFO's send gate held open by the added bench alone
    status, text = run(os.path.join(out, "send_gate"), "u_fifo.u_send_gate")
    expect("send gate held open", status, text, 0, r"caught by rec_hold")

    # Fail on a survivor that no answer names
    status, text = run(os.path.join(out, "no_answer"), "--answers", empty, "u_keyeq.u_norm_gate")
    expect("norm gate held open, no answers", status, text, 1, r"^R20 GATE MUTANTS FAIL: .*u_keyeq\.u_norm_gate")

    # Refuse a copy whose own RTL fails a bench: the send gate already held open in the release
    broken = os.path.join(out, "broken_src")
    shutil.rmtree(broken, ignore_errors=True)
    shutil.copytree(os.path.join(PROJECT, SOURCE), broken)
    path = os.path.join(broken, "rtl", "lane", "rec_fifo.sv")
    text = open(path).read()
    held = re.sub(r"(clock_gate u_send_gate \(.*?\.enable\s*\()issued(\))", r"\g<1>1'b1\g<2>", text, flags=re.S)
    if held == text:
        progress("R20 GATE MUTANTS TEST CANNOT RUN: no send gate in %s" % path)
        return 2
    open(path, "w").write(held)
    source_dir = os.path.relpath(broken, PROJECT)
    status, text = run(os.path.join(out, "broken"), "--source", source_dir, "u_keyeq.u_norm_gate")
    expect("copy with the send gate already open", status, text, 2, r"CANNOT RUN: lane: the copy as built fails")

    # Refuse the frame path proof when the lane reads the framer's data outside the units that the proof holds.
    # The gate proofs are about the clock-gating step, so the copy is the one with the gating patches alone.
    gating_broken = os.path.join(out, "broken_gating_src")
    shutil.rmtree(gating_broken, ignore_errors=True)
    shutil.copytree(os.path.join(PROJECT, GATING_SOURCE), gating_broken)
    path = os.path.join(gating_broken, "rtl", "lane", "betio_lane.sv")
    text = open(path).read()
    open(path, "w").write(text.replace("endmodule", "    logic frame_spare;\n    assign frame_spare = frame_data[0];\n\n"
                                                    "endmodule"))
    source_dir = os.path.relpath(gating_broken, PROJECT)
    result = subprocess.run([os.path.join(PROJECT, "scripts", "r20_gate_proofs"), "--source", source_dir, "--out",
                             os.path.join(arguments.out, "lane_nets"), "framer_byte"], cwd=PROJECT,
                            capture_output=True, text=True)
    expect("frame data read outside the frame path", result.returncode, result.stdout + result.stderr, 1,
           r"CANNOT RUN: frame_data in .* reaches outside any instance")

    # Refuse a missing copy
    status, text = run(os.path.join(out, "missing"), "--source", "build/r20/no_such_copy")
    expect("missing copy", status, text, 2, r"CANNOT RUN: no patched copy")

    if failures:
        print("R20 GATE MUTANTS TEST FAIL: %s" % ", ".join(failures))
        return 1
    print("R20 GATE MUTANTS TEST PASS: 5 cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
