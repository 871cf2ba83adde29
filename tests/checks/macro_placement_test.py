#!/usr/bin/env python3
# Failure tests of the macro placement check

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "macro_placement")
PLACE = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s+)(\w+)")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# The first component line of a master, changed by a function of its placement match
def change_macro(text, master, change):
    lines = text.splitlines(True)
    for index, line in enumerate(lines):
        if line.lstrip().startswith("- ") and (" %s " % master) in line and PLACE.search(line):
            lines[index] = PLACE.sub(change, line, count=1)
            return "".join(lines)
    raise SystemExit("No placed %s in the DEF" % master)


def move(match):
    return "%s%d%s%s%s%s" % (match.group(1), int(match.group(2)) + 54, match.group(3), match.group(4),
                             match.group(5), match.group(6))


def turn(match):
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}
    return match.group(0)[:-len(match.group(6))] + flipped[match.group(6)]


def drop_macro(text, master):
    lines = text.splitlines(True)
    for index, line in enumerate(lines):
        if line.lstrip().startswith("- ") and (" %s " % master) in line:
            count = re.search(r"^COMPONENTS (\d+)", text, re.M)
            text = "".join(lines[:index] + lines[index + 1:])
            return text.replace(count.group(0), "COMPONENTS %d" % (int(count.group(1)) - 1), 1)
    raise SystemExit("No %s in the DEF" % master)


def run_case(name, released, changed, macros, expect_rc, expect_text):
    result = subprocess.run([SCRIPT, released, changed, "--macros"] + macros, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expect_rc and expect_text in output
    print("%-28s %s (exit %d)" % (name, "as expected" if passed else "WRONG", result.returncode))
    if not passed:
        print("  expected exit %d and '%s', got:\n  %s" % (expect_rc, expect_text, output.strip().replace("\n", "\n  ")))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", required=True, help="DEF of its ECO")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--master", required=True, help="master of the macro that the broken copies change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = open(args.changed).read()
    moved = write(os.path.join(args.out, "moved.def"), change_macro(text, args.master, move))
    turned = write(os.path.join(args.out, "turned.def"), change_macro(text, args.master, turn))
    dropped = write(os.path.join(args.out, "dropped.def"), drop_macro(text, args.master))

    results = [
        run_case("eco_layout", args.released, args.changed, args.macros, 0, "Macro placement passed"),
        run_case("macro_moved_one_site", args.released, moved, args.macros, 1, "differ"),
        run_case("macro_mirrored", args.released, turned, args.macros, 1, "differ"),
        run_case("macro_missing", args.released, dropped, args.macros, 1, "is missing"),
        run_case("no_such_macro", args.released, args.changed, ["no_such_macro*"], 1, "no instance of"),
        run_case("no_layout", args.released, os.path.join(args.out, "absent.def"), args.macros, 1, "cannot read"),
    ]

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
