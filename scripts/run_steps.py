"""Runs the CI steps, logs each under build/ci/, and ends with the count of passed and failed steps."""

import os
import subprocess
import sys
import threading
import time
from pathlib import Path

# The mutant proofs stop at a wall-clock limit, so the function checks run first and alone, with every
# core, and the flow lanes start once they have ended. A loaded machine then cannot turn a proof into a
# survivor.
FUNCTION_CORES = len(os.sched_getaffinity(0))
FIRST_LANE = "function"

# STEPS
# Steps of one lane run in order. The other lanes run side by side after the first, and a lane may wait
# for the first command of a step in another lane: the top is placed on the partition's placed database,
# so it starts once the partition is placed and does not wait for the partition's own checks.
STEPS = [
    ("model tests", ["python3 -m pytest -q model"], "function", None),
    ("partition function", [f"signoff run signoff/urpf_lookup.toml --only lock,design,bench,coverage,mutants "
                            f"-j {FUNCTION_CORES} --out build/ci/so_lookup"], "function", None),
    ("top function", [f"signoff run signoff/urpf_top.toml --only lock,design,bench,coverage,mutants "
                      f"-j {FUNCTION_CORES} --out build/ci/so_top"], "function", None),
    ("top zeroing with 128 interfaces", ["make bench-if128"], "function", None),
    ("partition placement", ["make place", "make ci-place"], "partition", None),
    ("partition floorplan targets", ["make check-floorplan"], "partition", None),
    ("partition early", ["make early-lookup"], "partition", None),
    ("top early", ["make early-top TOP_PARTITION_FROM=placed"], "top", "partition placement"),
    ("top floorplan targets", ["make check-floorplan-top TOP_PARTITION_FROM=placed"], "top", None),
]


class Step:
    def __init__(self, name, commands, lane, after):
        self.name = name
        self.commands = commands
        self.lane = lane
        self.after = after
        self.first_done = threading.Event()
        self.first_passed = False
        self.done = threading.Event()
        self.lines = []
        self.passed = False


def run_step(step, log_folder):
    log = log_folder / (step.name.replace(" ", "_") + ".log")
    command = " && ".join(step.commands)
    start = time.time()
    code = None
    try:
        with log.open("w") as out:
            for index, part in enumerate(step.commands):
                code = subprocess.run(part, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
                if index == 0:
                    step.first_passed = code == 0
                    step.first_done.set()
                if code != 0:
                    break
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
    except Exception as error:
        code = code or "none"
        tail = [f"runner error: {error}"]
    seconds = time.time() - start
    step.passed = code == 0
    if step.passed:
        step.lines.append(f"PASS {step.name} ({seconds:.0f} s): {command}")
    else:
        step.lines.append(f"FAIL {step.name} ({seconds:.0f} s, exit {code}): {command}")
    step.lines += [f"    {line}" for line in tail]


def run_lane(steps, chosen, lane_done, log_folder):
    try:
        if steps[0].lane != FIRST_LANE and FIRST_LANE in lane_done:
            lane_done[FIRST_LANE].wait()
        for step in steps:
            waited = chosen.get(step.after)
            if waited:
                waited.first_done.wait()
                # A partition that could not be placed is retried by its lane's later steps, so wait for them
                if not waited.first_passed:
                    lane_done[waited.lane].wait()
            run_step(step, log_folder)
            step.first_done.set()
            step.done.set()
    finally:
        for step in steps:
            step.first_done.set()
            step.done.set()
        lane_done[steps[0].lane].set()


def main():
    log_folder = Path("build/ci")
    log_folder.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:]
    steps = [Step(*entry) for entry in STEPS if not names or entry[0] in names]
    chosen = {step.name: step for step in steps}
    lanes = {}
    for step in steps:
        lanes.setdefault(step.lane, []).append(step)
    lane_done = {lane: threading.Event() for lane in lanes}
    for lane_steps in lanes.values():
        threading.Thread(target=run_lane, args=(lane_steps, chosen, lane_done, log_folder), daemon=True).start()

    # Results in the order of the table, each as soon as it and all before it have ended
    passed, failed = 0, 0
    for step in steps:
        step.done.wait()
        if not step.lines:
            step.lines.append(f"FAIL {step.name}: the runner gave no result")
        print("\n".join(step.lines))
        sys.stdout.flush()
        if step.passed:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
