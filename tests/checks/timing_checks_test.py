#!/usr/bin/env python3
# Failure tests of the timing and IR checks

import argparse
import copy
import json
import os
import subprocess
import sys
from importlib.machinery import SourceFileLoader

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(PROJECT, "scripts")
sys.path.insert(0, SCRIPTS)
cap_margin = SourceFileLoader("cap_margin", os.path.join(SCRIPTS, "cap_margin")).load_module()
import timing_runs  # noqa: E402


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Sign-off reports of both levels, reduced to what the IR sum reads
def ir_report(design, drops):
    items = [{"name": "drop/%s" % rail, "status": "pass",
              "text": "%.3f %% (at most %g), %.2f mV at u_cell (1.0, 2.0)" % (percent, limit, millivolts)}
             for rail, (percent, limit, millivolts) in drops.items()]
    return {"version": "1.6d", "name": design, "top": design, "verdict": "PASS", "figures": {},
            "checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}


LANE_DROPS = {"VDD": (0.531, 1.0, 3.717), "VSS": (0.491, 1.0, 3.437)}
TOP_DROPS = {"VDD": (1.9, 2.0, 13.3), "VSS": (1.7, 2.0, 11.9)}


def over_limit(reports):
    reports["top"]["checks"]["ir"]["items"][0]["text"] = "2.600 % (at most 2), 18.20 mV at u_cell (1.0, 2.0)"


def rail_missing(reports):
    del reports["top"]["checks"]["ir"]["items"][1]


def check_missing(reports):
    del reports["top"]["checks"]["ir"]


def check_error(reports):
    reports["lane"]["checks"]["ir"] = {"status": "error", "items": [{"name": "run", "status": "error", "text": "x"}]}


def wrong_level(reports):
    reports["top"] = copy.deepcopy(reports["lane"])


def other_supply(reports):
    reports["top"]["checks"]["ir"]["items"][0]["text"] = "1.900 % (at most 2), 11.97 mV at u_cell (1.0, 2.0)"


def unparsed_item(reports):
    reports["top"]["checks"]["ir"]["items"][0]["text"] = "1.9 percent"


IR_CASES = [
    ("ir_within", None, 0),
    ("ir_over_limit", over_limit, 1),
    ("ir_rail_missing", rail_missing, 2),
    ("ir_check_missing", check_missing, 2),
    ("ir_check_error", check_error, 2),
    ("ir_wrong_level", wrong_level, 2),
    ("ir_other_supply", other_supply, 2),
    ("ir_unparsed_item", unparsed_item, 2),
]


def ir_case(folder, name, change, expected):
    reports = {"lane": ir_report("betio_lane", LANE_DROPS), "top": ir_report("betio_cap", TOP_DROPS)}
    if change:
        change(reports)
    paths = [write(os.path.join(folder, "%s_%s.json" % (name, level)), json.dumps(reports[level]))
             for level in ("lane", "top")]
    status, output = run([os.path.join(SCRIPTS, "ir_total")] + paths)
    return status == expected, "exit %d (expected %d): %s" % (status, expected, output.strip().splitlines()[-1])


# A small layout and its parasitics: two signal nets on M2 and M3 and the two supply nets
LAYOUT = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 1000 0 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 1000 270 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 400 * )
      NEW M3 ( 400 100 ) ( * 500 ) ;
    - u_core.n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 500 100 ) ( * 800 ) ;
END NETS
END DESIGN
"""

PARASITICS = """*SPEF "ieee 1481-1999"
*DESIGN "small"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 u_core.n2

*D_NET *1 0.003
*CONN
*I u1:Y O
*I u2:A I
*CAP
1 u1:Y 0.001
2 u2:A 0.001
3 u1:Y *2:1 0.001
*RES
1 u1:Y u2:A 10.0
*END

*D_NET *2 0.002
*CONN
*I u2:Y O
*I u3:A I
*CAP
1 u2:Y 0.0015
2 u2:Y *1:1 0.0005
*RES
1 u2:Y u3:A 12.0
*END
"""


def layer_case(folder, name, layout, parasitics, passes):
    def_file = write(os.path.join(folder, name + ".def"), layout)
    spef_file = write(os.path.join(folder, name + ".spef"), parasitics)
    try:
        cap_margin.check_layers(name, spef_file, def_file)
        held = True
    except cap_margin.CannotRun as error:
        held = False
        print("    %s" % error)
    return held == passes, "the claim %s" % ("held" if held else "was refused")


# Net totals, capacitances and resistances of a parasitics file, in file order
def spef_values(path):
    values = {"*D_NET": [], "*CAP": [], "*RES": []}
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            values["*D_NET"].append(float(words[2]))
        elif words[0].startswith("*"):
            section = words[0]
        elif section in values:
            values[section].append(float(words[-1]))
    return values


def scale_case(folder):
    source = write(os.path.join(folder, "scale.spef"), PARASITICS)
    target = os.path.join(folder, "scale_scaled.spef")
    count = cap_margin.scale_spef(source, target, 1.08)
    before, after = spef_values(source), spef_values(target)
    scaled = all(len(before[kind]) == len(after[kind]) and
                 all(abs(new - 1.08 * old) <= 1e-9 for old, new in zip(before[kind], after[kind]))
                 for kind in ("*D_NET", "*CAP"))
    kept = before["*RES"] == after["*RES"] == [10.0, 12.0]
    passed = count == 5 and scaled and kept
    return passed, "%d capacitances scaled, totals and capacitances %s, resistances %s" % (
        count, "times 1.08" if scaled else "wrong", "kept" if kept else "changed")


# A lane's output crossing into the top: the lane's part under its port, the top's part from the lane's pin
TOP_PARASITICS = """*SPEF "ieee 1481-1999"
*DESIGN "small_top"
*DATE "00:00:00 Monday January 1, 2024"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n_cross
*2 n_top
*3 u_lane0
*4 u9

