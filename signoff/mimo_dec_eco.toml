# mimo_dec after ECO 1 (symmetric saturation), speed grade 1g0 (1.0 GHz): a metal-only
# change on the grade's routed base, with the base's limits and goals
include = ["signoff/mimo_dec_eco.limits.toml", "signoff/mimo_dec_common.toml"]
design = "eco/eco1/design.json"

[vars]
build = "build/eco1"
base = "build"
grade = "1g0"
eco = "eco1"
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

[frozen]
start = "$base/final/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 is a metal-only change on the base's cells, spares and fill, with the base's pins, outline and clock tree"

# ECO targets: no cell added or moved, and no net rerouted beyond the
# stage's own list of changed nets (build/.../patch/changed_nets.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 781

# the goals of the grade's base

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

# ECO faults: a spare moved, and a clock wire moved
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/move_spare.py --def $build/final/final.def"
fails = "frozen"
needs = ["$build/final/final.def", "$base/final/final.def"]

[[fault]]
name = "clock_wire_moved"
build = "python3 tests/eco/plant_fault.py --def $build/final/final.def --fault clock-segment --out $build/final/final.def"
command = "python3 flow/check_eco_wires.py --base $base/final/final.def --eco $build/final/final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef --changed-nets $build/patch/changed_nets.txt"
says = "ECO WIRES FAIL"
needs = ["$build/final/final.def", "$base/final/final.def", "$build/patch/changed_nets.txt"]

# The search's clock gate, checked against the search's schedule by a check
# bound into the gate's cell, which the main bench may not reach. Gate-level
# runs of the same check: make search-gate.
[[extra_bench]]
top = "mimo_dec_tb"
files = ["build/eco1_src/tb/mimo_dec_tb.sv", "tests/search_gate/search_gate_check.sv", "tests/search_gate/search_gate_bind.sv"]
plusargs = ["+test=workload", "+test=config", "+test=tlast"]
