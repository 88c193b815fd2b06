"""Runs the CI steps in order, logs each under build/ci/, and ends with the count of passed and failed steps."""

import subprocess
import sys
import time
from pathlib import Path

STEPS = [
    ("model tests", "python3 -m pytest -q model"),
    ("partition function", "signoff run signoff/urpf_lookup.toml --only lock,design,bench,coverage,mutants --out build/ci/so_lookup"),
    ("top function", "signoff run signoff/urpf_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so_top"),
    ("partition placement", "make ci-place"),
    ("partition floorplan targets", "make check-floorplan"),
    ("partition early", "make early-lookup"),
    ("top early", "make early-top TOP_PARTITION_FROM=placed"),
    ("top floorplan targets", "make check-floorplan-top TOP_PARTITION_FROM=placed"),
]


def main():
    log_folder = Path("build/ci")
    log_folder.mkdir(parents=True, exist_ok=True)
    chosen = sys.argv[1:]
    passed, failed = 0, 0
    for name, command in STEPS:
        if chosen and name not in chosen:
            continue
        log = log_folder / (name.replace(" ", "_") + ".log")
        start = time.time()
        with log.open("w") as out:
            done = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        if done.returncode == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s): {command}")
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.0f} s, exit {done.returncode}): {command}")
        for line in tail:
            print(f"    {line}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
