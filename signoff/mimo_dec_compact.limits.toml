# MIMO decoder in the compact outline, 1.0 GHz, with ECO 1's function:
# the limits of the specification, and the derivative's outline
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# each SRAM at full rate
[power]
macro_mw.fakeram7_256x256 = 5.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# ingress from the Doppler engine
[[timing.port]]
name = "s*_axis_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# egress to the angle engine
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

# compact outline, frozen at release 1.4: 236.79 x 189.81 um,
# within the specification's bound of 45,000 um2 and 1.2 to 1.6
[[goal]]
figure = "die_area_um2"
min = 44940
max = 44950

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.24
max = 1.26
