# Timing sessions of the project's checks

import concurrent.futures
import gzip
import json
import os
import subprocess
import threading
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(PROJECT, "scripts", "timing_session.tcl")
KIT_LIBRARIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")

# Cell libraries of each threshold voltage, as the flow reads them
CELL_FAMILIES = [("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                 ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz")]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"]
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'

# Constraints of each mode at each level
MODES = {
    "func": {"betio_cap": ["constraints/betio_cap_func.sdc", "constraints/betio_cap.sdc"],
             "betio_lane": ["constraints/betio_lane_func.sdc", "constraints/betio_lane.sdc"]},
    "shift": {"betio_cap": ["constraints/betio_cap_shift.sdc"],
              "betio_lane": ["constraints/betio_lane_shift.sdc"]},
}

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

# The lane's constraints give its typical-only register files 10% of derate. The top's constraints do not know
# them, so a flat session adds it.
TYPICAL_LANE_MACROS = ["*/fakeregfile_128x64", "*/fakeregfile_64x64"]

# Endpoints of the wire-bound trees, in the lane alone and flat
LANE_GROUPS = [("syndrome", "u_syndrome.*"), ("chien", "u_chien.*")]
FLAT_GROUPS = [("syndrome", "u_lane*/u_syndrome.*"), ("chien", "u_lane*/u_chien.*"),
               ("compare", "u_tracker.g_way*.u_bank.hit*"), ("compare_words", "u_tracker.g_way*.u_bank.entry*")]


