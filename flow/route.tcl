# Routing: global route, repair on routed estimates, detailed route and antenna check

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/outline.tcl
set out $::env(STAGE_DIR)

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set_max_fanout 24 [current_design]

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file $out/congestion.rpt -verbose

# repair on the global routes
# The edits are routed incrementally, so the routes of untouched nets stay.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [dict get $outline hold_margin]
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/groute_paths.rpt
set summary [open $out/summary.rpt w]
puts $summary [format "global route setup WNS (slow)  %8.1f ps" [worst_slack -max -corner slow]]
puts $summary [format "global route setup TNS (slow)  %8.1f ps" [total_negative_slack -max -corner slow]]
puts $summary [format "global route hold WNS (fast)   %8.1f ps" [worst_slack -min -corner fast]]
close $summary

# detailed route
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1

# ingress hold padding, on extracted wires
# The ingress ports keep only 259 ps of the period at 1.1 GHz. Their hold
# buffers are placed at the tree stage in steps of a whole buffer (about
# 16 ps at FF and 40 ps at SS), and on estimated wires that put the port
# registers' clock some 5 to 12 ps later against the mean arrival than
# extraction does, so some ports end with more hold slack than the margin
# asks and too little setup slack (r20's 1g1 layout: -2.5 ps of setup at SS
# beside +26.5 ps of hold at FF on s3_axis_tdata[97]). Here, on extracted
# wires, an ingress path with less than 10 ps of setup slack loses the hold
# buffer nearest its register if it keeps 5 ps of hold slack without it.
# The layout's extracted FF hold read within 1.32 ps of sign-off's on the
# 20 worst endpoints of the first 1g1 layout (make hold-check), so 5 ps is
# about four times that agreement. The nets that the removal joins are
# routed again.
proc ingress_hold_trim_candidates {} {
  set candidates {}
  foreach port [get_ports {s?_axis_tdata[*] s?_axis_tvalid s?_axis_tlast}] {
    set late [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
    set early [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
    if {$late eq "" || $early eq "" || [get_property $late slack] >= 10} {
      continue
    }
    set previous ""
    set last ""
    set last_delay 0
    foreach point [get_property $early points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set arrival [get_property $point arrival]
      if {[string match hold* [get_full_name $cell]] && $previous ne ""} {
        set last $cell
        set last_delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {$last ne "" && [get_property $early slack] - $last_delay >= 5} {
      lappend candidates [get_full_name $last]
      puts [format "ingress hold trim: %s setup %.1f ps, hold %.1f ps, %s of %.1f ps removed" [get_full_name $port] \
        [get_property $late slack] [get_property $early slack] [get_full_name $last] $last_delay]
    }
  }
  return $candidates
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
read_spef $out/routed.spef
puts [format "routed, extracted: setup WNS (slow) %.1f ps, hold WNS (fast) %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
set trimmed [ingress_hold_trim_candidates]
puts "ingress hold trim: [llength $trimmed] hold buffers removed"
if {[llength $trimmed]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  # the register pins behind each buffer, whose net the removal joins
  set loads {}
  foreach name $trimmed {
    foreach load [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
      }
    }
  }
  remove_buffers {*}$trimmed
  foreach load $loads {
    set net [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_trim.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $out/antenna.rpt

# results
write_db $out/route.odb
write_def $out/route.def
