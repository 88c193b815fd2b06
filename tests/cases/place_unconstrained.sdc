# Planted fault: a clock and no port budget, so every port path is unconstrained
create_clock -name clk -period 1000 [get_ports clk]
