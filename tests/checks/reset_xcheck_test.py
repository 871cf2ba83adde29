#!/usr/bin/env python3
# Failure tests of the four-state reset simulation

import argparse
import json
import os
import re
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

# Netlist cases: the layout's netlists as they are, and a lane netlist in which the gate that resets one register
# of the record FIFO's word count sees its reset held inactive
NETLIST_CASES = [
    ("lane_netlist_intact", "lane", None, None),
    ("lane_netlist_fifo_count", "lane", "u_fifo.held[0]", "rec_valid"),
    ("cap_netlist_intact", "cap", None, None),
]
RESET_REGISTER = "reset_n"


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


# Instances of a netlist module with their pins, and the driver of every net through its output pin
def read_instances(text, module):
    match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(module), text, re.M | re.S)
    if not match:
        raise ValueError("the netlist holds no module %s" % module)
    instances = {}
    drivers = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", match.group(0), re.M | re.S):
        cell, name = found.group(1), found.group(2)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)", found.group(3), re.S)}
        instances[name] = (cell, pins, match.start() + found.start(), match.start() + found.end())
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    return instances, drivers


def flop_named(instances, register):
    names = [name for name in instances if re.fullmatch(r"\\%s\$_\w*DFF\w*" % re.escape(register), name)]
    if len(names) != 1:
        raise ValueError("the netlist has %d flops of register %s, not one" % (len(names), register))
    return names[0]


# Copy a netlist and hold the reset input of the gate that drives one register's D at its inactive level. The
# reset is the net whose buffers and inverters lead back to the flop of the registered reset.
def cut_reset(folder, netlist, module, register):
    text = open(netlist).read()
    instances, drivers = read_instances(text, module)
    reset_flop = flop_named(instances, RESET_REGISTER)
    _, pins, _, _ = instances[flop_named(instances, register)]
    gate = drivers.get(pins.get("D"))
    if gate is None:
        raise ValueError("no gate drives the D input of %s" % register)
    cell, gate_pins, start, end = instances[gate]
    cuts = []
    for pin, net in gate_pins.items():
        if pin == "Y":
            continue
        inversions = 0
        while net in drivers and re.match(r"(BUF|HB|INV)", instances[drivers[net]][0]):
            inversions += instances[drivers[net]][0].startswith("INV")
            net = instances[drivers[net]][1]["A"]
        if drivers.get(net) == reset_flop:
            active_high = (instances[reset_flop][1].get("QN") == net) != bool(inversions % 2)
            cuts.append((pin, "1'b0" if active_high else "1'b1"))
    if len(cuts) != 1:
        raise ValueError("%s %s before %s has %d reset inputs, not one" % (cell, gate, register, len(cuts)))
    pin, level = cuts[0]
    body = re.sub(r"\.%s\(.*?\)" % pin, ".%s(%s)" % (pin, level), text[start:end], count=1, flags=re.S)
    path = os.path.join(folder, os.path.basename(netlist))
    with open(path, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    return "%s %s pin %s held at %s" % (cell, gate.lstrip("\\"), pin, level), path


def run_case(name, level, path, line, expected, out, netlists=None, register=None):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    command = [CHECK, level, "--out", os.path.join(folder, "work")]
    if netlists:
        netlist = netlists[level]
        if register:
            cut, netlist = cut_reset(folder, netlist, "betio_" + level, register)
            print("Case %s: reset of %s cut (%s), expects %s to fail" % (name, register, cut, expected), flush=True)
        else:
            print("Case %s: netlist as written, expects a pass" % name, flush=True)
        command += ["--netlist", netlist]
        if level == "cap":
            command += ["--lane-netlist", netlists["lane"]]
    elif path:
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
    parser = argparse.ArgumentParser(description="Remove a reset from RTL and netlist copies and expect the reset "
                                                 "check to fail")
    parser.add_argument("--lane-netlist", required=True, help="lane netlist from its layout")
    parser.add_argument("--cap-netlist", required=True, help="top netlist from its layout")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks_sim", "reset_tests"))
    args = parser.parse_args()
    netlists = {"lane": os.path.abspath(args.lane_netlist), "cap": os.path.abspath(args.cap_netlist)}

    results = []
    for name, level, path, line, expected in CASES:
        try:
            results.append(run_case(name, level, path, line, expected, args.out))
        except (ValueError, OSError) as error:
            print("  could not build case %s: %s" % (name, error))
            results.append((name, False))
    for name, level, register, expected in NETLIST_CASES:
        try:
            results.append(run_case(name, level, None, None, expected, args.out, netlists, register))
        except (ValueError, OSError, KeyError) as error:
            print("  could not build case %s: %s" % (name, error))
            results.append((name, False))
    missed = [name for name, caught in results if not caught]
    if missed:
        print("RESET XCHECK TESTS FAIL: %d of %d cases not as expected (%s)" % (len(missed), len(results), ", ".join(missed)))
        return 1
    print("RESET XCHECK TESTS PASS: %d cases, each removed or cut reset was caught" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
