#!/usr/bin/env python3
# Failure tests of the targets check

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(PROJECT, "scripts", "check_targets")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def statement(text, pattern):
    match = re.search(r"^    - %s.*?;\n" % pattern, text, re.M | re.S)
    if not match:
        raise ValueError("no DEF statement matches %s" % pattern)
    return match


def replace_statement(text, pattern, change):
    match = statement(text, pattern)
    changed = change(match.group(0))
    if changed == match.group(0):
        raise ValueError("the change to %s did nothing" % pattern)
    return text[:match.start()] + changed + text[match.end():]


def components(text):
    return dict(re.findall(r"^    - (\S+) (\S+) ", text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS")[0], re.M))


def net_with(text, connection):
    return statement(text, r"\S+ [^;]*?\( %s \)" % re.escape(connection))


# Connections of a net, without the wiring of a routed one
def connections(net):
    return re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", net, 1)[0])


def is_buffer(masters, inst):
    return re.match(r"(BUF|HB)", masters.get(inst, "")) is not None


# First flop of a chain, walking on from its scan input through buffers
def first_flop(text, chain):
    masters = components(text)
    connection = "PIN scan_in[%d]" % chain
    for _ in range(16):
        loads = connections(net_with(text, connection).group(0))
        flop = next((inst for inst, pin in loads if pin == "SI"), None)
        if flop:
            return flop
        buffer = next((inst for inst, pin in loads if pin == "A" and is_buffer(masters, inst)), None)
        if not buffer:
            break
        connection = "%s Y" % buffer
    raise ValueError("no flop found behind scan_in[%d]" % chain)


# Last flop of a chain, walking back from its scan output through buffers
def last_flop(text, chain):
    masters = components(text)
    connection = "PIN scan_out[%d]" % chain
    for _ in range(16):
        net = net_with(text, connection).group(0)
        driver = re.search(r"\( (\S+) (QN|Y) \)", re.split(r"\s\+\s", net, 1)[0])
        if not driver:
            break
        if driver.group(2) == "QN":
            return driver.group(1)
        if not is_buffer(masters, driver.group(1)):
            break
        connection = "%s A" % driver.group(1)
    raise ValueError("no flop found behind scan_out[%d]" % chain)


# Broken inputs of the lane: each must fail the named check
def move_pin_north(text):
    top = int(re.search(r"^DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text, re.M).group(1))
    return replace_statement(text, re.escape("phy_data[0] + NET"), lambda s: re.sub(
        r"\+ (FIXED|PLACED) \( (\S+) (\S+) \) N", lambda m: "+ %s ( %s %d ) N" % (m.group(1), m.group(2), top - int(m.group(3))), s))


def break_chain(text):
    flop = first_flop(text, 2)
    return replace_statement(text, r"\S+ [^;]*?\( %s SI \)" % re.escape(flop),
                             lambda s: s.replace("( %s SI ) " % flop, ""))


def turn_fifo(text):
    return replace_statement(text, r"\S*u_fifo\S*u_macro fakeregfile_64x64",
                             lambda s: re.sub(r"\) N ;", ") FN ;", s))


def cell_in_halo(text):
    fifo = statement(text, r"\S*u_fifo\S*u_macro fakeregfile_64x64").group(0)
    x, y = (int(value) for value in re.search(r"\( (\S+) (\S+) \)", fifo).groups())
    return replace_statement(text, r"input\d+ BUF", lambda s: re.sub(
        r"PLACED \( \S+ \S+ \)", "PLACED ( %d %d )" % (x - 700, y + 2700), s))


def make_slvt(text):
    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    body = re.sub(r"_ASAP7_75t_[RL] ", "_ASAP7_75t_SL ", body)
    return head + "\nCOMPONENTS" + body + "\nEND COMPONENTS" + tail


def squash_die(text):
    return re.sub(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", lambda m: "DIEAREA ( %s %s ) ( %s %d )" % (
        m.group(1), m.group(2), m.group(3), int(m.group(4)) * 9 // 10), text, count=1, flags=re.M)


def mix_clocks(text):
    flop = first_flop(text, 0)
    # Take the flop off whichever clock net feeds it (the core clock or a gated branch)
    pin = " ( %s CLK )" % flop
    if pin not in text:
        raise ValueError("no net feeds %s CLK" % flop)
    text = text.replace(pin, "", 1)
    return replace_statement(text, re.escape("rst_n ( PIN rst_n )"),
                             lambda s: s.replace("( PIN rst_n )", "( PIN rst_n ) ( %s CLK )" % flop))


def end_on_synchronizer(text):
    flop = last_flop(text, 1)
    return re.sub(r"(?<=[ (])%s(?= )" % re.escape(flop), escaped("u_probe_sync.stage1$_DFF_P_"), text)


def drop_scan_enable(text):
    flop = first_flop(text, 3)
    return replace_statement(text, r"\S+ [^;]*?\( %s SE \)" % re.escape(flop),
                             lambda s: s.replace(" ( %s SE )" % flop, ""))


def lift_wire(text):
    head, rest = text.split("\nNETS ", 1)
    if "\n      NEW M5 " not in rest:
        raise ValueError("no M5 wire to lift")
    return head + "\nNETS " + rest.replace("\n      NEW M5 ", "\n      NEW M7 ", 1)


def truncate(text):
    return text[:len(text) // 2]


def config_with(name, value):
    def change(config):
        return re.sub(r"^(export %s *=).*$" % name, r"\g<1> %s" % value, config, flags=re.M)
    return change


def swap_pins(first_name, second_name):
    def change(text):
        first = statement(text, re.escape("%s + NET" % first_name)).group(0)
        second = statement(text, re.escape("%s + NET" % second_name)).group(0)
        place = re.compile(r"\+ (FIXED|PLACED) \( \S+ \S+ \) \w+")
        swapped_first = place.sub(place.search(second).group(0), first)
        swapped_second = place.sub(place.search(first).group(0), second)
        return text.replace(first, "\0").replace(second, swapped_second).replace("\0", swapped_first)
    return change


# Broken inputs of the top
swap_phy_pins = swap_pins("phy0_data[0]", "phy0_data[1]")


def widen_channel(text):
    return replace_statement(text, r"u_lane3 betio_lane", lambda s: re.sub(
        r"\( (\S+) (\S+) \)", lambda m: "( %d %s )" % (int(m.group(1)) + 5000, m.group(2)), s))


LANE_CASES = [
    ("pin_on_wrong_edge", move_pin_north, None, "pin_sides"),
    ("chain_broken", break_chain, None, "chains"),
    ("chain_count_setting", None, config_with("SCAN_CHAIN_COUNT", "3"), "chains"),
    ("fifo_turned", turn_fifo, None, "macro_facing"),
    ("cell_in_halo", cell_in_halo, None, "keepouts"),
    ("slvt_everywhere", make_slvt, None, "slvt"),
    ("die_squashed", squash_die, None, "aspect"),
    ("lane_south_order_swapped", swap_pins("phy_data[39]", "phy_valid"), None, "pin_order"),
    ("wire_above_top_layer", lift_wire, None, "layers"),
    ("utilization_setting", None, config_with("OUTLINE_UTILIZATION", "60"), "utilization"),
    ("layer_setting", None, config_with("MAX_ROUTING_LAYER", "M7"), "layers"),
    ("clocks_mixed", mix_clocks, None, "chain_clocks"),
    ("chain_ends_on_synchronizer", end_on_synchronizer, None, "chain_ends"),
    ("scan_enable_open", drop_scan_enable, None, "scan_enable"),
    ("def_truncated", truncate, None, "cannot read"),
]
ROUTED_CASES = {"wire_above_top_layer"}
CAP_CASES = [
    ("south_order_swapped", swap_phy_pins, None, "pin_order"),
    ("channel_widened", widen_channel, None, "channels"),
]


def run_check(level, def_file, config, settings):
    command = [CHECK, level, def_file] + (["--config", config] if config else [])
    command += [word for setting in settings for word in ("--set", setting)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def failed_checks(output):
    failed = set(re.findall(r"^FAIL  (\S+)", output, re.M))
    if re.search(r"^TARGETS FAIL \S+: cannot read", output, re.M):
        failed.add("cannot read")
    return failed


def run_case(level, case, text, config_text, config_path, out_dir, settings):
    name, change_def, change_config, expected = case
    def_file = os.path.join(out_dir, "%s.def" % name)
    with open(def_file, "w") as handle:
        handle.write(change_def(text) if change_def else text)
    config = None
    if change_config:
        config = os.path.join(out_dir, "%s.mk" % name)
        changed = change_config(config_text)
        if changed == config_text:
            raise ValueError("the setting change of %s did nothing" % name)
        with open(config, "w") as handle:
            handle.write(changed)
    try:
        status, output = run_check(level, def_file, config, settings)
    finally:
        if config:
            os.unlink(config)
    with open(os.path.join(out_dir, "%s.log" % name), "w") as handle:
        handle.write(output)
    failed = failed_checks(output)
    passed = status != 0 and expected in failed
    return name, passed, "exit %d, failed: %s (expected %s)" % (status, ", ".join(sorted(failed)) or "none", expected)


def run_level(level, def_file, cases, out_dir, settings, threads):
    config_path = os.path.join(PROJECT, "flow", "betio_lane" if level == "lane" else "betio_cap", "config.mk")
    print("Baseline: %s %s" % (level, def_file), flush=True)
    status, output = run_check(level, def_file, None, settings)
    baseline_failed = failed_checks(output)
    print("Baseline exit %d%s" % (status, ", failing: %s" % ", ".join(sorted(baseline_failed)) if baseline_failed else ""),
          flush=True)
    text = open(def_file).read()
    config_text = open(config_path).read()
    results = []
    runnable = []
    routed = "+ ROUTED " in text.split("\nNETS ", 1)[-1]
    for case in cases:
        if case[0] in ROUTED_CASES and not routed:
            print("Not run: %s needs a routed DEF" % case[0], flush=True)
        elif case[3] in baseline_failed:
            results.append((case[0], False, "%s already fails on the baseline, so the case shows nothing" % case[3]))
        else:
            runnable.append(case)
    os.makedirs(out_dir, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(run_case, level, case, text, config_text, config_path, out_dir, settings)
                   for case in runnable]
        for future in concurrent.futures.as_completed(futures):
            try:
                result = future.result()
            except ValueError as error:
                result = ("?", False, "the broken input could not be made: %s" % error)
            print("%-5s %-28s %s" % ("PASS" if result[1] else "FAIL", result[0], result[2]), flush=True)
            results.append(result)
    for result in results:
        if "baseline" in result[2]:
            print("FAIL  %-28s %s" % (result[0], result[2]), flush=True)
    return results


def main():
    parser = argparse.ArgumentParser(description="Feed the targets check broken inputs and expect each to fail.")
    parser.add_argument("--lane", required=True, metavar="DEF", help="a placed or routed lane")
    parser.add_argument("--cap", metavar="DEF", help="a placed or routed top, for the top's cases")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable for the top's settings, such as LANE_VIEWS")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "checks"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    results = run_level("lane", args.lane, LANE_CASES, os.path.join(args.out, "lane"), [], args.threads)
    if args.cap:
        results += run_level("cap", args.cap, CAP_CASES, os.path.join(args.out, "cap"), args.set, args.threads)
    else:
        print("The top's cases were not run: no placed top was given (--cap)")
    missed = [name for name, passed, _ in results if not passed]
    if missed:
        print("CHECK TESTS FAIL: %d of %d cases not caught (%s)" % (len(missed), len(results), ", ".join(missed)))
        return 1
    print("CHECK TESTS PASS: %d broken inputs, each failed its check" % len(results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
