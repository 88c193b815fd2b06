#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
THREADS = 4
EXTRA_CYCLES = 200
LOOKUP_RESULTS = ROOT / "build/urpf_lookup/results/asap7/urpf_lookup/base"
TOP_RESULTS = ROOT / "build/urpf_top/results/asap7/urpf_top/base"
MACRO_MODELS = ["fakeram7_256x32.sv", "fakeram_256x64.sv", "fakeram7_64x256.sv", "fakeram7_2048x39.sv",
                "fakeregfile_64x64.sv"]

# Chains from the interface specification, Scan: chain number to its clock
LEVELS = {
    "lookup": {"module": "urpf_lookup", "clocks": ["clk"], "chains": {k: "clk" for k in range(4)}},
    "top": {"module": "urpf_top", "clocks": ["clk", "ring_clk"],
            "chains": {k: ("ring_clk" if k == 23 else "clk") for k in range(24)}},
}

# Read with read_liberty, which leaves the integrated clock gate out. The enable latch is open while CLK is low.
ICG_MODEL = """
module ICGx1_ASAP7_75t_@VT@ (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

TESTBENCH = """
`timescale 1ns/1ps
module scan_tb;
  reg [@WIDTH@-1:0] stimulus [0:@CYCLES@-1];
  reg [@CHAINS@-1:0] scan_in;
@CLOCKS@
  wire [@CHAINS@-1:0] scan_out;
  integer response;
  integer cycle;

  @MODULE@ u_dut (
@PORTS@
  );

  // Each 10 ns cycle: new inputs, scan_out sampled, then a rising edge of each enabled clock
  initial begin
    $readmemh("stimulus.hex", stimulus);
    response = $fopen("response.hex", "w");
    for (cycle = 0; cycle < @CYCLES@; cycle = cycle + 1) begin
@LOWER@
      scan_in = stimulus[cycle][@CHAINS@-1:0];
      #4;
      $fwrite(response, "%h\\n", scan_out);
      #1;
@RAISE@
      #5;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def statements(text, module):
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        fail(f"no module {module} in the netlist")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def connections(body):
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?=,|$)", body, re.S):
        value = value.strip()
        if value.startswith("{"):
            items = [net_name(item) for item in value[1:-1].split(",")]
            for bit, item in enumerate(reversed(items)):
                pins[f"{pin}[{bit}]"] = item
        elif value:
            pins[pin] = net_name(value)
    return pins


class Netlist:
    def __init__(self, path, module):
        self.ports = []
        self.loads = {}
        self.alias = {}
        self.instances = {}
        for statement in statements(path.read_text(), module)[1:]:
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                self.ports.append((match.group(1), match.group(4), int(match.group(2) or 0), match.group(2) is not None))
            elif words[0] == "assign":
                left, right = statement[len("assign"):].split("=")
                self.union(net_name(left), net_name(right))
            elif words[0] != "wire":
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    fail(f"unparsed statement in {path}: {statement[:80]}")
                master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
                pins = connections(body)
                self.instances[name] = (master, pins)
                for pin, net in pins.items():
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, a, b):
        self.alias[self.find(a)] = self.find(b)

    def members(self, net):
        if not hasattr(self, "groups"):
            self.groups = {}
            for name in self.alias:
                self.groups.setdefault(self.find(name), set()).add(name)
        return self.groups.get(self.find(net), {net}) | {net}

    # Next chain element behind a net: a scan flop's SI, a partition's scan_in or a scan_out port,
    # searched through the buffers and inverters that repair put on chain nets
    def next_element(self, net):
        pending = [(net, 0)]
        seen = set()
        found = []
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for member in self.members(net):
                if re.match(r"scan_out\[\d+\]$", member):
                    found.append(("port", member, inverted))
                for name, pin in self.loads.get(member, []):
                    master, pins = self.instances[name]
                    if master.startswith("SDFH") and pin == "SI":
                        found.append(("flop", name, inverted))
                    elif master == "urpf_lookup" and pin.startswith("scan_in["):
                        found.append(("partition", (name, int(pin[8:-1])), inverted))
                    elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                        pending.append((pins["Y"], inverted ^ bool(re.match(r"(INV|CKINV)", master))))
        return found

    def trace(self, index, partition_chains):
        net = f"scan_in[{index}]"
        flops, own, inverted, partitions = 0, 0, 0, []
        while True:
            found = self.next_element(net)
            if len(found) != 1:
                return {"error": f"{len(found)} chain elements behind {net}: {[item[1] for item in found][:4]}"}
            kind, element, parity = found[0]
            inverted += parity
            if kind == "port":
                return {"end": element, "length": flops, "own": own, "parity": inverted % 2, "partitions": partitions}
            if kind == "flop":
                flops += 1
                own += 1
                inverted += 1
                net = self.instances[element][1]["QN"]
            else:
                name, bit = element
                inner = partition_chains[bit]
                flops += inner["length"]
                inverted += inner["parity"]
                partitions.append((name, bit))
                net = self.instances[name][1][f"scan_out[{bit}]"]
            if flops > 5000:
                return {"error": f"no end after 5000 flops from scan_in[{index}]"}


def cell_models(folder):
    libraries = sorted(KIT_LIB.glob("asap7sc7p5t_*VT_TT_nldm_*.lib*"))
    libraries = [path for path in libraries if "FAKE" not in path.name and "SRAM" not in path.name]
    if len(libraries) != 15:
        fail(f"{len(libraries)} cell libraries under {KIT_LIB}, expected 15")
    reads = []
    for path in libraries:
        target = folder / path.name.replace(".gz", "")
        if path.suffix == ".gz":
            target.write_bytes(subprocess.run(["zcat", str(path)], capture_output=True, check=True).stdout)
        else:
            target.write_bytes(path.read_bytes())
        reads.append(f"read_liberty -ignore_miss_func {target}")
    models = folder / "cells.v"
    done = subprocess.run(["yosys", "-q", "-p", "; ".join(reads) + f"; write_verilog -noattr {models}"],
                          capture_output=True, text=True)
    if done.returncode != 0:
        fail(f"yosys could not read the cell libraries: {done.stderr[-500:]}")
    with models.open("a") as out:
        for vt in ("R", "L", "SL"):
            out.write(ICG_MODEL.replace("@VT@", vt))
    return models


def expected_chains(level, netlists):
    lookup = Netlist(netlists[0], "urpf_lookup")
    inner = {}
    for index in LEVELS["lookup"]["chains"]:
        inner[index] = lookup.trace(index, {})
    if level == "lookup":
        return lookup, inner, inner
    top = Netlist(netlists[-1], "urpf_top")
    for index, chain in inner.items():
        if "error" in chain:
            fail(f"partition chain {index}: {chain['error']}")
    chains = {index: top.trace(index, inner) for index in LEVELS["top"]["chains"]}
    return top, chains, inner


def structure(level, chains, inner, report):
    problems = []
    for index, chain in chains.items():
        if "error" in chain:
            problems.append(f"chain {index}: {chain['error']}")
            continue
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chain['end']}")
        if report and report.get(index) != chain["own"]:
            problems.append(f"chain {index} holds {chain['own']} flops of this level, the scan report says {report.get(index)}")
        if level == "top":
            through = chain["partitions"]
            if index < 16 and through != [(f"gen_port[{index // 4}].u_lookup", index % 4)]:
                problems.append(f"chain {index} passes partition chains {through}, expected chain {index % 4} of partition {index // 4}")
            elif index < 16 and chain["length"] != inner[index % 4]["length"] + 2:
                problems.append(f"chain {index} holds {chain['length']} flops, partition chain {index % 4} plus two is "
                                f"{inner[index % 4]['length'] + 2}")
            elif index < 16 and chain["parity"] != inner[index % 4]["parity"]:
                problems.append(f"chain {index} changes the partition chain's polarity")
            if index >= 16 and through:
                problems.append(f"chain {index} passes partitions {through}")
    return problems


def scan_report(path):
    if not path.is_file():
        fail(f"no scan report {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if "chain" not in header or "length" not in header:
        fail(f"no chain and length columns in {path}")
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        lengths[int(fields[header.index("chain")])] = int(fields[header.index("length")])
    return lengths


def simulate(level, netlist, netlists, folder, chains):
    spec = LEVELS[level]
    clocks = spec["clocks"]
    count = len(spec["chains"])
    longest = max(chain["length"] for chain in chains.values())
    generator = random.Random(7)

    # PHASES
    # All clocks, then each clock alone, so that every chain shows which clock shifts it
    phases = [set(clocks)] + ([{clock} for clock in clocks] if len(clocks) > 1 else [])
    stimulus = []
    for enabled in phases:
        for _ in range(longest + EXTRA_CYCLES):
            bits = generator.getrandbits(count)
            for position, clock in enumerate(clocks):
                if clock in enabled:
                    bits |= 1 << (count + position)
            stimulus.append(bits)
    width = count + len(clocks)
    (folder / "stimulus.hex").write_text("".join(f"{bits:0{(width + 3) // 4}x}\n" for bits in stimulus))

    # TESTBENCH
    ports = []
    for direction, name, high, is_bus in netlist.ports:
        if name in clocks or name in ("scan_in", "scan_out"):
            value = name
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = f"{high + 1}'d0" if is_bus else "1'b0"
        else:
            value = ""
        ports.append(f"    .{name}({value})")
    bench = TESTBENCH.replace("@WIDTH@", str(width)).replace("@CYCLES@", str(len(stimulus)))
    bench = bench.replace("@CHAINS@", str(count)).replace("@MODULE@", spec["module"]).replace("@PORTS@", ",\n".join(ports))
    bench = bench.replace("@CLOCKS@", "\n".join(f"  reg {clock} = 1'b0;" for clock in clocks))
    bench = bench.replace("@LOWER@", "\n".join(f"      {clock} = 1'b0;" for clock in clocks))
    bench = bench.replace("@RAISE@", "\n".join(f"      {clock} = stimulus[cycle][{count + position}];"
                                                for position, clock in enumerate(clocks)))
    (folder / "scan_tb.v").write_text(bench)

    # BUILD AND RUN
    models = cell_models(folder)
    sources = [str(folder / "scan_tb.v"), str(models)] + [str(ROOT / "sim" / name) for name in MACRO_MODELS]
    sources += [str(path) for path in netlists]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_tb", "--Mdir", str(folder / "obj")] + sources
    with (folder / "verilator.log").open("w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode != 0:
            fail(f"verilator could not build the simulation, see {folder / 'verilator.log'}")
        if subprocess.run([str(folder / "obj/Vscan_tb")], stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode != 0:
            fail(f"the simulation stopped, see {folder / 'verilator.log'}")
    responses = [int(line, 16) for line in (folder / "response.hex").read_text().split()]
    if len(responses) != len(stimulus):
        fail(f"{len(responses)} responses to {len(stimulus)} cycles")
    return stimulus, responses


# COMPARISON
# Each chain is a shift register of its length that moves on its own clock's edges and inverts by its parity.
# An output is compared once the register holds only bits that the stimulus put in.
def compare(level, chains, stimulus, responses):
    spec = LEVELS[level]
    clocks = spec["clocks"]
    count = len(spec["chains"])
    lines = []
    failed = 0
    for index, clock in spec["chains"].items():
        length, parity = chains[index]["length"], chains[index]["parity"]
        register = [None] * length
        compared, wrong = 0, 0
        for cycle, bits in enumerate(stimulus):
            output = (responses[cycle] >> index) & 1
            expected = register[-1] if length else (bits >> index) & 1
            if expected is not None:
                compared += 1
                wrong += output != (expected ^ parity)
            if (bits >> (count + clocks.index(clock))) & 1 and length:
                register = [(bits >> index) & 1] + register[:-1]
        shifts = sum(1 for bits in stimulus if (bits >> (count + clocks.index(clock))) & 1)
        good = wrong == 0 and compared >= EXTRA_CYCLES
        failed += not good
        lines.append(f"{'PASS' if good else 'FAIL'} chain {index} on {clock}: {length} flops, "
                     f"{'inverting' if parity else 'not inverting'}, {compared} bits compared over {shifts} shifts, {wrong} wrong")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--lookup-netlist", default=str(LOOKUP_RESULTS / "6_final.v"))
    parser.add_argument("--top-netlist", default=str(TOP_RESULTS / "6_final.v"))
    parser.add_argument("--scan-report", help="scan report of the level's build, chain and length on each line")
    parser.add_argument("--folder", default=str(ROOT / "build/own/scan"))
    arguments = parser.parse_args()

    netlists = [Path(arguments.lookup_netlist).resolve()] + ([Path(arguments.top_netlist).resolve()] if arguments.level == "top" else [])
    for path in netlists:
        if not path.is_file():
            fail(f"no netlist {path}")
    folder = Path(arguments.folder).resolve() / arguments.level
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("response.hex", "report.txt"):
        (folder / stale).unlink(missing_ok=True)

    netlist, chains, inner = expected_chains(arguments.level, netlists)
    report = scan_report(Path(arguments.scan_report)) if arguments.scan_report else None
    problems = structure(arguments.level, chains, inner, report)
    count = len(LEVELS[arguments.level]["chains"])
    scan_ports = [port for port in netlist.ports if port[1] in ("scan_in", "scan_out")]
    if any(high + 1 != count for _, _, high, _ in scan_ports) or len(scan_ports) != 2:
        problems.append(f"scan ports {scan_ports}, {count} chains planned")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    stimulus, responses = simulate(arguments.level, netlist, netlists, folder, chains)
    lines, failed = compare(arguments.level, chains, stimulus, responses)
    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"{arguments.level}: {count - failed} of {count} chains shift as traced, report in {folder / 'report.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
