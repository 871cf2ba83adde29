#!/usr/bin/env python3
# Failure tests of the kit update script

import argparse
import os
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "kit_update")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# A small Liberty file of the given cells
def liberty(path, cells):
    text = "library (test) {\n" + "".join("  cell (%s) {\n    area : 1;\n  }\n" % name for name in cells) + "}\n"
    return write(path, text)


def cells_of(threshold, fractional=True):
    names = ["AOI211x1", "OAI333xp33", "A2O1A1Ixp33", "O2A1O1Ixp5", "AOI21x1", "NAND2x1", "INVx1"]
    if fractional:
        names += ["INVxp33", "CKINVDCx5p33"]
    return ["%s_ASAP7_75t_%s" % (name, threshold) for name in names]


def run_case(name, args, out, expect_rc, expect_text):
    command = [SCRIPT] + args + ["--out", os.path.join(out, name)]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expect_rc and expect_text in output
    print("%-28s %s (exit %d)" % (name, "as expected" if passed else "WRONG", result.returncode))
    if not passed:
        print("  expected exit %d and '%s', got:\n  %s" % (expect_rc, expect_text, output.strip().replace("\n", "\n  ")))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer-rc", required=True, help="the platform's layer RC file")
    parser.add_argument("--rules", required=True, help="the platform's extraction rules")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = args.out

    full = [liberty(os.path.join(out, "cells_%s.lib" % vt), cells_of(vt)) for vt in ("R", "L", "SL")]
    no_fractional_sl = full[:2] + [liberty(os.path.join(out, "cells_SL_short.lib"), cells_of("SL", False))]
    bad_cell_line = write(os.path.join(out, "bad_cell.lib"), "library (test) {\n  cell (INVx1_ASAP7_75t_R {\n}\n")
    rc_text = open(args.layer_rc).read()
    rc_unknown = write(os.path.join(out, "setRC_unknown.tcl"), rc_text + "set_layer_rc -layer M3 -capacitance 0.2\n")
    rc_no_clock = write(os.path.join(out, "setRC_no_clock.tcl"),
                        "".join(line for line in rc_text.splitlines(True) if "-clock" not in line))
    rules_lines = open(args.rules).read().splitlines(True)
    row = next(index for index, line in enumerate(rules_lines) if line.startswith("DIST count 12")) + 1
    rules_garbled = write(os.path.join(out, "rules_garbled.rules"),
                          "".join(rules_lines[:row] + ["0.018 9.5e-05 oops 0.0156\n"] + rules_lines[row + 1:]))
    rules_short = write(os.path.join(out, "rules_short.rules"), "".join(rules_lines[:row + 3]))

    good = ["--layer-rc", args.layer_rc, "--rules", args.rules]
    results = [
        run_case("kit_files", ["--liberty"] + full + good, out, 0, "Kit update written"),
        run_case("no_fractional_in_SL", ["--liberty"] + no_fractional_sl + good, out, 1,
                 "fractional-drive inverters matches no cell in threshold SL"),
        run_case("unreadable_cell_line", ["--liberty", bad_cell_line] + good, out, 1, "cannot read the cell line"),
        run_case("layer_rc_unknown_line", ["--liberty"] + full + ["--layer-rc", rc_unknown, "--rules", args.rules],
                 out, 1, "cannot read: set_layer_rc -layer M3 -capacitance 0.2"),
        run_case("layer_rc_no_clock", ["--liberty"] + full + ["--layer-rc", rc_no_clock, "--rules", args.rules],
                 out, 1, "no capacitance for -clock"),
        run_case("rules_garbled_row", ["--liberty"] + full + ["--layer-rc", args.layer_rc, "--rules", rules_garbled],
                 out, 1, "expected a table row"),
        run_case("rules_cut_short", ["--liberty"] + full + ["--layer-rc", args.layer_rc, "--rules", rules_short],
                 out, 1, "rows short"),
    ]

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
