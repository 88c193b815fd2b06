#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
THREADS = 4
MACROS = ["fakeram7_256x32", "fakeram_256x64", "fakeram7_64x256", "fakeram7_2048x39", "fakeregfile_64x64"]
PARTITIONS = [f"gen_port[{port}].u_lookup" for port in range(4)]

# The port budgets of both levels count from the mean clock arrival at each level's registers, so a partition
# copy's mean may lie from the top's own mean by no more than signoff allows a port register on ASAP7
BOUNDARY_OFFSET_PS = 30.0

# Netlists that replace signoff's, by level
NETLISTS = {}

# Setup at the slow corner and hold at every corner, each mode, one corner and one side in each session. Hold
# is read at SS and TT too, since the partition's SS and TT timing views carry the late clock-to-output arcs
# (only its FF view carries the early ones), so the top's sign-off can't judge hold at those corners.
SESSIONS = [(mode, corner, side) for mode in ("func", "shift")
            for corner, side in (("SS", "max"), ("SS", "min"), ("TT", "min"), ("FF", "min"))]

LEVELS = {
    "lookup": {"module": "urpf_lookup", "signoff": "build/signoff_lookup_full",
               "odb": "build/urpf_lookup/results/asap7/urpf_lookup/base/6_final.odb"},
    "top": {"module": "urpf_top", "signoff": "build/signoff_top_full",
            "odb": "build/urpf_top/results/asap7/urpf_top/base/6_final.odb"},
}

SESSION = r"""
foreach library {@LIBRARIES@} { read_liberty $library }
foreach netlist {@NETLISTS@} { read_verilog $netlist }
link_design @MODULE@

# PARASITICS
# Each partition copy reads the partition's own extraction under its instance path
foreach {path spef} {@SPEFS@} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if { $path eq "" } { read_spef $spef } else { read_spef -path $path $spef }
  sta::set_path_divider /
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
foreach {name value} {@VARS@} { set ::env($name) $value }
foreach sdc {@SDC@} { read_sdc $sdc }
set_propagated_clock [all_clocks]

# The partition's SDC derates its SRAMs, whose views are typical only, and the top's SDC can't name them
set partition_macros [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_64x256}]
if { "@LEVEL@" eq "top" } {
  set_timing_derate -cell_delay -early 0.90 $partition_macros
  set_timing_derate -cell_delay -late 1.10 $partition_macros
  set_timing_derate -cell_check -early 1.10 $partition_macros
  set_timing_derate -cell_check -late 1.10 $partition_macros
}

# RESULTS
report_checks -path_delay @SIDE@ -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > @FOLDER@/paths_@TAG@.rpt
set slack [sta::worst_slack_cmd @SIDE@]
set total [sta::total_negative_slack_cmd @SIDE@]
set count 0
foreach end [sta::find_timing_paths -path_delay @SIDE@ -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] { incr count }
# CLOCK ARRIVALS
# Each register's latency, midway between early and late, by clock and by level (a partition copy or the top)
foreach {clock pins} [::clock_arrival::latencies] {
  set groups {}
  foreach {pin corners} $pins {
    set name [get_full_name $pin]
    set group [expr { [regexp {^(gen_port\[\d\]\.u_lookup)/} $name -> copy] ? $copy : "own" }]
    dict lappend groups $group [expr { [lindex $corners 1] * 1e12 }]
  }
  foreach {group values} $groups {
    set values [lsort -real $values]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "CLOCK %s %s %d %.1f %.1f %.1f" $clock $group [llength $values] [lindex $values 0] [lindex $values end] $mean]
  }
}

puts [format "RESULT @MODE@ @CORNER@ @SIDE@ wns_ps %.1f tns_ps %.1f failing %d" [expr { $slack * 1e12 }] [expr { $total * 1e12 }] $count]
"""


class Missing(Exception):
    pass


def fail(text):
    raise Missing(text)


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Signoff's netlist and extraction, which must be of the database that stands in the build now
def level_inputs(level, corner):
    spec = LEVELS[level]
    folder = ROOT / spec["signoff"]
    report = folder / "report.json"
    netlist = folder / "layout/final.v"
    spef = folder / f"parasitics/{corner}.spef"
    odb = ROOT / spec["odb"]
    for path in (report, netlist, spef, odb):
        if not path.is_file():
            fail(f"no {path}")
    recorded = json.loads(report.read_text())["inputs"].get(spec["odb"])
    if recorded != sha256(odb):
        fail(f"{report} was run on another {spec['odb']}")
    return Path(NETLISTS.get(level, netlist)), spef


