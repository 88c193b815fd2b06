#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
HEIGHT_TO_WIDTH = 1.5
ASPECT_TOLERANCE = 0.02
CHAINS = 4
CHAIN_LIMIT = 700
TOP_SIGNAL_LAYER = "M5"
SUPPLY_LAYER = "M5"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_TOLERANCE_UM = 0.5


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# Pin order from the interface specification, Pin order: the request, then the verdict, then the rest
ORDERED_PINS = ["req_valid"] + bus("req_data", 0, 63) + bus("vrd_data", 0, 23) + ["vrd_valid"]

# Macro plan: role, master, name pattern, column, side that the pins face
MACRO_PLAN = [
    ("level 0", "fakeram7_256x32", r"level\W*0\W.*u_macro$", "centre", "west"),
    ("level 1 bank A", "fakeram_256x64", r"level\W*1\W.*bank_?a\.u_macro$", "west", "east"),
    ("level 1 bank B", "fakeram_256x64", r"level\W*1\W.*bank_?b\.u_macro$", "west", "east"),
    ("level 2 bank A", "fakeram_256x64", r"level\W*2\W.*bank_?a\.u_macro$", "west", "east"),
    ("level 2 bank B", "fakeram_256x64", r"level\W*2\W.*bank_?b\.u_macro$", "west", "east"),
    ("level 3 bank A", "fakeram_256x64", r"level\W*3\W.*bank_?a\.u_macro$", "east", "west"),
    ("level 3 bank B", "fakeram_256x64", r"level\W*3\W.*bank_?b\.u_macro$", "east", "west"),
    ("level 4 bank A", "fakeram_256x64", r"level\W*4\W.*bank_?a\.u_macro$", "east", "west"),
    ("level 4 bank B", "fakeram_256x64", r"level\W*4\W.*bank_?b\.u_macro$", "east", "west"),
    ("ECMP masks", "fakeram7_64x256", r"ecmp\.u_macro$", "centre", "east"),
    ("feasible masks", "fakeram7_64x256", r"feasible\.u_macro$", "centre", "east"),
]

