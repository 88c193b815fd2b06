#!/usr/bin/env python3
"""Input checks of a level's timing views against flat timing with the 5% derate, by port group and corner."""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "own"))
import flat_timing  # noqa: E402

ROOT = flat_timing.ROOT
THREADS = 4

# Setup is judged at SS and hold at every corner, in the functional mode
CHECKS = [("SS", "max"), ("SS", "min"), ("TT", "min"), ("FF", "min")]

VIEWS = {"lookup": "build/urpf_lookup/views/urpf_lookup_{corner}.lib",
         "top": "build/urpf_top/views/urpf_top_{corner}.lib"}

# Inputs timed from ring_clk; every other data input is timed from clk
RING_INPUTS = {"top": ["ring_rst_n", "ring_id[*]", "ring_in_valid", "ring_in_data[*]", "scan_in[23]"], "lookup": []}
CLOCK_PORTS = {"clk", "ring_clk"}

# Both sessions time the block alone from its clock ports at time 0 and its inputs at 0 ps from them, so
# the two read the same checks and differ only in how the block is modelled
CONSTRAINTS = r"""
create_clock -name clk -period 1000 [get_ports clk]
if { [llength [get_ports -quiet ring_clk]] } { create_clock -name ring_clk -period 5000 [get_ports ring_clk] }
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set ring_inputs [get_ports -quiet {@RING@}]
set ring_names {}
foreach port $ring_inputs { lappend ring_names [get_full_name $port] }
set clk_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in {clk ring_clk scan_en} || $name in $ring_names } { continue }
  lappend clk_inputs $port
}
set_input_delay -clock clk 0 $clk_inputs
if { [llength $ring_inputs] } { set_input_delay -clock ring_clk 0 $ring_inputs }
set_false_path -from [get_clocks clk] -to [get_clocks -quiet ring_clk]
set_false_path -from [get_clocks -quiet ring_clk] -to [get_clocks clk]

# The memories keep their 10% in both sessions, as in the views
set macro_cells [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeram7_64x256 */fakeram7_2048x39 */fakeregfile_64x64}]
proc apply_derate { early late } {
  set_timing_derate -early $early
  set_timing_derate -late $late
  if { [llength $::macro_cells] } {
    set_timing_derate -cell_delay -early 0.90 $::macro_cells
    set_timing_derate -cell_delay -late 1.10 $::macro_cells
    set_timing_derate -cell_check -early 1.10 $::macro_cells
    set_timing_derate -cell_check -late 1.10 $::macro_cells
  }
}

# RESULTS
# The worst slack from each group of inputs, with and without the 5% derate
foreach {derate early late} {derated 0.95 1.05 plain 1.0 1.0} {
  apply_derate $early $late
  foreach {group ports} {@GROUPS@} {
    sta::redirect_string_begin
    report_checks -from [get_ports $ports] -path_delay @SIDE@ -group_path_count 1 -digits 2
    set text [sta::redirect_string_end]
    if { [regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] } {
      puts "GROUP $derate $group $slack"
    } elseif { [regexp {No paths found} $text] } {
      puts "GROUP $derate $group none"
    } else {
      puts "GROUP $derate $group unparsed"
    }
  }
}
puts "DONE"
"""

# The flat session reads the design as the flat timing check does, up to its constraints
FLAT = flat_timing.SESSION.split("# CONSTRAINTS")[0]
if FLAT == flat_timing.SESSION:
    sys.exit("view_margin: no constraints section in the flat timing session")

VIEW = r"""
read_liberty @VIEW@
read_verilog @WRAPPER@
link_design view_parent
"""


class Missing(Exception):
    pass


# Input ports of the level's netlist, with their widths
def input_ports(netlist, module):
    text = netlist.read_text(errors="replace")
    found = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.M | re.S)
    if not found:
        raise Missing(f"no module {module} in {netlist}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", found.group(0), re.M):
        ports.append((direction, width.strip(), name))
    if not ports:
        raise Missing(f"no ports in module {module} of {netlist}")
    return ports


# One group for each input bus or scalar, the ring chain's scan input apart from the clk chains
def port_groups(ports, level):
    groups = {}
    for direction, width, name in ports:
        if direction != "input" or name in CLOCK_PORTS or name == "scan_en":
            continue
        if name == "scan_in" and level == "top":
            groups["scan_in clk chains"] = "scan_in[0] " + " ".join(f"scan_in[{bit}]" for bit in range(1, 23))
            groups["scan_in[23]"] = "scan_in[23]"
        else:
            groups[name] = f"{name}[*]" if width else name
    return groups


