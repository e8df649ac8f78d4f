# mimo_dec, speed grade 1g0 (1.0 GHz)
include = ["signoff/mimo_dec.limits.toml", "signoff/mimo_dec_common.toml"]
design = "design.json"

[vars]
build = "build"
grade = "1g0"
eco = ""
outline = ""
spare_cluster = "spare_x05y06"
spare_clusters_says = "spare clusters 46 of 47 (missing: ['spare_x05y06'])"

[files]
synth = "$build/synth/mimo_dec.v"
def = "$build/final/final.def"
gds = "$build/final/mimo_dec.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1g0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.1: clock insertion delay and power taken back in the frozen
# outline (the specification's limits, in the included file, stand as they are)

# the mean clock arrival at the port registers, worst clock and corner
[[goal]]
figure = "clock_latency_ns"
max = 0.330

[[goal]]
figure = "clock_skew_ns"
max = 0.050

# logic and clock power at TT on the workload, the SRAMs left out
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.5

# The search's clock gate, checked against the search's schedule by a check
# bound into the gate's cell, which the main bench may not reach. Gate-level
# runs of the same check: make search-gate.
[[extra_bench]]
top = "mimo_dec_tb"
files = ["tb/mimo_dec_tb.sv", "tests/search_gate/search_gate_check.sv", "tests/search_gate/search_gate_bind.sv"]
plusargs = ["+test=workload", "+test=config", "+test=tlast"]
