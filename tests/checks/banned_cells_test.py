#!/usr/bin/env python3
# Failure tests of the banned cells check

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "banned_cells")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# A copy of the netlist with its first instance of a cell turned into a banned cell with the same pins
def with_banned(text, allowed, banned):
    pattern = re.compile(r"^(\s*)%s(\s)" % re.escape(allowed), re.M)
    if not pattern.search(text):
        raise SystemExit("The netlist has no %s" % allowed)
    return pattern.sub(lambda match: match.group(1) + banned + match.group(2), text, count=1)


def run_case(name, banned, netlists, expect_rc, expect_text):
    result = subprocess.run([SCRIPT, "--banned", banned] + netlists, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expect_rc and expect_text in output
    print("%-28s %s (exit %d)" % (name, "as expected" if passed else "WRONG", result.returncode))
    if not passed:
        print("  expected exit %d and '%s', got:\n  %s" % (expect_rc, expect_text, output.strip().replace("\n", "\n  ")))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True, help="the kit update's banned list")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+", help="final netlists of the ECO")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = open(args.netlists[0]).read()
    inverter = write(os.path.join(args.out, "fractional_inverter.v"), with_banned(text, "INVx1_ASAP7_75t_R", "INVxp67_ASAP7_75t_R"))
    compound = write(os.path.join(args.out, "aoi211.v"), with_banned(text, "AO21x1_ASAP7_75t_R", "A2O1A1Ixp33_ASAP7_75t_R"))
    truncated = write(os.path.join(args.out, "truncated.v"), text[:len(text) // 2])
    empty_list = write(os.path.join(args.out, "empty_list.txt"), "\n")

    results = [
        run_case("eco_netlists", args.banned, args.netlists, 0, "Banned cells passed"),
        run_case("fractional_inverter", args.banned, [inverter], 1, "INVxp67_ASAP7_75t_R"),
        run_case("compound_cell", args.banned, args.netlists[1:] + [compound], 1, "1 banned instances"),
        run_case("truncated_netlist", args.banned, [truncated], 1, "ends before its endmodule"),
        run_case("empty_banned_list", empty_list, args.netlists, 1, "is empty"),
        run_case("missing_netlist", args.banned, [os.path.join(args.out, "absent.v")], 1, "cannot read the netlist"),
    ]

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
