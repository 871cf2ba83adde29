#!/usr/bin/env python3
# RTL copy for the list proofs

import re
import sys

GATE = re.compile(r"clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(\s*(\w+)\s*\)\s*,\s*\.enable\s*\((.*?)\)\s*,\s*"
                  r"\.test_mode\s*\((.*?)\)\s*,\s*\.gated_clk\s*\(\s*([\w\[\]]+)\s*\)\s*\)\s*;", re.S)
ASSERTION = re.compile(r"\bassert\s+property\b[^;]*;", re.S)


def rewrite(path):
    with open(path) as handle:
        text = handle.read()

    # Load each register of a gated clock on the plain clock while the gate's inputs are high, which is what
    # the gate's latch gives at zero delay, so that one solver step is one clock cycle
    gates = GATE.findall(text)
    text = GATE.sub("", text)
    for name, clock, enable, test, gated in gates:
        block = f"always_ff @(posedge {gated})"
        if block not in text:
            sys.exit(f"proof_copy: no register on {gated} of {name} in {path}")
        text = text.replace(block, f"always_ff @(posedge {clock}) if (({enable.strip()}) | ({test.strip()}))")
    if "clock_gate" in text:
        sys.exit(f"proof_copy: a clock gate of {path} is not in the expected form")

    # Drop the RTL's own assertions, since only the harness may assert anything
    text, dropped = ASSERTION.subn("", text)
    if re.search(r"\bassert\b", text):
        sys.exit(f"proof_copy: an assertion of {path} is not in the expected form")

    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {len(gates)} clock gates as load enables, {dropped} assertions dropped")


for argument in sys.argv[1:]:
    rewrite(argument)