def wrapper(ports, module, path):
    names = [name for _, _, name in ports]
    lines = [f"module view_parent({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def session(kind, level, corner, side, groups, folder, wrapper_path):
    module = flat_timing.LEVELS[level]["module"]
    check = "setup" if side == "max" else "hold"
    tag = f"{kind}_{corner}_{check}"
    if kind == "flat":
        netlists, spefs = [], []
        if level == "top":
            partition_netlist, partition_spef = flat_timing.level_inputs("lookup", corner)
            netlists.append(partition_netlist)
            for path in flat_timing.PARTITIONS:
                spefs += [path, partition_spef]
        netlist, spef = flat_timing.level_inputs(level, corner)
        netlists.append(netlist)
        spefs = ["", spef] + spefs
        libraries = flat_timing.libraries(corner, tag, folder)
        text = FLAT.replace("@LIBRARIES@", " ".join(str(path) for path in libraries))
        text = text.replace("@NETLISTS@", " ".join(str(path) for path in netlists)).replace("@MODULE@", module)
        text = text.replace("@SPEFS@", " ".join("{" + str(item) + "}" for item in spefs))
    else:
        view = ROOT / VIEWS[level].format(corner=corner)
        if not view.is_file():
            raise Missing(f"no {view}")
        text = VIEW.replace("@VIEW@", str(view)).replace("@WRAPPER@", str(wrapper_path))
    group_text = " ".join(f"{{{name}}} {{{ports}}}" for name, ports in groups.items())
    text += CONSTRAINTS.replace("@RING@", " ".join(RING_INPUTS[level])).replace("@GROUPS@", group_text)
    text = text.replace("@SIDE@", side)
    script = folder / f"{tag}.tcl"
    script.write_text(text)
    log = folder / f"{tag}.log"
    with log.open("w") as out:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=out, stderr=subprocess.STDOUT,
                              cwd=ROOT, timeout=3600)
    output = log.read_text(errors="replace")
    problems = re.findall(r"^(?:Error.*|Warning[^:]*:.*(?:not found|black box|no liberty|unannotated|not annotated).*)$", output, re.M)
    if done.returncode != 0 or "\nDONE" not in output:
        raise Missing(f"sta stopped (exit {done.returncode}), see {log}")
    if problems:
        raise Missing(f"{problems[0]}, see {log}")
    results = {}
    for derate, group, value in re.findall(r"^GROUP (\S+) (.+) (\S+)$", output, re.M):
        if value == "unparsed":
            raise Missing(f"unparsed report for {group} ({derate}), see {log}")
        results[(derate, group)] = None if value == "none" else float(value)
    return results


def run(level, corner, side, groups, folder, wrapper_path):
    check = "setup" if side == "max" else "hold"
    try:
        flat = session("flat", level, corner, side, groups, folder, wrapper_path)
        view = session("view", level, corner, side, groups, folder, wrapper_path)
    except (Missing, flat_timing.Missing, subprocess.TimeoutExpired) as error:
        return [f"FAIL {corner} {check}: {error}"]
    lines = []
    for group in groups:
        values = [flat.get(("derated", group), "missing"), flat.get(("plain", group), "missing"),
                  view.get(("derated", group), "missing")]
        if "missing" in values:
            lines.append(f"FAIL {corner} {check} {group}: no result in a session")
        elif all(value is None for value in values):
            lines.append(f"NONE {corner} {check} {group}: no timed path")
        elif any(value is None for value in values):
            lines.append(f"FAIL {corner} {check} {group}: a path in one session only ({values})")
        else:
            flat_derated, flat_plain, view_derated = values
            lines.append(f"ROW {corner} {check} {group}: flat {flat_derated:.2f} ps with the derate, {flat_plain:.2f} ps "
                         f"without, view {view_derated:.2f} ps with the derate, view optimistic by "
                         f"{view_derated - flat_derated:.2f} ps, {view_derated - flat_plain:.2f} ps of it without the derate")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(VIEWS))
    parser.add_argument("--folder", default=str(ROOT / "build/view_margin"))
    arguments = parser.parse_args()
    folder = Path(arguments.folder).resolve() / arguments.level
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").unlink(missing_ok=True)
    try:
        netlist, _ = flat_timing.level_inputs(arguments.level, "SS")
        ports = input_ports(netlist, flat_timing.LEVELS[arguments.level]["module"])
    except (Missing, flat_timing.Missing) as error:
        print(f"FAIL {error}")
        return 1
    groups = port_groups(ports, arguments.level)
    wrapper_path = folder / "view_parent.v"
    wrapper(ports, flat_timing.LEVELS[arguments.level]["module"], wrapper_path)

    with ThreadPoolExecutor(THREADS) as pool:
        results = list(pool.map(lambda item: run(arguments.level, *item, groups, folder, wrapper_path), CHECKS))
    lines = [line for result in results for line in result]
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{arguments.level}: {failed} of {len(lines)} lines failed, report in {folder / 'report.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
