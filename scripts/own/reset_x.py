#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Minimum reset lengths from the interface specification, Resets
CORE_RESET_CYCLES = 32
RING_RESET_CYCLES = 8
CHECK_CYCLES = 400

# Start of each reset in ns: together, the ring reset ending first, the core reset ending first
CASES = {"together": (0, 0), "core_last": (20, 0), "ring_last": (0, 30)}

PARTITION_OUTPUTS = ["vrd_valid", "drop_valid", "err_foreign", "err_entry", "evt_forced", "tbl_done"]
TOP_OUTPUTS = [f"vrd{port}_valid" for port in range(4)] + ["upd_ready", "ring_out_valid"]

ICG_MODEL = """
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

# Every data input is X and every valid low, so a control output can only be known through the resets
TESTBENCH = """
`timescale 1ns/1ps
module reset_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  integer core_start;
  integer ring_start;
  integer cycle;
  integer unknown;
  realtime start;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  urpf_top u_dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_id(8'd5),
    .req0_valid(1'b0), .req0_data(64'bx), .req1_valid(1'b0), .req1_data(64'bx),
    .req2_valid(1'b0), .req2_data(64'bx), .req3_valid(1'b0), .req3_data(64'bx),
    .vrd0_valid(), .vrd0_data(), .vrd1_valid(), .vrd1_data(), .vrd2_valid(), .vrd2_data(), .vrd3_valid(), .vrd3_data(),
    .upd_valid(1'b0), .upd_data(64'bx), .upd_ready(),
    .ring_in_valid(1'b0), .ring_in_data(34'bx), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b0), .scan_in(24'bx), .scan_out()
  );

  // RESETS
  initial begin
    if (!$value$plusargs("core_start=%d", core_start) || !$value$plusargs("ring_start=%d", ring_start)) $fatal(1, "no start");
    fork
      begin
        #(core_start + 0.2) rst_n = 1'b0;
        repeat (@CORE@) @(posedge clk);
        #0.2 rst_n = 1'b1;
      end
      begin
        #(ring_start + 0.2) ring_rst_n = 1'b0;
        repeat (@RING@) @(posedge ring_clk);
        #0.2 ring_rst_n = 1'b1;
      end
    join

    // CHECK
    unknown = 0;
    start = $realtime;
    for (cycle = 0; cycle < @CHECK@; cycle = cycle + 1) begin
      @(negedge clk);
@CHECKS@
    end
    $display("checked %0d cycles from %0.1f ns, %0d unknown samples", @CHECK@, start, unknown);
    $finish;
  end
endmodule
"""


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--folder", default=str(ROOT / "build/own/reset_x"))
    arguments = parser.parse_args()

    rtl = Path(arguments.rtl).resolve()
    package = rtl / "urpf_pkg.sv"
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package) + sorted((ROOT / "sim").glob("*.sv"))
    if not package.is_file() or len(sources) < 10:
        fail(f"RTL missing under {rtl}")
    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    signals = [f"u_dut.{name}" for name in TOP_OUTPUTS]
    signals += [f"u_dut.gen_port[{port}].u_lookup.{name}" for port in range(4) for name in PARTITION_OUTPUTS]
    checks = "\n".join(f'      if (^{signal} === 1\'bx) begin unknown = unknown + 1; $display("X %0t {signal}", $time); end'
                       for signal in signals)
    bench = TESTBENCH.replace("@CORE@", str(CORE_RESET_CYCLES)).replace("@RING@", str(RING_RESET_CYCLES))
    bench = bench.replace("@CHECK@", str(CHECK_CYCLES)).replace("@CHECKS@", checks)
    (folder / "reset_tb.sv").write_text(bench)
    (folder / "clock_gate_cell.v").write_text(ICG_MODEL)

    command = ["iverilog", "-g2012", "-o", str(folder / "reset_tb.vvp"), "-s", "reset_tb", str(folder / "reset_tb.sv"),
               str(folder / "clock_gate_cell.v")] + [str(path) for path in sources]
    done = subprocess.run(command, capture_output=True, text=True)
    (folder / "iverilog.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        fail(f"iverilog could not build the simulation, see {folder / 'iverilog.log'}")

    lines = []
    failed = 0
    for case, (core_start, ring_start) in CASES.items():
        done = subprocess.run(["vvp", "-n", str(folder / "reset_tb.vvp"), f"+core_start={core_start}", f"+ring_start={ring_start}"],
                              capture_output=True, text=True, timeout=600)
        (folder / f"{case}.log").write_text(done.stdout + done.stderr)
        summary = [line for line in done.stdout.splitlines() if line.startswith("checked ")]
        unknown = sorted({line.split()[2] for line in done.stdout.splitlines() if line.startswith("X ")})
        good = done.returncode == 0 and len(summary) == 1 and summary[0].endswith(" 0 unknown samples") and not unknown
        failed += not good
        result = summary[0] if summary else f"no summary, exit {done.returncode}"
        lines.append(f"{'PASS' if good else 'FAIL'} {case} (core reset from {core_start} ns, ring reset from {ring_start} ns): "
                     f"{result}{', unknown: ' + ' '.join(unknown[:6]) if unknown else ''}")

    (folder / "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    print(f"{len(signals)} control outputs, {len(CASES) - failed} of {len(CASES)} reset cases without X, report in {folder / 'report.txt'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
