#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# TARGETS
WIDTH_TO_HEIGHT = 3.0
ASPECT_TOLERANCE = 0.005
CHANNEL_LIMIT_UM = 12.0
PARTITIONS = 4
PARTITION_CHAINS = 16
OWN_CHAINS = {"clk": 7, "ring_clk": 1}
CHAIN_LIMIT = 700
END_FLOP_REACH_UM = 30.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE_UM = 0.5
WEST_PINS = re.compile(r"(ring_|scan_)")
MACRO_ORIENTATION = {"urpf_lookup": "R0", "fakeram7_2048x39": "R0", "fakeregfile_64x64": "MY"}
MACRO_COUNT = {"urpf_lookup": 4, "fakeram7_2048x39": 1, "fakeregfile_64x64": 4}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# South pin order from the interface specification, Pin order
UPDATE_PINS = ["upd_valid"] + bus("upd_data", 64) + ["upd_ready"]
PORT_PINS = [["req%d_valid" % port] + bus("req%d_data" % port, 64) + bus("vrd%d_data" % port, 24) + ["vrd%d_valid" % port]
             for port in range(4)]

DUMP = r"""
read_db @ODB@
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }
proc box { b } { return [format {[%.4f, %.4f, %.4f, %.4f]} [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
proc quoted { text } { return "\"[string map [list "\\" "" "\"" ""] $text]\"" }

# CLOCK PORT OF A REGISTER
# Back from its clock pin through buffers, inverters and clock gates to an input port
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } { return [$bterm getName] }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver == "NULL" } { return "" }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } { set input [$driver findITerm A] }
    if { $input == "NULL" } { return "" }
    set net [$input getNet]
  }
  return ""
}

# PARTITION PORT
# From the tie cells on port_id
proc partition_port { inst } {
  set port 0
  foreach bit { 0 1 } {
    set net [[$inst findITerm "port_id\[$bit\]"] getNet]
    if { $net == "NULL" } { return -1 }
    set value -1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } continue
      set name [[[$iterm getInst] getMaster] getName]
      if { [string match TIEHI* $name] } { set value 1 }
      if { [string match TIELO* $name] } { set value 0 }
    }
    if { $value < 0 } { return -1 }
    set port [expr { $port | ($value << $bit) }]
  }
  return $port
}

set out [open @JSON@ w]
puts $out "{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# MACROS
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  set port [expr { [$master getName] == "urpf_lookup" ? [partition_port $inst] : -1 }]
  lappend items "{\"name\": [quoted [$inst getName]], \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]], \"port\": $port}"
}
puts $out "\"macros\": \[[join $items ",\n"]\],"

# ROWS AND CELL CENTRES
set items {}
foreach row [$block getRows] {
  lappend items [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $items ,]\],"
# The scan enable net and the buffer tree behind it
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [dict exists $enable_nets $net] } continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

set items {}
set flops 0
set off_enable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } continue
  if { [string match SDFH* [$master getName]] } {
    incr flops
    if { ![dict exists $enable_nets [[$inst findITerm SE] getNet]] } { incr off_enable }
  }
  set b [$inst getBBox]
  lappend items [format {[%.3f, %.3f]} [um [expr { ([$b xMin] + [$b xMax]) / 2 }]] [um [expr { ([$b yMin] + [$b yMax]) / 2 }]]]
}
puts $out "\"cells\": \[[join $items ,]\],"

# PINS
set items {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      lappend shapes "{\"layer\": \"[[$b getTechLayer] getName]\", \"box\": [box $b]}"
    }
  }
  set type [expr { [$bterm getNet] == "NULL" ? "NONE" : [[$bterm getNet] getSigType] }]
  lappend items "{\"name\": [quoted [$bterm getName]], \"type\": \"$type\", \"shapes\": \[[join $shapes ,]\]}"
}
puts $out "\"pins\": \[[join $items ",\n"]\],"

# CHAINS
# From each scan_in port along SI and QN, and through a partition from its scan_in pin to the scan_out
# pin of the same bit, to a scan_out port. Repair puts buffers and inverters on chain nets, and a QN net
# also feeds logic, so each hop searches the buffer and inverter tree behind a net for the next element.
proc next_element { net } {
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] && [dict size $seen] < 200 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen $net] } continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [string match SDFH* $master] } {
        return [list flop $inst]
      }
      if { $master eq "urpf_lookup" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit] } {
        return [list partition $inst $bit]
      }
      if { $pin eq "A" && [regexp {^(BUF|INV|HB)} $master] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list end [$bterm getName]]
      }
    }
  }
  return {}
}

set chains {}
for { set k 0 } { $k < 64 } { incr k } {
  set port [$block findBTerm "scan_in\[$k\]"]
  if { $port == "NULL" } break
  set net [$port getNet]
  set steps {}
  set end ""
  set seen [dict create]
  while { [llength $steps] < 5000 } {
    set element [next_element $net]
    set kind [lindex $element 0]
    if { $kind eq "flop" } {
      set flop [lindex $element 1]
      if { [dict exists $seen $flop] } break
      dict set seen $flop 1
      set b [$flop getBBox]
      lappend steps "{\"flop\": [quoted [$flop getName]], \"clock\": \"[clock_port $flop]\", \"at\": [format {[%.3f, %.3f]} [um [$b xMin]] [um [$b yMin]]]}"
      set net [[$flop findITerm QN] getNet]
    } elseif { $kind eq "partition" } {
      lassign $element kind inst bit
      if { [dict exists $seen "$inst $bit"] } break
      dict set seen "$inst $bit" 1
      lappend steps "{\"partition\": [quoted [$inst getName]], \"port\": [partition_port $inst], \"bit\": $bit}"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      if { $kind eq "end" } { set end [lindex $element 1] }
      break
    }
  }
  lappend chains "{\"in\": \"scan_in\[$k\]\", \"end\": \"$end\", \"steps\": \[[join $steps ,]\]}"
}
puts $out "\"scan\": {\"flops\": $flops, \"off_enable\": $off_enable, \"chains\": \[[join $chains ",\n"]\]},"
puts $out "\"end\": true"
puts $out "}"
close $out
"""


