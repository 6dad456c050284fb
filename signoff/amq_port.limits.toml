# amq_port: hardened port partition, one module placed four times
kind = "block"
kit = "asap7"

# twice the partition's own estimate of 24,000 cells
cells = 48000

# the 3% per rail is shared between the levels, 1% here and 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks in func mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 5.12
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# scan shift drives every flop from scan_clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# outline at RTL freeze: 62% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 5280
