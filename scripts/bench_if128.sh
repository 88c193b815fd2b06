#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench_if128
rm -rf "$out"
mkdir -p "$out/rtl"

# RTL COPY WITH 128 INTERFACES
cp "$root"/rtl/*.sv "$out/rtl/"
sed -i 's/parameter int IF_COUNT = 256;/parameter int IF_COUNT = 128;/' "$out/rtl/urpf_pkg.sv"
grep -q "parameter int IF_COUNT = 128;" "$out/rtl/urpf_pkg.sv"

# The kit's clock gate model is built from primitives with timing checks, which Verilator does not
# take, so a behavioural latch stands in for it
cat > "$out/clock_gate_cell.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# BENCH BUILD
rtl_files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + name for name in json.load(open(sys.argv[1]))['files']))" \
    "$root/designs/urpf_top.json" "$out")
bench_files=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + name for name in json.load(open(sys.argv[1]))['bench']['files']))" \
    "$root/designs/urpf_top.json" "$root")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --Mdir "$out/obj" --top-module urpf_tb -o bench \
    "$root"/sim/*.sv "$out/clock_gate_cell.sv" $rtl_files $bench_files > "$out/build.log" 2>&1 \
    || { tail -n 40 "$out/build.log"; exit 1; }

# ZEROING TEST
cd "$root"
"$out/obj/bench" +test=zeroing +seed=12 +period_ns=1.0 | tee "$out/run.log"
if grep -q "BENCH FAIL" "$out/run.log" || ! grep -q "^BENCH PASS$" "$out/run.log"; then
    echo "bench-if128: zeroing test failed with IF_COUNT 128"
    exit 1
fi
