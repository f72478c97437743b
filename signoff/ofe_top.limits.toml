# ofe_top: raster intake, line buffer, tile cutting, window steering, collector and register ring

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the 11,000-cell estimate of the top's own logic
cells = 22000

[limits]
# 3% per rail, shared between the levels: 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"

[timing]
max_slew_ns = 1.0
# longest bound on a crossing between clk and ring_clk or an asynchronous input
max_delay_ns = 8.417

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# core clock: 118.8 MHz in function, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.417
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ring clock: 20 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# window stream: its reader is across the die
[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

# raster: its reader sits alongside
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "vec_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# register ring: 20 ns of its 50 ns period, both directions
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

# other ports in function, such as the last scan register's output
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift, at 40% of its 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained tile interval and fixed latency, printed by the testbench's workload run
[[goal]]
figure = "bench_tile_interval_cycles"
max = 68.0

[[goal]]
figure = "bench_latency_cycles"
max = 280

# Outline, set at RTL freeze
# 50% utilization of the top's routed cells (458,858 um2), the four strips
# (600,410 um2) and the four partitions at their outline (4 x 1.795 mm2) gives
# a core of 16.48 mm2 at 1.6:1, about 5135 x 3209 um, long side east-west, and
# about 16.61 mm2 of die with its margin.
[[goal]]
figure = "die_area_um2"
min = 16400000
max = 16820000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.57
max = 1.63
