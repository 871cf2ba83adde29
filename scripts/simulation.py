# Simulation runs of the check scripts

import glob
import os
import re
import signal
import subprocess
import threading
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATOR = os.path.join(PROJECT, "tools", "sim_run.sh")
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MACRO_MODELS = os.path.join(PROJECT, "sim", "macros")
THREADS = 2


class CannotRun(Exception):
    pass


def progress(text):
    print(text, flush=True)


# The kit's cell models are written for RVT. The LVT and SLVT cells have the same functions, so copies with their
# names are written into the work folder.
def cell_models(work):
    kit_files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if not kit_files:
        raise CannotRun("no cell models in %s" % KIT_MODELS)
    files = list(kit_files)
    cells = set()
    os.makedirs(os.path.join(work, "cells"), exist_ok=True)
    for path in kit_files:
        text = open(path).read()
        cells.update(re.findall(r"^module\s+(\w+)", text, re.M))
        for suffix, vt in (("L", "LVT"), ("SL", "SLVT")):
            renamed = re.sub(r"(_ASAP7_75t_)R\b", r"\g<1>" + suffix, text)
            copy = os.path.join(work, "cells", os.path.basename(path).replace("_RVT_", "_%s_" % vt))
            with open(copy, "w") as handle:
                handle.write(renamed)
            files.append(copy)
            cells.update(re.findall(r"^module\s+(\w+)", renamed, re.M))
    return files, cells


# Masters that a module of a netlist instantiates
def netlist_masters(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(module), text, re.M | re.S)
    if not match:
        raise CannotRun("%s holds no module %s" % (path, module))
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", match.group(0), re.M))
    return masters - {"module", "input", "output", "wire", "assign", "inout", "reg"}


def macro_models():
    files = sorted(glob.glob(os.path.join(MACRO_MODELS, "*.v")))
    if not files:
        raise CannotRun("no macro models in %s" % MACRO_MODELS)
    return files, {os.path.splitext(os.path.basename(path))[0] for path in files}


# Run a bench, echo the lines that start with one of the prefixes, and return the exit status and the log's lines
def run(work, top, files, plusargs=(), gates=False, echo=(), timeout=600):
    missing = [path for path in files if not path.startswith("+") and not os.path.isfile(path)]
    if missing:
        raise CannotRun("missing source %s" % missing[0])
    if not os.access(SIMULATOR, os.X_OK):
        raise CannotRun("%s is missing" % SIMULATOR)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    environment = dict(os.environ, SIM_TOP=top, SIM_FILES=file_list, SIM_GATES="1" if gates else "0",
                       SIM_THREADS=str(THREADS))
    log_path = os.path.join(work, "sim.log")
    progress("Simulating %s, log in %s" % (top, log_path))

    started = time.time()
    lines = []
    expired = []
    with open(log_path, "w") as log:
        process = subprocess.Popen([SIMULATOR] + list(plusargs), cwd=work, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)

        # Stop the run's whole process group, whether it goes quiet or talks past its time
        def stop():
            expired.append(True)
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if any(line.startswith(prefix) for prefix in echo):
                    progress("  " + line.rstrip())
            status = process.wait()
        finally:
            watchdog.cancel()
    if expired:
        raise CannotRun("the simulation ran past %d s" % timeout)
    return status, lines, time.time() - started


def error_lines(lines, count=5):
    return [line for line in lines if re.search(r"\b(error|fatal)\b", line, re.I) and not line.startswith("xcheck")][:count]
