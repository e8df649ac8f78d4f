# mimo_dec in the compact outline (release 1.4): ECO 1's function built
# into a full layout of its own at grade 1g0 (1.0 GHz)
include = ["signoff/mimo_dec_compact.limits.toml", "signoff/mimo_dec_common.toml"]
design = "eco/eco1/design.json"

[vars]
build = "build/compact"
grade = "1g0"
eco = ""
outline = "compact"
spare_cluster = "spare_x01y04"
spare_clusters_says = "spare clusters 48 of 49 (missing: ['spare_x01y04'])"
spare_flop = "spare_x05y06_FLOP_0"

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

# release 1.3's goals at grade 1g0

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

# spare flops: one left off its chain, in the final DEF (floorplan check)
# and in the final netlist (chain tracer of the scan shift)
[[fault]]
name = "spare_flop_off_chain"
build = "python3 tests/faults/unchain_spare_flop.py --def $build/final/final.def --flop $spare_flop"
command = "python3 flow/check_floorplan.py --def $build/final/final.def --floorplan $build/floorplan/floorplan.def --platform $FLOW_HOME/platforms/asap7 --outline '$outline'"
says = "spare flops on a scan chain 55 of 56 (off: ['$spare_flop'])"
needs = ["$build/final/final.def", "$build/floorplan/floorplan.def"]

[[fault]]
name = "spare_flop_off_chain_netlist"
build = "python3 tests/faults/unchain_spare_flop.py --netlist $build/final/mimo_dec.v --flop $spare_flop"
command = "make scan-shift GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "CHAIN FAULT: 1 scan flops on no chain, such as $spare_flop"
needs = ["$build/final/mimo_dec.v"]

# The search's clock gate, checked against the search's schedule by a check
# bound into the gate's cell, which the main bench may not reach. Gate-level
# runs of the same check: make search-gate.
[[extra_bench]]
top = "mimo_dec_tb"
files = ["build/eco1_src/tb/mimo_dec_tb.sv", "tests/search_gate/search_gate_check.sv", "tests/search_gate/search_gate_bind.sv"]
plusargs = ["+test=workload", "+test=config", "+test=tlast"]