def settings(config):
    values = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


class Checker:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, condition, name, text):
        self.lines.append(f"{'PASS' if condition else 'FAIL'} {name}: {text}")
        if not condition:
            self.failed += 1


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE_UM


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_outline(checker, facts):
    x0, y0, x1, y1 = facts["die"]
    ratio = (x1 - x0) / (y1 - y0)
    checker.check(abs(ratio - WIDTH_TO_HEIGHT) <= ASPECT_TOLERANCE * WIDTH_TO_HEIGHT, "outline",
                  f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.4f} wide to 1 high, target {WIDTH_TO_HEIGHT}")


def check_macros(checker, facts):
    cx0, cy0, cx1, cy1 = facts["core"]
    for master, count in MACRO_COUNT.items():
        found = [macro for macro in facts["macros"] if macro["master"] == master]
        checker.check(len(found) == count, "macros", f"{len(found)} instances of {master}, {count} planned")
        for macro in found:
            bx0, by0, bx1, by1 = macro["box"]
            inside = bx0 >= cx0 - 0.001 and by0 >= cy0 - 0.001 and bx1 <= cx1 + 0.001 and by1 <= cy1 + 0.001
            checker.check(inside and macro["status"] in ("FIRM", "LOCKED"), "macros",
                          f"{macro['name']} fixed ({macro['status']}) inside the core")
            checker.check(macro["orient"] == MACRO_ORIENTATION[master], "orientation",
                          f"{macro['name']} ({master}) is {macro['orient']}, planned {MACRO_ORIENTATION[master]}")
    others = sorted({macro["master"] for macro in facts["macros"]} - MACRO_COUNT.keys())
    checker.check(not others, "macros", f"no unplanned macro {others}")


def partition_row(facts):
    return sorted((macro for macro in facts["macros"] if macro["master"] == "urpf_lookup"), key=lambda macro: macro["box"][0])