*D_NET *1 0.004
*CONN
*I *3:rec_valid O *D betio_lane
*I *4:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *3:rec_valid 0.001
2 *1:1 0.002
3 *4:D 0.001
*RES
1 *3:rec_valid *1:1 20.0
2 *1:1 *4:D 30.0
*END

*D_NET *2 0.001
*CONN
*I *4:QN O *D DFFHQNx1_ASAP7_75t_R
*I u8:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *4:QN 0.001
*RES
1 *4:QN u8:A 5.0
*END
"""

LANE_PARASITICS = """*SPEF "ieee 1481-1999"
*DESIGN "small_lane"
*DATE "00:00:00 Monday January 1, 2024"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*7 rec_valid
*8 output3

*PORTS
rec_valid O

*D_NET *7 0.0015
*CONN
*P rec_valid O
*I *8:Y O *D BUFx2_ASAP7_75t_R
*CAP
1 rec_valid 0.0005
2 *8:Y 0.0002
3 *7:4 0.0006
4 *7:4 *9:2 0.0002
*RES
1 *8:Y *7:4 8.0
2 *7:4 rec_valid 4.0
*END
"""


def join_case(folder):
    top = write(os.path.join(folder, "join_top.spef"), TOP_PARASITICS)
    lane = write(os.path.join(folder, "join_lane.spef"), LANE_PARASITICS)
    joined = os.path.join(folder, "join_joined.spef")
    count, missing = timing_runs.join_parasitics(top, lane, ["u_lane0"], joined)
    text = open(joined).read()
    _, _, nets = timing_runs.read_parasitics(joined, lambda net, names: True)
    net = nets.get("n_cross")
    if count != 1 or missing or set(nets) != {"n_cross"}:
        return False, "%d nets joined, %d missing, nets %s" % (count, len(missing), sorted(nets))
    pins = sorted(words[1] for words in net["conn"])
    capacitance = sum(float(words[-1]) for words in net["cap"])
    path = [(words[1], words[2]) for words in net["res"]]
    reaches = {"u_lane0/output3:Y"}
    for first, second in path * len(path):
        if first in reaches or second in reaches:
            reaches |= {first, second}
    passed = (pins == ["u9:D", "u_lane0/output3:Y"] and abs(net["total"] - 0.0055) < 1e-12 and
              abs(capacitance - 0.0055) < 1e-12 and "u9:D" in reaches and "rec_valid" not in text.split("*CONN")[1])
    return passed, "pins %s, total %.4f pF, capacitance %.4f pF, load %s" % (
        " ".join(pins), net["total"], capacitance, "reached" if "u9:D" in reaches else "cut off")


# A stand-in timer for the flat script: every report holds one path, and the summary lists the drivers without
# parasitics that the case asks for
STAND_IN_TIMER = r"""#!/usr/bin/env python3
import json, os, re
out = os.environ["SESSION_OUT"]
os.makedirs(os.path.join(out, "paths"), exist_ok=True)
path = {"checks": [{"startpoint": "a", "endpoint": "b", "slack": 5e-11, "data_arrival_time": 1e-10}]}
names = ["all_max", "all_min", "crossing_max", "crossing_min"]
blocks = re.findall(r"[{]([^}]*)[}]", os.environ["SESSION_BLOCKS"])
names += ["inner_%s_min" % block for block in blocks] or ["inner_design_min"]
groups = re.findall(r"[{]([^}]*)[}]", os.environ["SESSION_GROUPS"])[::2]
names += ["group_%s_max" % group for group in groups]
for name in names:
    with open(os.path.join(out, "paths", name + ".json"), "w") as handle:
        json.dump(path, handle)
unexplained = int(os.environ.get("STAND_IN_UNEXPLAINED", "0"))
with open(os.path.join(out, "summary.tsv"), "w") as handle:
    handle.write("time_scale\t1e-12\n")
    handle.write("unannotated_drivers\t%d\npartially_annotated_drivers\t0\n" % (3 + unexplained))
    handle.write("unannotated\tnone\tother\tno_load\t3\n")
    if unexplained:
        handle.write("unannotated\tnone\tblock_edge\tunexplained\t%d\n" % unexplained)
    handle.write("slack\tmax\t50\t0\t0\nslack\tmin\t10\t0\t0\n")
