# Banister-UACR on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 95,000 placed instances
cells = 190000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.891

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.891
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# transmit port, host interface across the die
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# adjacent DAC interface
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 20.0]

# one output set every 264 cycles (480 kS/s)
[[goal]]
figure = "bench_cycles_per_output"
min = 264
max = 264

# tx handshake to the strobe of the first output set containing the sample
[[goal]]
figure = "bench_latency_cycles"
max = 552

# outline fixed at RTL freeze: 2,473.92 x 2,336.04 um bounding box, 62% utilization on the L
[[goal]]
figure = "die_area_um2"
min = 5779170
max = 5779180

# power on the sustained workload at the signed-off period, typical corner (134.25 mW at release 1.1)
[[goal]]
figure = "power_mw"
max = 124.0
