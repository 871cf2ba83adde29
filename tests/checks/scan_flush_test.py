#!/usr/bin/env python3
# Failure tests of the scan shift simulation

import argparse
import importlib.machinery
import importlib.util
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(PROJECT, "scripts", "scan_flush")


# Read chain lists with the check's own reader
def load_check():
    loader = importlib.machinery.SourceFileLoader("scan_flush", CHECK)
    module = importlib.util.module_from_spec(importlib.util.spec_from_loader("scan_flush", loader))
    loader.exec_module(module)
    return module


read_chains = load_check().read_chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return re.escape(name) + r"\s*\("
    return re.escape("\\" + name) + r"\s+\("


# The scan input connection of one flop, as a span of the netlist text
def scan_input(text, flop):
    statement = re.search(r"^\s*SDF\w+\s+%s.*?\);" % verilog_name(flop), text, re.M | re.S)
    if not statement:
        raise ValueError("no scan flop %s in the netlist" % flop)
    pin = re.search(r"\.SI\(([^()]*)\)", statement.group(0))
    if not pin:
        raise ValueError("%s has no SI connection" % flop)
    return statement.start() + pin.start(1), statement.start() + pin.end(1)


def replace_spans(text, changes):
    for (start, end), value in sorted(changes, reverse=True):
        text = text[:start] + value + text[end:]
    return text


# Swap the scan inputs of two flops of a chain: the part between them closes on itself and the chain is short
def swap_links(text, chains, chain, first, second):
    flops = chains[chain]["flops"]
    spans = [scan_input(text, flops[first]), scan_input(text, flops[second])]
    nets = [text[start:end] for start, end in spans]
    return replace_spans(text, [(spans[0], nets[1]), (spans[1], nets[0])])


# Leave one flop's scan input open
def cut_link(text, chains, chain, position):
    return replace_spans(text, [(scan_input(text, chains[chain]["flops"][position]), "")])


def run_case(name, level, netlist, chains, change, expected, lane, out):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    if change:
        text = open(netlist).read()
        broken = change(text, read_chains(chains))
        if broken == text:
            raise ValueError("case %s changed nothing" % name)
        netlist = os.path.join(folder, os.path.basename(netlist))
        with open(netlist, "w") as handle:
            handle.write(broken)

    command = [CHECK, level, "--netlist", netlist, "--chains", chains, "--out", os.path.join(folder, "work")]
    if level == "cap":
        command += ["--lane-netlist", lane[0], "--lane-chains", lane[1]]
    print("Case %s: %s" % (name, "expects chains %s to fail" % expected if expected else "expects a pass"), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
    results = os.path.join(folder, "work", "results.json")
    failed = None
    if result.returncode in (0, 1) and os.path.isfile(results):
        failed = [chain["index"] for chain in json.load(open(results))["chains"] if not chain["passed"]]
    caught = failed == expected and result.returncode == (1 if expected else 0)
    print("  %s: %s" % ("as expected" if caught else "NOT as expected", summary), flush=True)
    return name, caught


def main():
    parser = argparse.ArgumentParser(description="Break scan chains in netlist copies and expect the flush to fail on them")
    parser.add_argument("--lane-netlist", required=True, help="the lane's netlist from its layout")
    parser.add_argument("--lane-chains", required=True, help="the lane's chain list")
    parser.add_argument("--cap-netlist", help="the top's netlist, for the top's case")
    parser.add_argument("--cap-chains", help="the top's chain list")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks_sim", "scan_tests"))
    args = parser.parse_args()

    lane = (args.lane_netlist, args.lane_chains)
    cases = [
        ("lane_intact", "lane", lane, None, []),
        ("lane_swap", "lane", lane, lambda text, chains: swap_links(text, chains, 2, 300, 900), [2]),
        ("lane_cut", "lane", lane, lambda text, chains: cut_link(text, chains, 1, 600), [1]),
    ]
    if args.cap_netlist and args.cap_chains:
        cap = (args.cap_netlist, args.cap_chains)
        cases.append(("cap_cut", "cap", cap, lambda text, chains: cut_link(text, chains, 3, 50), [3]))
    else:
        print("The top's case was not run: no top netlist and chain list were given")

    results = []
    for name, level, (netlist, chains), change, expected in cases:
        try:
            results.append(run_case(name, level, netlist, chains, change, expected, lane, args.out))
        except (ValueError, OSError) as error:
            print("  could not build case %s: %s" % (name, error))
            results.append((name, False))
    missed = [name for name, caught in results if not caught]
    if missed:
        print("SCAN FLUSH TESTS FAIL: %d of %d cases not as expected (%s)" % (len(missed), len(results), ", ".join(missed)))
        return 1
    print("SCAN FLUSH TESTS PASS: %d cases, each broken chain failed alone" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
