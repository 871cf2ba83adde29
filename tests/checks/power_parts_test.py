#!/usr/bin/env python3
# Power split on small sign-off runs, good and broken

import argparse
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "power_parts")

CLOCK_DENSITY = 2.12314e9
CLOCK_ENERGY_PJ = 1.345
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

MACRO_LIBERTY = """library (fixture_macros) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell (%s) {
        area : 100.0;
%s    }
}
"""

CLOCK_PIN = """        /* every edge charges the same energy */
        pin(%(clock)s) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("%(energy)s, %(energy)s")
                }
                fall_power(energy_template) {
                    index_1 ("0.009, 0.227");
                    values ("%(energy)s, %(energy)s")
                }
            }
        }
        pin(%(enable)s) {
            direction : input;
            capacitance : 0.001;
        }
"""

LANE_LIBERTY = """library (fixture_lane) {
    time_unit : "1ns";
    voltage_unit : "1V";
    capacitive_load_unit (1,ff);
    cell ("betio_lane") {
        pin ("clk") {
            direction : input;
            clock : true;
        }
    }
}
"""


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def sram_row(instance, cell, clock_pins):
    internal = clock_pins * CLOCK_DENSITY * CLOCK_ENERGY_PJ * 1e-12 + 9e-6
    switching, leakage = 1e-5, 1.289e-4
    return (instance, cell, internal, switching, leakage, internal + switching + leakage)


