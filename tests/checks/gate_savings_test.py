#!/usr/bin/env python3
# Gate savings on small sign-off runs, good and broken

import argparse
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(PROJECT, "scripts", "gate_savings")

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx12f_ASAP7_75t_R"
GATE = "ICGx4_ASAP7_75t_SL"
PORTS = "module betio_lane (clk,\n    rst_n,\n    rec_valid);\n input clk;\n input rst_n;\n output rec_valid;\n\n"

# Release 1.2's Chien entries are an unpacked array [bank][entry][bit], release 2.0's a packed vector
ENTRY_BITS = [(bank, entry, bit) for bank in range(2) for entry in range(2) for bit in range(2)]
OUTPUTS = []


def packed(bank, entry, bit):
    return ((1 - bank) * 2 + (1 - entry)) * 2 + bit


def flop(name, clock):
    output = "_%05d_" % (20000 + len(OUTPUTS))
    OUTPUTS.append(output)
    return " %s \\%s  (.CLK(%s),\n    .QN(%s),\n    .D(rst_n),\n    .SE(rst_n),\n    .SI(rst_n));\n" % (
        FLOP, name, clock, output)


# Both releases: clk through one buffer, an SRAM gate of release 1.2, a counter, Chien entries and one free flop
def netlists():
    common = (" %s clkbuf_0_clk (.A(clk),\n    .Y(clknet_leaf_0_clk));\n" % BUFFER
              + " %s \\u_buffer.u_lower.u_read_gate.u_icg  (.GCLK(_00001_),\n    .CLK(clknet_leaf_0_clk),\n"
              "    .ENA(rst_n),\n    .SE(rst_n));\n" % GATE
              + " fakeregfile_128x64 \\u_buffer.u_lower.u_macro  (.rclk(_00001_),\n    .ren_in(rst_n));\n"
              + " AND2x2_ASAP7_75t_R _10000_ (.A(rst_n),\n    .B(rst_n),\n    .Y(rec_valid));\n"
              + flop("u_unit.valid$_DFF_P_", "clknet_leaf_0_clk"))
    before = PORTS + common
    before += "".join(flop("u_unit.count[%d]$_DFFE_PP_" % bit, "clknet_leaf_0_clk") for bit in range(3))
    before += "".join(flop("u_chien.entry[%d][%d][%d]$_DFFE_PP_" % index, "clknet_leaf_0_clk")
                      for index in ENTRY_BITS)
    after = PORTS + common
    after += (" %s \\u_unit.u_count_gate.u_icg  (.GCLK(_00002_),\n    .CLK(clknet_leaf_0_clk),\n"
              "    .ENA(rst_n),\n    .SE(rst_n));\n" % GATE
              + " %s clkbuf_leaf_0__00002_ (.A(_00002_),\n    .Y(clknet_leaf_0__00002_));\n" % BUFFER)
    after += "".join(flop("u_unit.count[%d]$_DFF_P_" % bit, "clknet_leaf_0__00002_") for bit in range(3))
    for bank in range(2):
        after += (" %s \\u_chien.g_bank[%d].u_gate.u_icg  (.GCLK(_0001%d_),\n    .CLK(clknet_leaf_0_clk),\n"
                  "    .ENA(rst_n),\n    .SE(rst_n));\n" % (GATE, bank, bank))
        after += "".join(flop("u_chien.entry[%d]$_DFF_P_" % packed(*index), "_0001%d_" % bank)
                         for index in ENTRY_BITS if index[0] == bank)
    return before + "endmodule\n", after + "endmodule\n"


def instance_rows(netlist, flop_w, gate_w):
    rows = [("FILLER_0_1", "DECAPx10_ASAP7_75t_R", 0.0)]
    for line in netlist.splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] in ("module", "input", "output", "assign", "endmodule") or "(" in fields[0]:
            continue
        cell, name = fields[0], fields[1].lstrip("\\")
        if cell == FLOP:
            power = flop_w / 3 if name == "u_unit.valid$_DFF_P_" else flop_w
        elif cell == GATE:
            power = gate_w
        elif cell == BUFFER:
            power = 1e-6
        elif cell.startswith("AND2"):
            power = 4e-7
        else:
            power = 2e-4
        rows.append((name, cell, power))
    return rows


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


# A sign-off run folder whose power figures add up from its instance table
def make_run(folder, name, netlist, flop_w, gate_w):
    rows = instance_rows(netlist, flop_w, gate_w)
    write(os.path.join(folder, "layout", "final.v"), netlist)
    write(os.path.join(folder, "power", "instances.tsv"), HEADER + "\n" + "".join(
        "%s\t%s\t%r\t%r\t%r\t%r\n" % (instance, cell, power * 0.7, power * 0.3, 0.0, power)
        for instance, cell, power in rows))
    group = {"sequential_power_mw": [FLOP], "clock_power_mw": [GATE, BUFFER], "combinational_power_mw": ["AND2x2"],
             "macro_power_mw": ["fakeregfile"]}
    figures = {figure: sum(power for _, cell, power in rows if any(cell.startswith(kind) for kind in kinds)) * 1e3
               for figure, kinds in group.items()}
    figures["pad_power_mw"] = 0.0
    figures["power_mw"] = sum(figures.values())
    report = {"name": name, "top": "betio_lane", "verdict": "PASS", "checks": {"power": {
        "status": "pass",
        "items": [{"name": "total", "status": "pass", "text": "%.2f mW on the run test=workload" % figures["power_mw"]}],
        "figures": {figure: {"value": value} for figure, value in figures.items()}}}}
    write(os.path.join(folder, "report.json"), json.dumps(report, indent=1))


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


