source [file join $::env(URPF_ROOT) constraints urpf_lookup.flow.sdc]

# Planted fault: a port name that the partition does not have
set_input_delay -clock clk -max 600 [get_ports req_payload]
