# Placement: scan flops, a first placement, chains, timing-driven placement,
# spare cells, repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/outline.tcl
set out $::env(STAGE_DIR)

read_db $::env(DB)

# scan flops
# The swap rebuilds every flop, so the constraints are read after it.
source $flow_dir/scan_swap.tcl
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl

# A fanout bound makes repair build balanced trees for the wide control
# nets (a single rotation amount register steers about 1,000 mux inputs).
set_max_fanout 24 [current_design]

# spare flops, where the outline's plan has them
set handle [open $flow_dir/[dict get $outline spare_plan]]
set spare_plan_text [read $handle]
close $handle
if {[regexp -line {^spare_\S+ .*\mFLOPR?=} $spare_plan_text]} {
  source $flow_dir/spare_flops.tcl
}

# The scan_en tree is built by location after the first placement, so
# the placer's own repair leaves that net alone until then.
set_dont_touch [get_nets scan_en]

# first placement, which gives the chains their order
set density 0.60
global_placement -timing_driven -density $density

# chains and port buffers
source $flow_dir/scan_stitch.tcl
buffer_ports

# The timing-driven placement below rebuilds the buffering of some input
# port nets and can leave a port wired straight to logic, as it did to
# ring_in_data[8] with the fast corner read first. Every net from an input
# port to its one buffer is therefore kept untouched, so that the buffer
# stays in front. The buffer itself can still be resized, and hold buffers
# go behind it.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $kept input port nets kept"

# timing-driven placement with the chains in
global_placement -timing_driven -incremental -density $density

# spare cells, legalized with the rest below
source $flow_dir/spares.tcl

# repair and legalization
# A second round mends the slews that legalization spoils on the long
# wires of the wide control trees, such as the rotation amount's.
estimate_parasitics -placement
repair_design -pre_placement
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# reports at SS
# Clocks are ideal here, so the slack holds the derates and the setup
# uncertainty of the constraints but no clock tree.
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt
check_setup -verbose > $out/check_setup.rpt

set summary [open $out/summary.rpt w]
puts $summary [format "setup WNS (slow)  %8.1f ps" [worst_slack -max -corner slow]]
puts $summary [format "setup TNS (slow)  %8.1f ps" [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS (fast)   %8.1f ps" [worst_slack -min -corner fast]]
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary

# results
write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL_*} $out/placed.v