DUMP = r"""
read_db @ODB@
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }
proc box { b } { return [format {[%.4f, %.4f, %.4f, %.4f]} [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]] }
set out [open @JSON@ w]
puts $out "{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
puts $out "\"macros\": \["
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } continue
  set xs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } continue
    set b [$iterm getBBox]
    lappend xs [um [expr { ([$b xMin] + [$b xMax]) / 2 }]]
  }
  set supply {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } continue
    set net [$iterm getNet]
    lappend supply "\"[[$iterm getMTerm] getName]\": \"[expr { $net == "NULL" ? "" : [$net getName] }]\""
  }
  lappend items "{\"name\": \"[string map [list "\\" ""] [$inst getName]]\", \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]], \"pin_x\": \[[join $xs ,]\], \"supply\": {[join $supply ,]}}"
}
puts $out "[join $items ",\n"]\],"
set items {}
foreach blockage [$block getBlockages] {
  lappend items "{\"box\": [box [$blockage getBBox]], \"soft\": [expr { [$blockage isSoft] ? "true" : "false" }]}"
}
puts $out "\"blockages\": \[[join $items ",\n"]\],"
set items {}
foreach row [$block getRows] {
  lappend items [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $items ,]\],"
set items {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      lappend shapes "{\"layer\": \"[[$b getTechLayer] getName]\", \"box\": [box $b]}"
    }
  }
  lappend items "{\"name\": \"[$bterm getName]\", \"type\": \"[[$bterm getNet] getSigType]\", \"shapes\": \[[join $shapes ,]\]}"
}
puts $out "\"pins\": \[[join $items ",\n"]\],"
set items {}
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $enable_nets $net] } continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set flops 0
set off_enable 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  incr flops
  if { ![dict exists $enable_nets [[$inst findITerm SE] getNet]] } { incr off_enable }
}
set chains {}
for { set k 0 } { $k < 64 } { incr k } {
  set port [$block findBTerm "scan_in\[$k\]"]
  if { $port == "NULL" } break
  set net [$port getNet]
  set length 0
  set end ""
  set seen [dict create]
  while { 1 } {
    # The next flop or port, through any buffers and inverters on the chain net
    set next ""
    set pending [list $net]
    set visited [dict create]
    while { [llength $pending] } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if { $net == "NULL" || [dict exists $visited $net] } continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" && [string match SDFH* [$master getName]] } {
          set next [$iterm getInst]
        } elseif { $pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } { set end [$bterm getName] }
      }
    }
    if { $next eq "" || [dict exists $seen $next] } break
    dict set seen $next 1
    incr length
    set net [[$next findITerm QN] getNet]
    if { $net == "NULL" } break
  }
  lappend chains "{\"in\": \"scan_in\[$k\]\", \"length\": $length, \"end\": \"$end\"}"
}
puts $out "\"scan\": {\"flops\": $flops, \"off_enable\": $off_enable, \"chains\": \[[join $chains ,]\]},"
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


def read_size(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()
        values[key] = float(value)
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


def check_outline(checker, facts, config, reports):
    size_report = Path(reports) / "floorplan_size.txt"
    checker.check(size_report.is_file(), "utilization", f"floorplan report {size_report}")
    if not size_report.is_file():
        return
    size = read_size(size_report)
    checker.check(float(config.get("CORE_UTILIZATION", "nan")) == UTILIZATION_PCT, "utilization",
                  f"CORE_UTILIZATION is {config.get('CORE_UTILIZATION')}, target {UTILIZATION_PCT}")
    utilization = size["utilization_pct"]
    checker.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                  f"{utilization:.2f}% at the start (cells {size['cell_area_um2']:.0f} um2, "
                  f"macros {size['macro_area_um2']:.0f} um2)")
    x0, y0, x1, y1 = facts["core"]
    width, height = x1 - x0, y1 - y0
    checker.check(abs(height / width - HEIGHT_TO_WIDTH) <= ASPECT_TOLERANCE * HEIGHT_TO_WIDTH, "outline",
                  f"core {width:.2f} x {height:.2f} um, {height / width:.3f} high to 1 wide")
    checker.check(near(width, size["core_width_um"]) and near(height, size["core_height_um"]), "outline",
                  "placed core equals the floorplan's")


def pin_side(macro):
    x0, _, x1, _ = macro["box"]
    middle = sum(macro["pin_x"]) / len(macro["pin_x"])
    return "west" if middle < (x0 + x1) / 2 else "east"


def check_macros(checker, facts):
    x0, y0, x1, y1 = facts["core"]
    width = x1 - x0
    macros = facts["macros"]
    checker.check(len(macros) == len(MACRO_PLAN), "macros", f"{len(macros)} macros, {len(MACRO_PLAN)} planned")
    for role, master, pattern, column, side in MACRO_PLAN:
        found = [m for m in macros if m["master"] == master and re.search(pattern, m["name"])]
        if len(found) != 1:
            checker.check(False, "macros", f"{role}: {len(found)} instances of {master} match")
            continue
        macro = found[0]
        bx0, by0, bx1, by1 = macro["box"]
        checker.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), "macros", f"{role} fixed ({macro['status']})")
        inside = bx0 >= x0 - 0.001 and by0 >= y0 - 0.001 and bx1 <= x1 + 0.001 and by1 <= y1 + 0.001
        checker.check(inside, "macros", f"{role} inside the core ({bx0:.3f}, {by0:.3f}) ({bx1:.3f}, {by1:.3f})")
        checker.check(pin_side(macro) == side, "orientation",
                      f"{role} ({macro['orient']}) has its pins on the {pin_side(macro)}, planned {side}")
        if column == "west":
            checker.check(near(bx0, x0), "macros", f"{role} flush with the west edge (x {bx0:.2f})")
        elif column == "east":
            checker.check(near(bx1, x1), "macros", f"{role} flush with the east edge (x {bx1:.2f})")
        else:
            centre = (bx0 + bx1) / 2
            checker.check(x0 + width / 3 <= centre <= x1 - width / 3, "macros", f"{role} in the centre third")
        if role == "level 0":
            checker.check(by0 - y0 < (y1 - y0) / 3, "macros", f"{role} in the south third (y {by0:.2f})")
        for pin, net in macro["supply"].items():
            checker.check(net in ("VDD", "VSS"), "supply", f"{role} {pin} on {net or 'no net'}")
    for name, column_roles, edge in (("west column", (1, 2), "north"), ("east column", (3, 4), "north")):
        tops = [m["box"][3] for m in macros if re.search(r"level\W*[%d%d]\W" % column_roles, m["name"])]
        checker.check(bool(tops) and near(max(tops), y1), "macros", f"{name} flush with the {edge} edge")


def check_keepouts(checker, facts):
    soft = [b["box"] for b in facts["blockages"] if b["soft"]]
    for macro in facts["macros"]:
        bx0, by0, bx1, by1 = macro["box"]
        side = pin_side(macro)
        edge = bx1 if side == "east" else bx0
        strips = [b for b in soft if (near(b[0], edge) if side == "east" else near(b[2], edge))
                  and b[1] <= by0 + 0.01 and b[3] >= by1 - 0.01]
        checker.check(bool(strips), "keepouts", f"{macro['name']} has a hold-buffer strip on its {side} edge")
        clear = all(row[2] <= bx0 or row[0] >= bx1 or row[3] <= by0 or row[1] >= by1 for row in facts["rows"])
        checker.check(clear, "keepouts", f"no row under {macro['name']}")


def check_pins(checker, facts):
    die_y0 = facts["die"][1]
    signals = [p for p in facts["pins"] if p["type"] not in ("POWER", "GROUND")]
    placed = {}
    for pin in signals:
        if not pin["shapes"]:
            checker.check(False, "pins", f"{pin['name']} is not placed")
            continue
        placed[pin["name"]] = pin["shapes"][0]["box"]
    layers = sorted({shape["layer"] for pin in signals for shape in pin["shapes"]})
    high = [layer for layer in layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    checker.check(not high, "layers", f"signal pins on {layers}")
    off_south = [name for name, box in placed.items() if not near(box[1], die_y0)]
    checker.check(not off_south, "pins", f"{len(placed)} signal pins, {len(off_south)} off the south edge "
                  f"{off_south[:5]}")
    missing = [name for name in ORDERED_PINS if name not in placed]
    checker.check(not missing, "pins", f"ordered pins present ({len(missing)} missing {missing[:5]})")
    xs = [(placed[name][0] + placed[name][2]) / 2 for name in ORDERED_PINS if name in placed]
    in_order = all(a < b for a, b in zip(xs, xs[1:]))
    checker.check(in_order, "pins", "request then verdict pins run west to east in the parser's order")
    if xs:
        rest = [(box[0] + box[2]) / 2 for name, box in placed.items() if name not in ORDERED_PINS]
        checker.check(all(x > xs[-1] for x in rest), "pins", "every other pin lies east of the verdict pins")
    supplies = [p for p in facts["pins"] if p["type"] in ("POWER", "GROUND")]
    checker.check(bool(supplies), "supply", f"{len(supplies)} supply ports")
    for pin in supplies:
        layers = sorted({shape["layer"] for shape in pin["shapes"]})
        checker.check(layers == [SUPPLY_LAYER], "supply", f"{pin['name']} pins on {layers or 'nothing'}")


def check_scan(checker, facts):
    scan = facts["scan"]
    checker.check(scan["flops"] > 0, "scan", f"{scan['flops']} scan flops")
    checker.check(scan["off_enable"] == 0, "scan", f"{scan['off_enable']} scan flops with SE off scan_en")
    chains = scan["chains"]
    checker.check(len(chains) == CHAINS, "scan", f"{len(chains)} scan inputs, {CHAINS} planned")
    total = sum(chain["length"] for chain in chains)
    if total == 0:
        checker.check(False, "scan", "chains are not stitched")
        return
    for chain in chains:
        ends = chain["end"] == chain["in"].replace("scan_in", "scan_out")
        checker.check(ends and 0 < chain["length"] <= CHAIN_LIMIT, "scan",
                      f"{chain['in']} to {chain['end'] or 'nowhere'}: {chain['length']} flops, limit {CHAIN_LIMIT}")
    checker.check(total == scan["flops"], "scan", f"chains hold {total} of {scan['flops']} scan flops")


def check_layers(checker, config):
    checker.check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                  "layers", f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--reports", required=True)
    arguments = parser.parse_args()

    checker = Checker()
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        facts_file = Path(folder) / "facts.json"
        script.write_text(DUMP.replace("@ODB@", str(Path(arguments.odb).resolve())).replace("@JSON@", str(facts_file)))
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                              capture_output=True, text=True, timeout=600)
        if done.returncode != 0 or not facts_file.is_file():
            print(done.stdout[-3000:], done.stderr[-3000:])
            print("FAIL dump: openroad could not read the database")
            return 1
        facts = json.loads(facts_file.read_text())

    config = settings(arguments.config)
    check_outline(checker, facts, config, arguments.reports)
    check_macros(checker, facts)
    check_keepouts(checker, facts)
    check_pins(checker, facts)
    check_scan(checker, facts)
    check_layers(checker, config)

    report = Path(arguments.reports) / "check_floorplan.txt"
    report.write_text("\n".join(checker.lines) + "\n")
    for line in checker.lines:
        if line.startswith("FAIL"):
            print(line)
    print(f"{len(checker.lines) - checker.failed} passed, {checker.failed} failed, report in {report}")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
