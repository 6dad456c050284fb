# arras_amq: top level with four amq_port partitions
kind = "block"
kit = "asap7"

# twice the top's own estimate of 18,000 cells
cells = 36000

# the 3% per rail is shared between the levels, 2% here and 1% in a partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_32x46 = 2.0

# clocks in func mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "port_clk*"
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

# port streams and credits
[[timing.port]]
name = "port*_axis_*"
modes = ["func"]
input_ns = [0.0, 2.3]

[[timing.port]]
name = "port*_credit"
modes = ["func"]
output_ns = [0.0, 2.05]

# doorbell, across the die to the cores
[[timing.port]]
name = "db_*"
modes = ["func"]
output_ns = [0.0, 0.61]

# AXI4 read and consume
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "cons_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.555]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# ingest throughput, 64-byte messages at one per core cycle
[[goal]]
figure = "bench_ingest_gbps"
min = 460

# outline at RTL freeze: partition row with 10 um channels, macro row and bands
[[goal]]
figure = "die_area_um2"
max = 74000