print("SESSION finished")
"""


def stand_in_case(folder, name, unexplained, expected, message):
    timer = write(os.path.join(folder, "stand_in_timer"), STAND_IN_TIMER)
    os.chmod(timer, 0o755)
    top = write(os.path.join(folder, "join_top.spef"), TOP_PARASITICS)
    lane = write(os.path.join(folder, "join_lane.spef"), LANE_PARASITICS)
    netlist = write(os.path.join(folder, "empty.v"), "module small();\nendmodule\n")
    command = [os.path.join(SCRIPTS, "flat_timing"), "--timer", timer, "--lane-netlist", netlist, "--top-netlist",
               netlist, "--lanes", "u_lane0", "--modes", "func", "--corners", "SS", "--lane-spef", "SS=" + lane,
               "--top-spef", "SS=" + top, "--out", os.path.join(folder, name)]
    environment = dict(os.environ, STAND_IN_UNEXPLAINED=str(unexplained))
    result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT, env=environment)
    output = (result.stdout + result.stderr).strip()
    last = output.splitlines()[-1] if output else ""
    return result.returncode == expected and message in last, "exit %d (expected %d): %s" % (
        result.returncode, expected, last)


def command_case(command, expected, message):
    status, output = run(command)
    last = output.strip().splitlines()[-1] if output.strip() else ""
    return status == expected and message in last, "exit %d (expected %d): %s" % (status, expected, last)


def main():
    parser = argparse.ArgumentParser(description="Feed the timing and IR checks broken inputs.")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks_timing", "tests"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = []

    def record(name, outcome):
        passed, figure = outcome
        print("%-5s %-30s %s" % ("PASS" if passed else "FAIL", name, figure), flush=True)
        results.append((name, passed))

    # Sum of both levels' IR drop
    for name, change, expected in IR_CASES:
        record(name, ir_case(args.out, name, change, expected))

    # Capacitance scaling and the layer claim behind it
    record("spef_scaled", scale_case(args.out))
    record("claim_holds", layer_case(args.out, "claim_holds", LAYOUT, PARASITICS, True))
    record("claim_wire_on_m8", layer_case(args.out, "claim_wire_on_m8", LAYOUT.replace("NEW M3", "NEW M8"),
                                          PARASITICS, False))
    record("claim_supply_in_spef", layer_case(args.out, "claim_supply_in_spef", LAYOUT,
                                              PARASITICS.replace("*2 u_core.n2", "*2 VDD"), False))
    record("claim_net_unknown", layer_case(args.out, "claim_net_unknown", LAYOUT,
                                           PARASITICS.replace("*2 u_core.n2", "*2 u_core.n9"), False))
    netlist = write(os.path.join(args.out, "empty.v"), "module small();\nendmodule\n")
    layout = write(os.path.join(args.out, "claim_cli.def"), LAYOUT.replace("NEW M3", "NEW M9"))
    spef = write(os.path.join(args.out, "claim_cli.spef"), PARASITICS)
    record("cap_margin_refuses", command_case(
        [os.path.join(SCRIPTS, "cap_margin"), "--lane-netlist", netlist, "--lane-spef", spef, "--lane-def", layout,
         "--out", os.path.join(args.out, "cap_margin")], 2, "CAP MARGIN FAIL: cannot run"))

    # Flat timing without all its inputs
    flat = [os.path.join(SCRIPTS, "flat_timing"), "--lane-netlist", netlist, "--top-netlist", netlist,
            "--out", os.path.join(args.out, "flat")]
    both = ["--lane-spef", "SS=" + spef, "--lane-spef", "FF=" + spef]
    record("flat_corner_missing", command_case(flat + ["--lane-spef", "SS=" + spef, "--no-top-parasitics"], 2,
                                               "cannot run: no lane parasitics for corner FF"))
    record("flat_top_parasitics_missing", command_case(flat + both, 2, "cannot run: no top parasitics for corner SS"))
    record("flat_file_missing", command_case(flat + ["--lane-spef", "SS=" + spef + ".gone", "--lane-spef",
                                                     "FF=" + spef], 2, ".spef.gone does not exist"))

    # Parasitics joined across a lane's edge, and the rule on drivers left without them
    record("flat_join_edge_net", join_case(args.out))
    record("flat_no_load_drivers", stand_in_case(args.out, "flat_no_load", 0, 0, "FLAT TIMING PASS"))
    record("flat_unexplained_driver", stand_in_case(args.out, "flat_unexplained", 2, 2,
                                                    "drivers without parasitics that no rule explains"))

    failed = [name for name, passed in results if not passed]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    if failed:
        print("TIMING CHECK TESTS FAIL: %s" % ", ".join(failed))
        return 1
    print("TIMING CHECK TESTS PASS: %d cases" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
