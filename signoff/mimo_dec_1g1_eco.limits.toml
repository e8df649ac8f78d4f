# MIMO decoder after ECO 1, speed grade 1g1 (1.1 GHz): the limits of the specification,
# the same as the base design's at that grade
# The same block, function, outline and port budgets as the 1.0 GHz grade,
# closed at a 0.909 ns core period.
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# each SRAM at full rate: 5 mW at 1.0 GHz, scaled with the access rate
[power]
macro_mw.fakeram7_256x256 = 5.5

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ingress from the Doppler engine: its wire from beyond the corner-turn
# memory has no repeater, so the outside delay stays 650 ps and the block
# keeps 259 ps of the period
[[timing.port]]
name = "s*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# egress to the abutted angle engine: its 400 ps stay as specified
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# one vector per cycle
[[goal]]
figure = "bench_rangebin_cycles"
max = 512

# alignment search per frame
[[goal]]
figure = "bench_search_cycles"
max = 512

# the outline of the 1.0 GHz grade, frozen at its RTL freeze, so that either
# grade drops into the same place in the parent
[[goal]]
figure = "die_area_um2"
min = 63400
max = 63470

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