def check_channels(checker, facts):
    partitions = partition_row(facts)
    if len(partitions) != PARTITIONS:
        checker.check(False, "channels", f"{len(partitions)} partitions, {PARTITIONS} planned")
        return []
    ports = [macro["port"] for macro in partitions]
    checker.check(ports == list(range(PARTITIONS)), "channels", f"partitions serve ports {ports} west to east")
    bottoms = {round(macro["box"][1], 3) for macro in partitions}
    checker.check(len(bottoms) == 1, "channels", f"partitions in one row (bottom edges {sorted(bottoms)})")
    channels = []
    for west, east in zip(partitions, partitions[1:]):
        gap = east["box"][0] - west["box"][2]
        checker.check(0 < gap <= CHANNEL_LIMIT_UM + 0.001, "channels",
                      f"{west['name']} to {east['name']}: {gap:.3f} um, limit {CHANNEL_LIMIT_UM}")
        channels.append([west["box"][2], max(west["box"][1], east["box"][1]), east["box"][0], facts["core"][3]])
    return channels


def check_keepouts(checker, facts, channels):
    for x0, y0, x1, y1 in channels:
        rows = [row for row in facts["rows"] if row[0] < x1 - 0.001 and row[2] > x0 + 0.001 and row[1] < y1 - 0.001 and row[3] > y0 + 0.001]
        cells = [cell for cell in facts["cells"] if x0 < cell[0] < x1 and y0 < cell[1] < y1]
        checker.check(not rows and not cells, "keepouts",
                      f"channel x {x0:.2f} to {x1:.2f}: {len(rows)} rows and {len(cells)} standard cells")


def check_pins(checker, facts, top_layer):
    die_x0, die_y0 = facts["die"][0], facts["die"][1]
    signals = [pin for pin in facts["pins"] if pin["type"] not in ("POWER", "GROUND")]
    placed = {}
    for pin in signals:
        if not pin["shapes"]:
            checker.check(False, "pins", f"{pin['name']} is not placed")
            continue
        placed[pin["name"]] = pin["shapes"][0]["box"]
    layers = sorted({shape["layer"] for pin in signals for shape in pin["shapes"]})
    high = [layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer)]
    checker.check(not high, "layers", f"signal pins on {layers}, top signal layer {top_layer}")
    west = [name for name in placed if WEST_PINS.match(name)]
    south = [name for name in placed if not WEST_PINS.match(name)]
    off_west = [name for name in west if not near(placed[name][0], die_x0)]
    off_south = [name for name in south if not near(placed[name][1], die_y0)]
    checker.check(not off_west, "pins", f"{len(west)} ring and scan pins, {len(off_west)} off the west edge {off_west[:5]}")
    checker.check(not off_south, "pins", f"{len(south)} other signal pins, {len(off_south)} off the south edge {off_south[:5]}")

    groups = [UPDATE_PINS] + PORT_PINS
    missing = [name for group in groups for name in group if name not in placed]
    checker.check(not missing, "pin order", f"every ordered pin is placed ({len(missing)} missing {missing[:5]})")
    if missing:
        return
    xs = [centre(placed[name])[0] for group in groups for name in group]
    out_of_order = [name for (name, x), (_, next_x) in zip(zip(sum(groups, []), xs), zip(sum(groups, [])[1:], xs[1:])) if x >= next_x]
    checker.check(not out_of_order, "pin order", f"update, then ports 0 to 3 west to east in the parser's order "
                  f"({len(out_of_order)} out of order {out_of_order[:3]})")
    low = centre(placed[PORT_PINS[1][-1]])[0]
    high = centre(placed[PORT_PINS[2][0]])[0]
    for name in ("clk", "rst_n"):
        x = centre(placed[name])[0] if name in placed else None
        checker.check(x is not None and low < x < high, "pin order", f"{name} between the pins of ports 1 and 2")


def check_supply(checker, facts, supply_layer):
    supplies = [pin for pin in facts["pins"] if pin["type"] in ("POWER", "GROUND")]
    names = sorted(pin["name"] for pin in supplies)
    checker.check(names == ["VDD", "VSS"], "supply", f"supply ports {names}")
    for pin in supplies:
        layers = sorted({shape["layer"] for shape in pin["shapes"]})
        checker.check(layers == [supply_layer], "supply", f"{pin['name']} pins on {layers or 'nothing'}, planned {supply_layer}")


