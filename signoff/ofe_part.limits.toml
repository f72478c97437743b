# ofe_part: the window banks, SAD array and minimum unit, hardened and placed four times

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the 17,000-cell estimate of the partition
cells = 34000

[limits]
# 3% per rail, shared between the levels: 1.5% in the partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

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

# Outline, set at RTL freeze
# 52% utilization of the routed cells and banks (710,133 + 201,957 um2) gives
# a core of 1.754 mm2 at 1.5:1, about 1622 x 1081 um, and about 1.795 mm2 of
# die with its margin.
[[goal]]
figure = "die_area_um2"
min = 1770000
max = 1820000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
