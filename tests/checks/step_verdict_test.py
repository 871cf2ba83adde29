#!/usr/bin/env python3
# Step runner and verdict of the release run on good and broken steps

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RUN_STEP = os.path.join(ROOT, "scripts", "run_step")
VERDICT = os.path.join(ROOT, "scripts", "step_verdict")


def run(command):
    return subprocess.run(command, capture_output=True, text=True).returncode


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as step_dir:
        # Run one passing and one failing step
        cases = [
            ("runner passes a passing step", run([RUN_STEP, "good", step_dir, "true"]) == 0),
            ("runner fails a failing step", run([RUN_STEP, "bad", step_dir, "false"]) != 0),
            ("runner fails a missing command", run([RUN_STEP, "gone", step_dir, "/nonexistent/command"]) != 0),
        ]

        # Judge sets of steps
        with open(os.path.join(step_dir, "garbled.status"), "w") as status:
            status.write("PASSED soon\n")
        cases += [
            ("verdict passes passing steps", run([VERDICT, step_dir, "good"]) == 0),
            ("verdict fails a failed step", run([VERDICT, step_dir, "good", "bad"]) != 0),
            ("verdict fails a step that did not run", run([VERDICT, step_dir, "good", "never"]) != 0),
            ("verdict fails an unreadable status", run([VERDICT, step_dir, "good", "garbled"]) != 0),
        ]

    for name, held in cases:
        print("%-45s %s" % (name, "ok" if held else "WRONG"))
        failures += not held
    print("step checks: %d of %d cases as expected" % (len(cases) - failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
