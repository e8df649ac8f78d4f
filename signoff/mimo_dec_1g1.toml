# mimo_dec, speed grade 1g1 (1.1 GHz): the same RTL, pins and outline as
# 1g0, closed at a core period of 0.909 ns
include = ["signoff/mimo_dec_1g1.limits.toml", "signoff/mimo_dec_common.toml"]
design = "design.json"

[vars]
build = "build/1g1"
grade = "1g1"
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
vars = { GRADE = "1g1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload at the grade's core period
[power]
workload = "test=workload +period_ns=0.909"

# the goals of release 1.1, with logic and clock power scaled with the clock

# the mean clock arrival at the port registers, worst clock and corner
[[goal]]
figure = "clock_latency_ns"
max = 0.330

[[goal]]
figure = "clock_skew_ns"
max = 0.050

# logic and clock power at TT on the workload, the SRAMs left out:
# 27.5 mW at 1.0 GHz times 1.1
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 30.3

# The search's clock gate, checked against the search's schedule by a check
# bound into the gate's cell, which the main bench may not reach. Gate-level
# runs of the same check: make search-gate.
[[extra_bench]]
top = "mimo_dec_tb"
files = ["tb/mimo_dec_tb.sv", "tests/search_gate/search_gate_check.sv", "tests/search_gate/search_gate_bind.sv"]
plusargs = ["+test=workload", "+test=config", "+test=tlast"]
