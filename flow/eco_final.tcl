# Final database of a metal-only ECO: the routed DEF as it is, its netlists,
# parasitics and reports. No cell is placed, so the base's fill stays.

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

write_db $out/final.odb
write_verilog -remove_cells {TAPCELL_* FILLER*} $out/mimo_dec.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $out/mimo_dec_pg.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mimo_dec.spef
read_spef $out/mimo_dec.spef

# reports
source $flow_dir/clock_report.tcl
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_checks -corner slow -path_delay max -through [get_nets eco1_*_q0] -group_path_count 5 -digits 1 > $out/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt

set summary [open $out/summary.rpt w]
puts $summary [format "setup WNS (slow)  %8.1f ps" [worst_slack -max -corner slow]]
puts $summary [format "setup TNS (slow)  %8.1f ps" [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS (fast)   %8.1f ps" [worst_slack -min -corner fast]]
puts $summary [format "hold TNS (fast)   %8.1f ps" [total_negative_slack -min -corner fast]]
set worst ""
foreach path [find_timing_paths -through [get_nets eco1_*_q0] -path_delay max -corner slow -group_path_count 1000] {
  if {$worst eq "" || [get_property $path slack] < $worst} {
    set worst [get_property $path slack]
  }
}
puts $summary [format "setup WNS through the patch (slow) %8.1f ps" $worst]
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary
