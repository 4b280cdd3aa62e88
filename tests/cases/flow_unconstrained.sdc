# bad input: a clock and nothing else, so every port path is unconstrained
create_clock -name clk -period 1000 [get_ports clk]