# A sign-off run folder of one level with its configuration, all figures consistent
def make_run(folder, level):
    if level == "lane":
        design, cell, clocks = "betio_lane", "fakeregfile_128x64", [("rclk", "ren_in"), ("wclk", "wen_in")]
        srams = ["u_buffer.u_lower.u_macro", "u_buffer.u_upper.u_macro"]
        macro_mw = {cell: 2.0}
        lanes = []
    else:
        design, cell, clocks = "betio_cap", "fakeram_256x128", [("clk", "ce_in")]
        srams = ["u_tracker.g_way[%d].u_bank.g_half[0].u_sram.u_macro" % way for way in range(2)]
        macro_mw = {cell: 3.5, "betio_lane": 17.8}
        lanes = ["u_lane%d" % index for index in range(4)]
    rows = [sram_row(instance, cell, len(clocks)) for instance in srams]
    rows += [(lane, "betio_lane", 0.0, 0.0, 0.0, 0.0) for lane in lanes]
    logic = {"clock_power_mw": ("clkbuf_leaf_1_clk", "BUFx12f_ASAP7_75t_R", 5.8e-6, 1.32e-5, 4e-10),
             "sequential_power_mw": ("u_stage.valid$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 2.1e-6, 3e-7, 2e-9),
             "combinational_power_mw": ("_1234_", "NAND2x1_ASAP7_75t_R", 4e-7, 6e-7, 1e-9)}
    for instance, cell_name, internal, switching, leakage in logic.values():
        rows.append((instance, cell_name, internal, switching, leakage, internal + switching + leakage))
    rows.append(("FILLER_0_1", "DECAPx10_ASAP7_75t_R", 0.0, 0.0, 0.0, 0.0))
    write(os.path.join(folder, "power", "instances.tsv"),
          HEADER + "\n" + "".join("%s\t%s\t%r\t%r\t%r\t%r\n" % row for row in rows))

    # Macro views and the workload's toggles
    pins = "".join(CLOCK_PIN % {"clock": clock, "enable": enable, "energy": CLOCK_ENERGY_PJ} for clock, enable in clocks)
    write(os.path.join(folder, "power", "macro0.lib"), MACRO_LIBERTY % (cell, pins))
    if lanes:
        write(os.path.join(folder, "power", "macro1.lib"), LANE_LIBERTY)
    activity = ['set "::so::activity(clk)" {%g 0.5}' % CLOCK_DENSITY]
    for index, instance in enumerate(srams):
        escaped = instance.replace("[", "\\[").replace("]", "\\]")
        for clock, enable in clocks:
            activity.append('set "::so::activity(%s.%s)" {%g 0.5}' % (escaped, clock, CLOCK_DENSITY))
            activity.append('set "::so::activity(%s.%s)" {3.7e+08 %g}' % (escaped, enable, 0.15 + 0.02 * index))
    activity.append("foreach {objects setter} [list] {}")
    write(os.path.join(folder, "activity", "activity.tcl"), "\n".join(activity) + "\n")

    # Figures as sign-off reports them
    sram_mw = sum(row[5] for row in rows if row[1] == cell) * 1e3 + len(srams) * macro_mw[cell]
    lane_mw = len(lanes) * macro_mw.get("betio_lane", 0.0)
    figures = {figure: values[2] * 1e3 + values[3] * 1e3 + values[4] * 1e3 for figure, values in logic.items()}
    figures["pad_power_mw"] = 0.0
    figures["macro_power_mw"] = sram_mw + lane_mw
    figures["power_mw"] = figures["macro_power_mw"] + sum(figures[name] for name in logic)
    report = {"name": "fixture_%s" % level, "top": design, "verdict": "PASS", "checks": {"power": {
        "status": "pass",
        "items": [{"name": "total", "status": "pass", "text": "%.2f mW on the run test=workload" % figures["power_mw"]}],
        "figures": {name: {"value": value, "recorded": name == "power_mw"} for name, value in figures.items()}}}}
    write(os.path.join(folder, "report.json"), json.dumps(report, indent=1))

    # The configuration takes the SRAM power from an included file, as the limits do
    limits = write(os.path.join(folder, "limits.toml"), "[power]\nmacro_mw = { %s = %s }\n" % (cell, macro_mw[cell]))
    config = "include = [%s]\n" % json.dumps(limits)
    if lanes:
        config += "[power]\nmacro_mw.betio_lane = %s\n" % macro_mw["betio_lane"]
    return write(os.path.join(folder, "config.toml"), config)


def copy_run(source, name, out):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    return folder


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        raise SystemExit("the broken copy %s is unchanged" % path)
    write(path, changed)


def with_power(text, delta):
    report = json.loads(text)
    report["checks"]["power"]["figures"]["power_mw"]["value"] += delta
    return json.dumps(report)


def run_case(name, folder, level, config, expect_rc, expect_text):
    result = subprocess.run([SCRIPT, folder, "--level", level, "--config", config], capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expect_rc and expect_text in output
    print("%-28s %s (exit %d)" % (name, "as expected" if passed else "WRONG", result.returncode), flush=True)
    if not passed:
        print("  expected exit %d and '%s', got:\n  %s" % (expect_rc, expect_text, output.strip().replace("\n", "\n  ")))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the small runs")
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)

    lane = os.path.join(args.out, "lane")
    top = os.path.join(args.out, "top")
    lane_config = make_run(lane, "lane")
    top_config = make_run(top, "top")
    results = [
        run_case("good_lane", lane, "lane", lane_config, 0, "POWER PARTS PASS"),
        run_case("good_top", top, "top", top_config, 0, "lanes 71.200 mW"),
        run_case("wrong_level", lane, "top", lane_config, 1, "not of betio_cap"),
    ]

    # Break one file in each copy
    folder = copy_run(lane, "missing_table", args.out)
    os.remove(os.path.join(folder, "power", "instances.tsv"))
    results.append(run_case("missing_table", folder, "lane", lane_config, 1, "cannot read the instance table"))

    folder = copy_run(lane, "missing_column", args.out)
    edit(os.path.join(folder, "power", "instances.tsv"), lambda text: text.replace("\tleakage_w", "\tleak", 1))
    results.append(run_case("missing_column", folder, "lane", lane_config, 1, "has no column leakage_w"))

    folder = copy_run(lane, "mangled_line", args.out)
    edit(os.path.join(folder, "power", "instances.tsv"), lambda text: text.replace("\t1e-05\t", "\t1e-05 ", 1))
    results.append(run_case("mangled_line", folder, "lane", lane_config, 1, "line 2 does not parse"))

    folder = copy_run(lane, "mangled_activity", args.out)
    edit(os.path.join(folder, "activity", "activity.tcl"), lambda text: text.replace(" 0.5}", " 0.5", 2))
    results.append(run_case("mangled_activity", folder, "lane", lane_config, 1, "does not parse"))

    folder = copy_run(lane, "missing_clock_activity", args.out)
    edit(os.path.join(folder, "activity", "activity.tcl"),
         lambda text: "\n".join(line for line in text.split("\n") if "u_upper.u_macro.wclk" not in line))
    results.append(run_case("missing_clock_activity", folder, "lane", lane_config, 1, "gives no activity for"))

    folder = copy_run(lane, "truncated_liberty", args.out)
    edit(os.path.join(folder, "power", "macro0.lib"), lambda text: text[:len(text) // 2])
    results.append(run_case("truncated_liberty", folder, "lane", lane_config, 1, "ends inside a group"))

    folder = copy_run(lane, "total_off", args.out)
    edit(os.path.join(folder, "report.json"), lambda text: with_power(text, 0.05))
    results.append(run_case("total_off", folder, "lane", lane_config, 1, "the parts add up to"))

    folder = copy_run(lane, "missing_figure", args.out)
    edit(os.path.join(folder, "report.json"), lambda text: text.replace('"clock_power_mw"', '"clock_mw"'))
    results.append(run_case("missing_figure", folder, "lane", lane_config, 1, "gives no figure clock_power_mw"))

    folder = copy_run(top, "other_macro_mw", args.out)
    config = os.path.join(folder, "config.toml")
    edit(config, lambda text: text.replace("17.8", "17.9"))
    results.append(run_case("other_macro_mw", folder, "top", config, 1, "macro_power_mw"))

    folder = copy_run(top, "no_lane_power", args.out)
    config = os.path.join(folder, "config.toml")
    edit(config, lambda text: text.replace("macro_mw.betio_lane", "# macro_mw.betio_lane"))
    results.append(run_case("no_lane_power", folder, "top", config, 1, "adds no macro_mw for betio_lane"))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