# Run-time copies of the kit's sequential views without the clock gate's conditions on its clock arcs, as
# signoff reads them: with the conditions OpenSTA passes no edge through a gate whose ENA or SE is held high.
def libraries(corner, tag, folder):
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")):
            suffix = "lib" if group == "SEQ" else "lib.gz"
            found.append(KIT_LIB / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.{suffix}")
    for path in found:
        if not path.is_file():
            fail(f"no {path}")
    result = []
    for path in found:
        if "_SEQ_" in path.name:
            text = path.read_text()
            copy = folder / f"{tag}_{path.name}"
            copy.write_text(re.sub(r'when : "\(ENA\) \+ \(!ENA \* SE\)";', "", text))
            result.append(copy)
        else:
            result.append(path)
    for macro in MACROS:
        path = KIT_LIB / f"{macro}.lib"
        if not path.is_file():
            fail(f"no {path}")
        result.append(path)
    return result


def run_session(level, mode, corner, side, folder):
    try:
        return session(level, mode, corner, side, folder)
    except Missing as error:
        return f"FAIL {mode} {corner} {check_name(side)}: {error}"


def check_name(side):
    return "setup" if side == "max" else "hold"


def session(level, mode, corner, side, folder):
    module = LEVELS[level]["module"]
    netlists, spefs = [], []
    if level == "top":
        partition_netlist, partition_spef = level_inputs("lookup", corner)
        netlists.append(partition_netlist)
        for path in PARTITIONS:
            spefs += [path, partition_spef]
    netlist, spef = level_inputs(level, corner)
    netlists.append(netlist)
    spefs = ["", spef] + spefs
    role = "slow" if side == "max" else "fast"
    check = check_name(side)
    tag = f"{mode}_{corner}_{check}"
    text = SESSION.replace("@LIBRARIES@", " ".join(str(path) for path in libraries(corner, tag, folder)))
    text = text.replace("@NETLISTS@", " ".join(str(path) for path in netlists)).replace("@MODULE@", module)
    text = text.replace("@SPEFS@", " ".join("{" + str(item) + "}" for item in spefs))
    text = text.replace("@VARS@", f"SIGNOFF_MODE {mode} SIGNOFF_CORNER {corner} SIGNOFF_ROLE {role}")
    text = text.replace("@SDC@", str(ROOT / f"constraints/{module}.{mode}.sdc")).replace("@LEVEL@", level)
    text = text.replace("@SIDE@", side).replace("@MODE@", mode).replace("@CORNER@", corner).replace("@FOLDER@", str(folder))
    text = text.replace("@TAG@", tag)
    script = folder / f"{tag}.tcl"
    script.write_text(text)
    log = folder / f"{tag}.log"
    with log.open("w") as out:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=out, stderr=subprocess.STDOUT,
                              cwd=ROOT, timeout=3600)
    output = log.read_text(errors="replace")
    results = re.findall(r"^RESULT (\S+) (\S+) (\S+) wns_ps (\S+) tns_ps (\S+) failing (\d+)$", output, re.M)
    problems = re.findall(r"^(?:Error.*|Warning[^:]*:.*(?:not found|black box|no liberty|unannotated|not annotated).*)$", output, re.M)
    if done.returncode != 0 or len(results) != 1:
        return f"FAIL {mode} {corner} {check}: sta stopped (exit {done.returncode}), see {log}"
    if problems:
        return f"FAIL {mode} {corner} {check}: {problems[0]}, see {log}"
    _, _, _, wns, tns, failing = results[0]
    good = float(wns) >= 0
    lines = [f"{'PASS' if good else 'FAIL'} {mode} {corner} {check}: WNS {float(wns):.1f} ps, TNS {float(tns):.1f} ps, {failing} failing endpoints"]
    # Clock arrivals once a corner: SS from its setup session
    if mode == "func" and (corner, side) != ("SS", "min"):
        lines += clock_lines(output, corner, log)
    return "\n".join(lines)


# Insertion delay and spread of each clock over all registers of the flat design, and each partition copy's
# mean arrival against the top's own
def clock_lines(output, corner, log):
    groups = {}
    for clock, group, count, low, high, mean in re.findall(r"^CLOCK (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$", output, re.M):
        groups.setdefault(clock, {})[group] = (int(count), float(low), float(high), float(mean))
    if "clk" not in groups:
        return [f"FAIL clocks {corner}: no clk arrivals in {log}"]
    lines = []
    for clock, found in sorted(groups.items()):
        low = min(item[1] for item in found.values())
        high = max(item[2] for item in found.values())
        count = sum(item[0] for item in found.values())
        lines.append(f"INFO clock {clock} {corner}: {count} registers, insertion {low:.1f} to {high:.1f} ps, spread {high - low:.1f} ps")
        if "own" not in found:
            lines.append(f"FAIL clock {clock} {corner}: no register of the level's own")
            continue
        own = found["own"][3]
        for group, (number, first, last, mean) in sorted(found.items()):
            if group == "own":
                continue
            offset = mean - own
            good = abs(offset) <= BOUNDARY_OFFSET_PS
            lines.append(f"{'PASS' if good else 'FAIL'} clock {clock} {corner}: {group} mean {mean:.1f} ps, "
                         f"{offset:+.1f} ps from the top's {own:.1f} ps, limit {BOUNDARY_OFFSET_PS:.0f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--folder", default=str(ROOT / "build/own/flat_timing"))
    parser.add_argument("--lookup-netlist", help="partition netlist in place of signoff's")
    arguments = parser.parse_args()
    if arguments.lookup_netlist:
        NETLISTS["lookup"] = Path(arguments.lookup_netlist).absolute()
    folder = Path(arguments.folder).resolve() / arguments.level
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").unlink(missing_ok=True)

    with ThreadPoolExecutor(THREADS) as pool:
        lines = list(pool.map(lambda session: run_session(arguments.level, *session, folder), SESSIONS))
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    lines = "\n".join(lines).splitlines()
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{arguments.level}: {failed} of {len(lines)} lines failed, report in {folder / 'report.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
