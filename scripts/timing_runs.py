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
    figures = {"slack": {}, "registers": {}, "groups": {}}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "time_scale":
            figures["scale_ps"] = float(words[1]) / 1e-12
        elif words[0] == "unannotated_drivers":
            figures["unannotated"] = int(words[1])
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
    scale = figures["scale_ps"]
    figures["slack"] = {side: (wns * scale, tns * scale, count) for side, (wns, tns, count) in figures["slack"].items()}
    return figures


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


def signed(value):
    return "%+.1f" % value
