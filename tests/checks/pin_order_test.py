#!/usr/bin/env python3
# Tests of the pin order writer on good and broken DEF files

import argparse
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PIN_ORDER = os.path.join(PROJECT, "scripts", "pin_order")

# A 10 x 8 um block with pins on every edge, one of them turned, and a supply pin over the core
SMALL = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + LAYER M6 ( -4000 -2144 ) ( 4000 -1856 )
        + FIXED ( 5000 6000 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 42 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 9958 2000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 7958 ) N ;
    - valid + NET valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 4000 ) E ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1000 ) N ;
END PINS
END DESIGN
"""

SMALL_ORDER = [
    "south 0 data[0] 1.500 0.042 M5 INPUT",
    "south 1 data[1] 3.000 0.042 M5 INPUT",
    "east 0 ready 9.958 2.000 M4 OUTPUT",
    "north 0 clk 5.000 7.958 M5 INPUT",
    "west 0 enable 0.042 1.000 M4 INPUT",
    "west 1 valid 0.042 4.000 M4 OUTPUT",
    "supply VDD power 2 shapes on M6",
]


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(def_file, output):
    result = subprocess.run([PIN_ORDER, def_file, "-o", output], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def one_change(text, old, new):
    if text.count(old) != 1:
        raise ValueError("'%s' occurs %d times" % (old, text.count(old)))
    return text.replace(old, new)


# Broken copies of the small block, each with the message that the writer must give
BROKEN = [
    ("pin_inside_core", lambda text: one_change(text, "FIXED ( 9958 2000 )", "FIXED ( 9000 2000 )"),
     "pin ready does not lie on exactly one edge"),
    ("pin_in_corner", lambda text: one_change(text, "FIXED ( 1500 42 )", "FIXED ( 12 42 )"),
     "pin data[0] does not lie on exactly one edge"),
    ("pin_unplaced", lambda text: one_change(text, "\n        + FIXED ( 5000 7958 ) N ;", " ;"),
     "pin clk is not placed"),
    ("pin_count", lambda text: one_change(text, "PINS 7 ;", "PINS 8 ;"), "PINS declares 8 pins and holds 7"),
    ("pin_unreadable", lambda text: one_change(text, "+ LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED",
                                               "+ LAYER M4 ( -42 -12 ) 42 12\n        + PLACED"),
     "pin enable: unreadable part"),
    ("orientation_unknown", lambda text: one_change(text, "FIXED ( 42 4000 ) E", "FIXED ( 42 4000 ) X"),
     "unknown orientation X"),
    ("no_diearea", lambda text: one_change(text, "DIEAREA ( 0 0 ) ( 10000 8000 ) ;\n", ""),
     "no rectangular DIEAREA"),
    ("no_pins", lambda text: re.sub(r"PINS 7 ;.*END PINS\n", "", text, flags=re.S), "no PINS section"),
]


def main():
    parser = argparse.ArgumentParser(description="Run the pin order writer on good and broken DEF files")
    parser.add_argument("--def", dest="def_file", help="a layout's DEF that must pass, and whose broken copy must fail")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "handoff", "tests"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    results = []

    def record(name, passed, figure):
        print("%-5s %-22s %s" % ("PASS" if passed else "FAIL", name, figure), flush=True)
        results.append(passed)

    # The small block, whole
    output = os.path.join(args.out, "small.pins")
    code, text = run(write(os.path.join(args.out, "small.def"), SMALL), output)
    lines = [line for line in open(output).read().splitlines() if not line.startswith("#")] if code == 0 else []
    record("small_block", code == 0 and lines == SMALL_ORDER, "exit %d, %d lines" % (code, len(lines)))

    # The small block, broken
    for name, change, message in BROKEN:
        output = os.path.join(args.out, name + ".pins")
        if os.path.exists(output):
            os.remove(output)
        code, text = run(write(os.path.join(args.out, name + ".def"), change(SMALL)), output)
        passed = code == 1 and message in text and not os.path.exists(output)
        record(name, passed, "exit %d: %s" % (code, text.strip().splitlines()[-1]))

    # A missing file
    code, text = run(os.path.join(args.out, "absent.def"), os.path.join(args.out, "absent.pins"))
    record("file_missing", code == 1 and "FAILED" in text, "exit %d" % code)

    # A layout's DEF, and a copy with its first signal pin moved off its edge
    if args.def_file:
        output = os.path.join(args.out, "layout.pins")
        code, text = run(args.def_file, output)
        record("layout", code == 0, text.strip().splitlines()[-1])
        layout = open(args.def_file).read()
        first = re.search(r"^    - (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\n.*?\+ (?:FIXED|PLACED) "
                          r"\( (-?\d+) (-?\d+) \)", layout, re.M | re.S)
        moved = layout[:first.start(3)] + str(int(first.group(3)) + 5000) + layout[first.end(3):]
        code, text = run(write(os.path.join(args.out, "layout_moved.def"), moved),
                         os.path.join(args.out, "layout_moved.pins"))
        record("layout_pin_moved", code == 1 and "pin %s does not lie" % first.group(1) in text,
               "exit %d: %s" % (code, text.strip().splitlines()[-1]))

    failed = results.count(False)
    print("Pin order tests: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