def check_settings(checker, config, top_layer):
    checker.check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == top_layer, "layers",
                  f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, top {top_layer}")


def check_scan(checker, facts):
    scan = facts["scan"]
    chains = scan["chains"]
    checker.check(len(chains) == PARTITION_CHAINS + sum(OWN_CHAINS.values()), "scan",
                  f"{len(chains)} scan inputs, {PARTITION_CHAINS} partition and {sum(OWN_CHAINS.values())} own chains planned")
    pins = {pin["name"]: pin["shapes"][0]["box"] for pin in facts["pins"] if pin["shapes"]}
    on_chains = 0
    own = {clock: 0 for clock in OWN_CHAINS}
    for index, chain in enumerate(chains):
        steps = chain["steps"]
        flops = [step for step in steps if "flop" in step]
        on_chains += len(flops)
        ends = chain["end"] == f"scan_out[{index}]"
        if index < PARTITION_CHAINS:
            kinds = ["flop" if "flop" in step else "partition" for step in steps]
            through = len(kinds) == 3 and kinds == ["flop", "partition", "flop"]
            right = through and steps[1]["port"] == index // 4 and steps[1]["bit"] == index % 4
            checker.check(ends and right, "scan", f"{chain['in']}: {' '.join(kinds) or 'nothing'} to {chain['end'] or 'nowhere'}"
                          + (f", partition of port {steps[1]['port']} bit {steps[1]['bit']}" if through else ""))
            if not through:
                continue
            for flop, port in ((flops[0], chain["in"]), (flops[1], chain["end"])):
                x, y = flop["at"]
                px, py = centre(pins[port])
                reach = abs(x - px) + abs(y - py)
                checker.check(flop["clock"] == "clk" and reach <= END_FLOP_REACH_UM, "scan",
                              f"{flop['flop']} on {flop['clock'] or 'no clock'}, {reach:.1f} um from {port}, limit {END_FLOP_REACH_UM}")
        else:
            clocks = sorted({flop["clock"] for flop in flops})
            partitions = [step for step in steps if "partition" in step]
            one_clock = len(clocks) == 1 and clocks[0] in OWN_CHAINS
            if one_clock:
                own[clocks[0]] += 1
            checker.check(ends and one_clock and not partitions and 0 < len(flops) <= CHAIN_LIMIT, "scan",
                          f"{chain['in']} to {chain['end'] or 'nowhere'}: {len(flops)} flops on {clocks}, limit {CHAIN_LIMIT}")
    for clock, count in OWN_CHAINS.items():
        checker.check(own[clock] == count, "scan", f"{own[clock]} own chains on {clock}, {count} planned")
    checker.check(on_chains == scan["flops"], "scan", f"chains hold {on_chains} of {scan['flops']} scan flops")
    checker.check(scan["off_enable"] == 0, "scan", f"{scan['off_enable']} scan flops with SE off scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]

    checker = Checker()
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        facts_file = Path(folder) / "facts.json"
        script.write_text(DUMP.replace("@ODB@", str(Path(arguments.odb).resolve())).replace("@JSON@", str(facts_file)))
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                              capture_output=True, text=True, timeout=900)
        if done.returncode != 0 or not facts_file.is_file():
            print(done.stdout[-3000:], done.stderr[-3000:])
            print("FAIL dump: openroad could not read the database")
            return 1
        facts = json.loads(facts_file.read_text())

    config = settings(arguments.config)
    check_outline(checker, facts)
    check_macros(checker, facts)
    check_keepouts(checker, facts, check_channels(checker, facts))
    check_pins(checker, facts, top_layer)
    check_supply(checker, facts, supply_layer)
    check_settings(checker, config, top_layer)
    check_scan(checker, facts)

    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(checker.lines) + "\n")
    for line in checker.lines:
        if line.startswith("FAIL"):
            print(line)
    print(f"{len(checker.lines) - checker.failed} passed, {checker.failed} failed, report in {report}")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
