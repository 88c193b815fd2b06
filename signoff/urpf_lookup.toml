include = "signoff/urpf_lookup.limits.toml"
design = "designs/urpf_lookup.json"

[files]
synth = "build/urpf_lookup/results/asap7/urpf_lookup/base/1_2_yosys.v"
odb = "build/urpf_lookup/results/asap7/urpf_lookup/base/6_final.odb"
gds = "build/urpf_lookup/results/asap7/urpf_lookup/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/urpf_lookup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urpf_lookup.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains are stitched by location after placement"

# The bench runs the partition where it stands in the top, so the top's macros need their models too
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Partition port budgets: every port is registered here and in the top, and the top's wire takes 600 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The request word's two top bits are reserved and ignored (the interface specification, Requests and verdicts)
[[allow]]
what = "unread_input"
names = ["req_data[62]", "req_data[63]"]
reason = "bits 63:62 of the request word are reserved and ignored by the partition"

# RELEASE 1.1 GOALS
# Area and power recovery against release 1.0 (run signoff-1: 12,407 placed cells, 1,783.6 um2 of cells,
# 52.1 mW, setup +36.4 ps at SS), with no setup margin given away
[[goal]]
figure = "placed_cells"
max = 9500

[[goal]]
figure = "cell_area_um2"
max = 1500

[[goal]]
figure = "power_mw"
max = 52.09

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0
