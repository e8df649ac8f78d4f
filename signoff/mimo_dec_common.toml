# mimo_dec: the sign-off settings that every configuration shares
# Each configuration includes this file and sets [vars] build (its build
# folder), grade, eco and outline (its values of make's GRADE, ECO and
# OUTLINE), and the spare cluster that the cluster fault drops, with the
# floorplan check's line for it.

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.config_req", "u_config_cdc.config_ack", "u_config_cdc.status_req", "u_config_cdc.status_ack"]
reason = "four-phase handshake flops, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_search_enable", "u_config_cdc.hold_shift", "u_config_cdc.hold_frame_last", "u_config_cdc.hold_offsets", "u_config_cdc.hold_tlast_error", "u_config_cdc.hold_frame_offsets"]
reason = "hold registers, still while the handshake's synchronized ack or req enables the load"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added in layout; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from ring_clk to clk"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# floorplan and scan targets
[[fault]]
name = "central_cell_moved"
build = "python3 tests/faults/move_central_cell.py --def $build/final/final.def"
command = "python3 flow/check_floorplan.py --def $build/final/final.def --floorplan $build/floorplan/floorplan.def --platform $FLOW_HOME/platforms/asap7 --outline '$outline'"
says = "every rotation and Hadamard cell inside the central region (1 outside"
needs = ["$build/final/final.def", "$build/floorplan/floorplan.def"]

# scan shift on the final netlist
[[fault]]
name = "scan_enable_cut"
build = "python3 tests/faults/cut_scan_enable.py --netlist $build/final/mimo_dec.v"
command = "make scan-shift GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "SCAN FAIL"
needs = ["$build/final/mimo_dec.v"]

# four-state reset
[[fault]]
name = "error_stop_without_reset"
patch = "tests/faults/xprop_error_stop_reset.patch"
build = "make eco-src ECO=$eco OUTLINE=$outline"
command = "make xprop-rtl GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "XPROP FAIL: a control output was unknown after reset"

# read-to-egress latency
[[fault]]
name = "egress_stages"
patch = "tests/faults/latency_egress_stages.patch"
build = "make eco-src ECO=$eco OUTLINE=$outline"
command = "make latency GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "LATENCY FAIL: 9 cycles from read to egress, limit 8"

# SRAM model
[[fault]]
name = "sram_or_write"
patch = "tests/faults/sram_or_write.patch"
command = "make sram-model GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "word written twice"

# hand-off views: the abstract against the netlist, and a model's read-back
[[fault]]
name = "abstract_pin_dropped"
build = "python3 tests/faults/drop_lef_pin.py --lef $build/views/mimo_dec.lef"
command = "make views-check GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "1 missing from the abstract ['ring_out_valid']"
needs = ["$build/views/mimo_dec.lef", "$build/views/mimo_dec_slow.lib", "$build/views/mimo_dec_fast.lib",
  "$build/views/mimo_dec_shift_slow.lib", "$build/views/mimo_dec_shift_fast.lib",
  "$build/views/work/slow/reset_paths.rpt", "$build/views/work/fast/reset_paths.rpt",
  "$build/final/final.def", "$build/synth/mimo_dec.v"]

[[fault]]
name = "model_cell_renamed"
build = "python3 tests/faults/rename_lib_cell.py --lib $build/views/mimo_dec_slow.lib"
command = "make views-check GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "VIEWS FAIL: $build/views/mimo_dec_slow.lib does not read back"
needs = ["$build/views/mimo_dec.lef", "$build/views/mimo_dec_slow.lib", "$build/views/mimo_dec_fast.lib",
  "$build/views/mimo_dec_shift_slow.lib", "$build/views/mimo_dec_shift_fast.lib",
  "$build/views/work/slow/reset_paths.rpt", "$build/views/work/fast/reset_paths.rpt",
  "$build/final/final.def", "$build/synth/mimo_dec.v"]

# equivalence of the final netlist with the RTL
[[fault]]
name = "final_gate_changed"
build = "python3 tests/faults/and_to_or.py --netlist $build/final/mimo_dec.v"
command = "make equiv-verdict GRADE=$grade ECO=$eco OUTLINE=$outline"
says = "EQUIV FAIL: $build/final/mimo_dec.v differs from the RTL"
needs = ["$build/final/mimo_dec.v", "$build/synth/mimo_dec.v",
  "$build/synth/stages/adders.v",
  "$build/synth/stages/cells.v",
  "$build/synth/stages/clean.v",
  "$build/synth/stages/filled.v",
  "$build/synth/stages/gathered.v",
  "$build/synth/stages/joined.v",
  "$build/synth/stages/mapped.v",
  "$build/synth/stages/merged.v",
  "$build/synth/stages/picked.v",
  "$build/synth/stages/sized.v",
  "$build/synth/stages/sums.v",
  "$build/synth/stages/tidied.v"]

# design review R1, R3 and D1
# The bench of an ECO reads the patched copy of the sources, which the build
# step makes again from the faulty tree (for the base it does nothing).
[[fault]]
name = "natural_rows"
patch = "tests/faults/r1_natural_rows.patch"
build = "make eco-src ECO=$eco OUTLINE=$outline"
fails = "bench:run/test=lags"

[[fault]]
name = "stall_without_reread"
patch = "tests/faults/r3_stall_no_reread.patch"
build = "make eco-src ECO=$eco OUTLINE=$outline"
fails = "bench:run/test=backpressure"

[[fault]]
name = "tlast_resync"
patch = "tests/faults/d1_tlast_resync.patch"
build = "make eco-src ECO=$eco OUTLINE=$outline"
fails = "bench:run/test=tlast"

# spare cells: a cluster missing from the layout
[[fault]]
name = "spare_cluster_missing"
build = "python3 tests/faults/drop_spare_cluster.py --def $build/final/final.def --cluster $spare_cluster"
command = "python3 flow/check_floorplan.py --def $build/final/final.def --floorplan $build/floorplan/floorplan.def --platform $FLOW_HOME/platforms/asap7 --outline '$outline'"
says = "$spare_clusters_says"
needs = ["$build/final/final.def", "$build/floorplan/floorplan.def"]

# review finding F3: a range bin of 513 cycles
[[fault]]
name = "rangebin_extra_cycle"
patch = "tests/faults/f3_rangebin_extra_cycle.patch"
build = "make eco-src ECO=$eco OUTLINE=$outline"
fails = "bench:run/test=workload"
