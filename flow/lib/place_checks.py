import argparse
import subprocess
import sys
from pathlib import Path

SESSION = """\
source {vars}
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {odb}
source $::env(PLATFORM_DIR)/setRC.tcl
source {library}
{edit}
set out [open {result} w]
{gates}
ck_constraints $out {sdc} {folder}
ck_setup $out {folder}
{layout}
ck_timing $out {folder}
puts $out "END"
close $out
"""


def run_session(arguments, sdc, layout):
    folder = Path(arguments.folder) / Path(sdc).stem
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / "result.txt"
    if result.exists():
        result.unlink()
    edit = f"source {Path(arguments.edit).resolve()}" if arguments.edit else ""
    layout_checks = f"ck_macros $out\nck_supplies $out {folder}\nck_cells $out" if layout else ""
    script = folder / "session.tcl"
    script.write_text(SESSION.format(vars=arguments.vars, odb=arguments.odb, library=arguments.library,
                                     edit=edit, result=result, sdc=Path(sdc).resolve(), folder=folder,
                                     layout=layout_checks,
                                     gates="ck_free_clock_gates $out" if "shift" in Path(sdc).name else ""))
    log = folder / "session.log"
    with log.open("w") as stream:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "8", "-exit", str(script)],
                              stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    lines = result.read_text().splitlines() if result.exists() else []
    if done.returncode != 0 or not lines or lines[-1] != "END":
        lines.append(f"FAIL session {Path(sdc).name} ended early (exit {done.returncode}), see {log}")
    else:
        lines = lines[:-1]
    return [f"{Path(sdc).name}: {line}" for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--vars", required=True, help="ORFS vars.tcl of the block")
    parser.add_argument("--library", required=True, help="flow/lib/checks.tcl")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--edit", help="Tcl applied to the database before the checks, for planted faults")
    arguments = parser.parse_args()

    lines = []
    for index, sdc in enumerate(arguments.sdc):
        lines += run_session(arguments, sdc, layout=index == 0)
    report = Path(arguments.folder) / "place_checks.txt"
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    failed = [line for line in lines if ": FAIL " in line]
    print(f"{len(failed)} failed, report in {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