def with_figure(text, figure, delta):
    report = json.loads(text)
    report["checks"]["power"]["figures"][figure]["value"] += delta
    return json.dumps(report)


def run_case(name, before, after, expect_rc, expect_text):
    result = subprocess.run([SCRIPT, before, after, "--level", "lane"], capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == expect_rc and expect_text in output
    print("%-24s %s (exit %d)" % (name, "as expected" if passed else "WRONG", result.returncode), flush=True)
    if not passed:
        print("  expected exit %d and '%s', got:\n  %s" % (expect_rc, expect_text, output.strip().replace("\n", "\n  ")))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the small runs")
    args = parser.parse_args()
    shutil.rmtree(args.out, ignore_errors=True)

    # Release 1.2 flops at 1.2 uW, release 2.0 flops at 0.2 uW and gates at 0.8 uW
    before_netlist, after_netlist = netlists()
    before = os.path.join(args.out, "before")
    after = os.path.join(args.out, "after")
    make_run(before, "fixture_r12", before_netlist, 1.2e-6, 3e-6)
    make_run(after, "fixture_r20", after_netlist, 2e-7, 8e-7)
    results = [
        run_case("good", before, after, 0, "GATE SAVINGS PASS: 3 gates over 11 flops save 7.6 uW"),
        run_case("packed_entries", before, after, 0, "paired 12 flops: 4 by name, 8 by their bit"),
        run_case("same_release", before, before, 1, "release 2.0 adds no clock gate"),
    ]

    # Break one input in each copy
    folder = copy_run(after, "missing_table", args.out)
    os.remove(os.path.join(folder, "power", "instances.tsv"))
    results.append(run_case("missing_table", before, folder, 1, "cannot read the instance table"))

    folder = copy_run(after, "mangled_table", args.out)
    edit(os.path.join(folder, "power", "instances.tsv"), lambda text: text.replace("\tSDFHx1", " SDFHx1", 1))
    results.append(run_case("mangled_table", before, folder, 1, "does not parse"))

    folder = copy_run(before, "missing_netlist", args.out)
    os.remove(os.path.join(folder, "layout", "final.v"))
    results.append(run_case("missing_netlist", folder, after, 1, "cannot read the netlist"))

    folder = copy_run(after, "mangled_netlist", args.out)
    edit(os.path.join(folder, "layout", "final.v"), lambda text: text.replace("(.A(_00002_),", "(.A(_00002_)", 1))
    results.append(run_case("mangled_netlist", before, folder, 1, "has pins that do not parse"))

    folder = copy_run(before, "missing_report", args.out)
    os.remove(os.path.join(folder, "report.json"))
    results.append(run_case("missing_report", folder, after, 1, "cannot read the report"))

    folder = copy_run(after, "gate_without_flops", args.out)
    edit(os.path.join(folder, "layout", "final.v"),
         lambda text: text.replace("(.A(_00002_),", "(.A(_00099_),", 1))
    results.append(run_case("gate_without_flops", before, folder, 1,
                            "no flop found below the gate u_unit.u_count_gate.u_icg"))

    folder = copy_run(after, "clock_into_logic", args.out)
    edit(os.path.join(folder, "layout", "final.v"),
         lambda text: text.replace("(.A(rst_n),\n    .B", "(.A(_00010_),\n    .B"))
    results.append(run_case("clock_into_logic", before, folder, 1, "neither a flop's clock nor a buffer"))

    folder = copy_run(after, "unpaired_flop", args.out)
    for path in (os.path.join(folder, "layout", "final.v"), os.path.join(folder, "power", "instances.tsv")):
        edit(path, lambda text: text.replace("u_unit.count[2]", "u_unit.tally[2]"))
    results.append(run_case("unpaired_flop", before, folder, 1, "flops do not pair: 1 of release 2.0"))

    folder = copy_run(after, "registers_off", args.out)
    edit(os.path.join(folder, "report.json"), lambda text: with_figure(text, "sequential_power_mw", 0.05))
    results.append(run_case("registers_off", before, folder, 1, "the power split's registers part"))

    folder = copy_run(before, "clock_off", args.out)
    edit(os.path.join(folder, "report.json"), lambda text: with_figure(text, "clock_power_mw", -0.05))
    results.append(run_case("clock_off", folder, after, 1, "the power split's clock network part"))

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