class CannotRun(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun("%s %s does not exist" % (what, path))
    return os.path.abspath(path)


def corner_files(pairs, what):
    found = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if not path:
            raise CannotRun("give %s as CORNER=FILE, not %s" % (what, pair))
        found[corner] = need_file(path, "%s of corner %s" % (what, corner))
    return found


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Libraries of one corner. The sequential cells are copied without the clock gates' enable condition on their
# clock arc, because the timer passes no edge through a gate whose test enable is held at 1, and the gated
# registers would go untimed in shift mode.
def libraries(corner, folder):
    os.makedirs(folder, exist_ok=True)
    found = []
    for threshold in THRESHOLDS:
        for family, date, suffix in CELL_FAMILIES:
            name = "asap7sc7p5t_%s_%s_%s_nldm_%s%s" % (family, threshold, corner, date, suffix)
            path = need_file(os.path.join(KIT_LIBRARIES, name), "Liberty")
            if family == "SEQ":
                copy = os.path.join(folder, name)
                with open_text(path) as source:
                    text = source.readlines()
                lines = [line for line in text if line.strip() != GATE_CONDITION]
                if len(lines) == len(text):
                    raise CannotRun("%s has no clock gate condition to drop" % path)
                with open(copy, "w") as handle:
                    handle.writelines(lines)
                path = copy
            found.append(path)
    found += [need_file(os.path.join(KIT_LIBRARIES, macro + ".lib"), "Liberty") for macro in MACROS]
    return found


def tcl_list(words):
    return " ".join("{%s}" % word for word in words)


def session_environment(session):
    spef = []
    for instance, path in session["spef"]:
        spef += [instance, path]
    values = {
        "SESSION_OUT": session["out"],
        "SESSION_PATHS": str(session.get("paths", 20)),
        "SESSION_LIBERTY": tcl_list(session["liberty"]),
        "SESSION_NETLISTS": tcl_list(session["netlists"]),
        "SESSION_TOP": session["top"],
        "SESSION_SPEF": tcl_list(spef),
        "SESSION_SDC": tcl_list(os.path.join(PROJECT, sdc) for sdc in session["sdc"]),
        "SESSION_TYPICAL_MACROS": tcl_list(session.get("typical_macros", [])),
        "SESSION_BLOCKS": tcl_list(session.get("blocks", [])),
        "SESSION_CHECKS": " ".join(session.get("checks", ["max", "min"])),
        "SESSION_INNER": "1" if session.get("inner", True) else "0",
        "SESSION_GROUPS": tcl_list(word for group in session.get("groups", []) for word in group),
    }
    environment = dict(os.environ)
    environment.update(values)
    return environment


def run_session(session, timer, timeout):
    os.makedirs(session["out"], exist_ok=True)
    summary = os.path.join(session["out"], "summary.tsv")
    if os.path.exists(summary):
        os.unlink(summary)
    log_path = os.path.join(session["out"], "session.log")
    command = [timer, "-no_splash", "-exit", SESSION_SCRIPT]
    started = time.time()
    print("%s: started (%s)" % (session["name"], os.path.relpath(log_path, PROJECT)), flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=PROJECT, env=session_environment(session))
        except OSError as error:
            raise CannotRun("%s: cannot start %s: %s" % (session["name"], timer, error))
        timer_thread = threading.Timer(timeout, process.kill)
        timer_thread.start()
        finished = False
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("SESSION "):
                    print("%s: %s (%d s)" % (session["name"], line[8:].strip(), time.time() - started), flush=True)
                    finished = finished or line.strip() == "SESSION finished"
            status = process.wait()
        finally:
            timer_thread.cancel()
    elapsed = time.time() - started
    if elapsed >= timeout:
        raise CannotRun("%s: timed out after %d s" % (session["name"], timeout))
    if status != 0 or not finished:
        tail = open(log_path).read().splitlines()[-6:]
        raise CannotRun("%s: the timer stopped with exit %d: %s" % (session["name"], status, " | ".join(tail)))
    return elapsed


# Run the sessions side by side; a session that fails leaves the others running
def run_sessions(sessions, timer, threads, timeout):
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(run_session, session, timer, timeout): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = futures[future]
            try:
                elapsed = future.result()
                print("%s: finished in %d s" % (session["name"], elapsed), flush=True)
            except CannotRun as error:
                print("%s: FAILED: %s" % (session["name"], error), flush=True)
                failures.append(str(error))
    return failures


def read_summary(folder):
    path = os.path.join(folder, "summary.tsv")
    if not os.path.isfile(path):
        raise CannotRun("no summary in %s" % folder)
    figures = {"slack": {}, "registers": {}, "groups": {}, "annotation": []}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "time_scale":
            figures["scale_ps"] = float(words[1]) / 1e-12
        elif words[0] == "unannotated_drivers":
            figures["unannotated"] = int(words[1])
        elif words[0] == "partially_annotated_drivers":
            figures["partial"] = int(words[1])
        elif words[0] == "unannotated":
            figures["annotation"].append({"section": words[1], "kind": words[2], "reason": words[3],
                                          "count": int(words[4])})
        elif words[0] == "slack":
            figures["slack"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif words[0] == "registers":
            figures["registers"][words[1]] = int(words[2])
        elif words[0] == "group":
            figures["groups"][words[1]] = int(words[2])
        else:
            raise CannotRun("unparsed line in %s: %s" % (path, line.strip()))
    if "scale_ps" not in figures:
        raise CannotRun("%s gives no time unit" % path)
    if "unannotated" not in figures or "partial" not in figures:
        raise CannotRun("%s gives no count of unannotated drivers" % path)
    if sum(group["count"] for group in figures["annotation"]) != figures["unannotated"] + figures["partial"]:
        raise CannotRun("%s: the unannotated drivers by kind do not add up" % path)
    scale = figures["scale_ps"]
    figures["slack"] = {side: (wns * scale, tns * scale, count) for side, (wns, tns, count) in figures["slack"].items()}
    return figures


# Drivers without full parasitics that no rule explains
def unexplained_drivers(summary):
    return sum(group["count"] for group in summary["annotation"] if group["reason"] != "no_load")


# Paths of one JSON report, worst first, with times in picoseconds
def read_paths(path):
    if not os.path.isfile(path):
        raise CannotRun("no path report %s" % path)
    text = open(path).read().strip()
    if not text:
        return []
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        raise CannotRun("unreadable path report %s: %s" % (path, error))
    paths = []
    for check in checks:
        paths.append({
            "start": check["startpoint"],
            "end": check["endpoint"],
            "slack": check["slack"] * 1e12,
            "arrival": check["data_arrival_time"] * 1e12,
            "launch": check.get("source_clock", ""),
            "capture": check.get("target_clock", ""),
        })
    return sorted(paths, key=lambda path: path["slack"])


# Header, name map and the nets of a parasitics file that pass a filter on their connections
def read_parasitics(path, keep):
    header, names, nets = {}, {}, {}
    section, net = None, None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                net = {"name": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                section = "conn"
            elif words[0] == "*END":
                if net and keep(net, names):
                    nets[names.get(net["name"], net["name"])] = net
                net, section = None, None
            elif net is not None:
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0][1:].lower()
                elif words[0].startswith("*") and section != "conn":
                    raise CannotRun("%s: unexpected %s in net %s" % (path, words[0], net["name"]))
                else:
                    net[section].append(words)
            elif words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*PORTS":
                section = "ports"
            elif section == "names":
                names[words[0]] = words[1]
            elif words[0] in ("*DESIGN", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
                header[words[0]] = " ".join(words[1:])
    return header, names, nets


def resolve(name, names):
    if name.startswith("*"):
        base, colon, rest = name.partition(":")
        return names.get(base, base) + colon + rest
    return name


# One network for each net that crosses a block's edge: the top's part, joined at the block's pin to the part inside
# the block. The timer keys parasitics by the highest net, so a block's part read under -path never reaches the
# driver or loads on the other side. Coupling capacitance is grounded, as the timer does by default.
def join_parasitics(top_path, block_path, blocks, out_path):
    blocks = set(blocks)

    def touches_block(net, names):
        return any(words[0] == "*I" and resolve(words[1], names).partition(":")[0] in blocks for words in net["conn"])

    def has_port(net, names):
        return any(words[0] == "*P" for words in net["conn"])

    top_header, top_names, top_nets = read_parasitics(top_path, touches_block)
    block_header, block_names, block_nets = read_parasitics(block_path, has_port)
    units = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER")
    if any(top_header.get(key) != block_header.get(key) for key in units):
        raise CannotRun("%s and %s differ in units or delimiters" % (top_path, block_path))
    ports = {}
    for net in block_nets.values():
        found = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(found) != 1:
            raise CannotRun("%s: net %s joins %d ports" % (block_path, net["name"], len(found)))
        ports[found[0]] = net

    joined, missing = [], []
    for name, net in sorted(top_nets.items()):
        conn, caps, resistors = [], {}, []
        total = net["total"]
        own = {net["name"] + ":"}
        joints = {}
        for words in net["conn"]:
            pin = resolve(words[1], top_names)
            instance, _, port = pin.partition(":")
            if words[0] == "*I" and instance in blocks:
                joints[words[1]] = (instance, port)
            else:
                conn.append([words[0], pin] + words[2:])
            own.add(words[1])
        node_of = {}
        for number, (instance, port) in enumerate(sorted(set(joints.values())), 1):
            inner = ports.get(port)
            if inner is None:
                missing.append("%s at %s/%s" % (name, instance, port))
                continue
            offset = 1000000 * number
            junction = "%s:%d" % (name, offset)
            node_of["%s:%s" % (instance, port)] = junction
            total += inner["total"]
            inner_own = {inner["name"] + ":", port}
            rename = {port: junction}
            for words in inner["conn"]:
                if words[0] == "*I":
                    pin = "%s/%s" % (instance, resolve(words[1], block_names))
                    conn.append(["*I", pin] + words[2:])
                    rename[words[1]] = pin
                    inner_own.add(words[1])

            def inner_node(node, inner=inner, rename=rename, offset=offset):
                if node in rename:
                    return rename[node]
                base, _, index = node.partition(":")
                if base != inner["name"] or not index.isdigit():
                    raise CannotRun("%s: node %s of net %s is not its own" % (block_path, node, inner["name"]))
                return "%s:%d" % (name, offset + 1 + int(index))

            for words in inner["cap"]:
                node = words[1] if len(words) == 3 or words[1] in inner_own or words[1].startswith(inner["name"] + ":") \
                    else words[2]
                key = inner_node(node)
                caps[key] = caps.get(key, 0.0) + float(words[-1])
            for words in inner["res"]:
                resistors.append((inner_node(words[1]), inner_node(words[2]), words[3]))
        if not node_of:
            continue

        def top_node(node):
            pin = resolve(node, top_names)
            return node_of.get(pin, pin)

        for words in net["cap"]:
            node = words[1] if len(words) == 3 or words[1] in own or words[1].startswith(net["name"] + ":") \
                else words[2]
            key = top_node(node)
            caps[key] = caps.get(key, 0.0) + float(words[-1])
        for words in net["res"]:
            resistors.append((top_node(words[1]), top_node(words[2]), words[3]))
        joined.append((name, total, conn, caps, resistors))

    with open(out_path, "w") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n*DATE "%s"\n*VENDOR "%s"\n*PROGRAM "%s"\n*VERSION "1"\n' % (
            top_header["*DESIGN"].strip('"'), time.strftime("%H:%M:%S %A %B %d, %Y"), "flat timing", "timing_runs.py"))
        handle.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER %s\n*DELIMITER %s\n*BUS_DELIMITER []\n'
                     % (top_header["*DIVIDER"], top_header["*DELIMITER"]))
        handle.write("*T_UNIT %s\n*C_UNIT %s\n*R_UNIT %s\n*L_UNIT 1 HENRY\n" % (
            top_header["*T_UNIT"], top_header["*C_UNIT"], top_header["*R_UNIT"]))
        for name, total, conn, caps, resistors in joined:
            handle.write("\n*D_NET %s %g\n*CONN\n" % (name, total))
            for words in conn:
                handle.write(" ".join(words) + "\n")
            handle.write("*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                handle.write("%d %s %g\n" % (number, node, value))
            handle.write("*RES\n")
            for number, (first, second, value) in enumerate(resistors, 1):
                handle.write("%d %s %s %s\n" % (number, first, second, value))
            handle.write("*END\n")
    return len(joined), missing


def signed(value):
    return "%+.1f" % value
