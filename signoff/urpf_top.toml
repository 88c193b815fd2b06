include = "signoff/urpf_top.limits.toml"
design = "designs/urpf_top.json"

[files]
synth = "build/urpf_top/results/asap7/urpf_top/base/1_2_yosys.v"
odb = "$top_odb"
gds = "build/urpf_top/results/asap7/urpf_top/base/6_final.gds"

# The final database and the partition's hand-off views. Before routing, a run names the placed database
# and the views that the top flow wrote of the placed partition instead (make early-top).
[vars]
top_odb = "build/urpf_top/results/asap7/urpf_top/base/6_final.odb"
partition_lef = "build/urpf_lookup/views/urpf_lookup.lef"
partition_gds = "build/urpf_lookup/results/asap7/urpf_lookup/base/6_final.gds"
partition_slow = "build/urpf_lookup/views/urpf_lookup_SS.lib"
partition_typical = "build/urpf_lookup/views/urpf_lookup_TT.lib"
partition_fast = "build/urpf_lookup/views/urpf_lookup_FF.lib"

[[mode]]
name = "func"
sdc = ["constraints/urpf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urpf_top.shift.sdc"]

[[macro]]
name = "urpf_lookup"
lef = "$partition_lef"
gds = "$partition_gds"
lib = { slow = "$partition_slow", typical = "$partition_typical", fast = "$partition_fast" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The flops scan_partition_in_K and scan_partition_out_K at the ends of partition chain K exist only in the
# layout. With scan_en low a partition ignores its scan_in, which its own comparison checks, so the partitions'
# scan_in pins are held here and those flops drive nothing that is compared.
[[inserted]]
hold = { scan_en = 0, "urpf_lookup/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis, the chains are stitched by location after placement, and each partition chain gets a top flop at each end"

# CLOCK CROSSINGS
# clk and ring_clk meet only in the register access handshake of the ring slave and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ring_slave.request", "u_control.u_registers.acknowledge"]
reason = "four-phase request and acknowledge flags, each through a two-stage urpf_sync on the other clock"

[[crossing]]
scheme = "reset"
from = ["u_control.u_ring_slave.ring_reset_n", "u_reset_core.rst_out_n"]
reason = "each domain's pipelined reset reaches the other only through a two-stage urpf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ring_slave.access_write", "u_control.u_ring_slave.access_address", "u_control.u_ring_slave.access_data"]
reason = "access payload, loaded before the request rises and held until the handshake is idle, read only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.response_data", "u_control.u_registers.response_error"]
reason = "response payload, loaded as the acknowledge rises and held until the next request, taken once the synchronised acknowledge arrives"
