#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Targets from the requirements and the plan, Power
SLVT_LIMIT_PCT = 28.0
IR_LIMIT_PCT = {"lookup": 1.0, "top": 2.0}
IR_TOTAL_PCT = 3.0

# Release 1.1: hold buffers over every repair stage, at most the partition's goal and the top's count in 1.0
HOLD_BUFFER_LIMIT = {"lookup": 800, "top": 3650}

LEVELS = {
    "lookup": {"results": "build/urpf_lookup/results/asap7/urpf_lookup/base",
               "reports": "build/urpf_lookup/reports/asap7/urpf_lookup/base",
               "config": "flow/urpf_lookup/config.mk", "signoff": "build/signoff_lookup_full"},
    "top": {"results": "build/urpf_top/results/asap7/urpf_top/base",
            "reports": "build/urpf_top/reports/asap7/urpf_top/base",
            "config": "flow/urpf_top/config.mk", "signoff": "build/signoff_top_full"},
}

# Cells by master and name on the final database. Fill, tap and decap cells (no signal pin) and macros are not
# counted.
COUNT = r"""
read_db $::env(OWN_ODB)
set out [open $::env(OWN_COUNTS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } { set signal 1 }
  }
  if { $signal } { puts $out "[$master getName] [$inst getName]" }
}
close $out
"""


class Checker:
    def __init__(self):
        self.lines = []

    def check(self, condition, text):
        self.lines.append(f"{'PASS' if condition else 'FAIL'} {text}")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def cell_counts(checker, level, odb):
    if not odb.is_file():
        checker.check(False, f"{level} SLVT share: no {odb}")
        checker.check(False, f"{level} hold buffers: no {odb}")
        return
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "count.tcl"
        counts = Path(folder) / "masters.txt"
        script.write_text(COUNT)
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                              env={**os.environ, "OWN_ODB": str(odb), "OWN_COUNTS": str(counts)}, timeout=900)
        cells = [line.split() for line in counts.read_text().splitlines()] if counts.is_file() else []
    if done.returncode != 0 or not cells or any(len(cell) != 2 for cell in cells):
        checker.check(False, f"{level} SLVT share: openroad could not count the cells of {odb}")
        checker.check(False, f"{level} hold buffers: openroad could not count the cells of {odb}")
        return
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master, _ in cells)
    share = 100.0 * slvt / len(cells)
    checker.check(share <= SLVT_LIMIT_PCT, f"{level} SLVT share: {slvt} of {len(cells)} cells, {share:.1f}%, limit {SLVT_LIMIT_PCT:.0f}%")

    # The resizer names every hold buffer hold<N>, at each stage that repairs hold
    hold = sum(name.startswith("hold") and name[4:].isdigit() for _, name in cells)
    checker.check(hold <= HOLD_BUFFER_LIMIT[level], f"{level} hold buffers: {hold} of {len(cells)} cells, "
                  f"limit {HOLD_BUFFER_LIMIT[level]}")


# The floorplan checks of CI cover utilization at the floorplan, outlines, channels, pin sides and the south order.
# They read the placed database, since repair later puts buffers on the chains that they follow.
def floorplan(checker, level, odb, folder):
    spec = LEVELS[level]
    if level == "lookup":
        reports = folder / "floorplan_lookup"
        reports.mkdir(parents=True, exist_ok=True)
        size = ROOT / spec["reports"] / "floorplan_size.txt"
        if not size.is_file():
            checker.check(False, f"{level} floorplan: no {size}")
            return
        (reports / "floorplan_size.txt").write_text(size.read_text())
        command = ["python3", str(ROOT / "scripts/check_floorplan.py"), "--odb", str(odb), "--config", str(ROOT / spec["config"]),
                   "--reports", str(reports)]
        report = reports / "check_floorplan.txt"
    else:
        report = folder / "check_floorplan_top.txt"
        command = ["python3", str(ROOT / "scripts/check_floorplan_top.py"), "--odb", str(odb), "--config", str(ROOT / spec["config"]),
                   "--limits", str(ROOT / "signoff/urpf_top.limits.toml"), "--report", str(report)]
    if not odb.is_file():
        checker.check(False, f"{level} floorplan: no {odb}")
        return
    report.unlink(missing_ok=True)
    done = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=1800)
    lines = report.read_text().splitlines() if report.is_file() else []
    failed = [line for line in lines if not line.startswith("PASS")]
    summary = f"{len(lines) - len(failed)} of {len(lines)} items pass, report in {report}"
    checker.check(done.returncode == 0 and lines and not failed, f"{level} floorplan targets: {summary}")
    for line in failed[:10]:
        checker.lines.append(f"    {line}")


# Each level's drop is signoff's figure, on the database that stands in the build now. The levels' drops add.
def ir_drop(checker, odbs):
    total = 0.0
    for level, spec in LEVELS.items():
        report = ROOT / spec["signoff"] / "report.json"
        if not report.is_file():
            checker.check(False, f"{level} IR drop: no {report}")
            total = None
            continue
        facts = json.loads(report.read_text())
        odb = spec["results"] + "/6_final.odb"
        figure = facts.get("figures", {}).get("ir_drop_pct")
        if facts.get("inputs", {}).get(odb) != (sha256(odbs[level]) if odbs[level].is_file() else "missing"):
            checker.check(False, f"{level} IR drop: {report} was not run on {odbs[level]}")
            total = None
            continue
        if figure is None:
            checker.check(False, f"{level} IR drop: no ir_drop_pct in {report}")
            total = None
            continue
        checker.check(figure <= IR_LIMIT_PCT[level], f"{level} IR drop: {figure:.3f}%, share {IR_LIMIT_PCT[level]:.1f}%")
        if total is not None:
            total += figure
    if total is not None:
        checker.check(total <= IR_TOTAL_PCT, f"IR drop of both levels: {total:.3f}%, limit {IR_TOTAL_PCT:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lookup-odb", default=str(ROOT / LEVELS["lookup"]["results"] / "6_final.odb"))
    parser.add_argument("--top-odb", default=str(ROOT / LEVELS["top"]["results"] / "6_final.odb"))
    parser.add_argument("--lookup-placed", default=str(ROOT / LEVELS["lookup"]["results"] / "3_place.odb"))
    parser.add_argument("--top-placed", default=str(ROOT / LEVELS["top"]["results"] / "3_place.odb"))
    parser.add_argument("--folder", default=str(ROOT / "build/own/targets"))
    arguments = parser.parse_args()
    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").unlink(missing_ok=True)
    odbs = {"lookup": Path(arguments.lookup_odb).absolute(), "top": Path(arguments.top_odb).absolute()}

    placed = {"lookup": Path(arguments.lookup_placed).absolute(), "top": Path(arguments.top_placed).absolute()}

    checker = Checker()
    for level, odb in odbs.items():
        cell_counts(checker, level, odb)
        floorplan(checker, level, placed[level], folder)
    ir_drop(checker, odbs)

    (folder / "report.txt").write_text("\n".join(checker.lines) + "\n")
    for line in checker.lines:
        print(line)
    failed = sum(line.startswith("FAIL") for line in checker.lines)
    print(f"{failed} of {sum(not line.startswith(' ') for line in checker.lines)} targets missed, report in {folder / 'report.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
