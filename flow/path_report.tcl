# Setup paths at SS on a routed layout, for the analysis of a run: each
# named endpoint's worst path with its clocks, then every cell on the data
# path with its Vt, location and the routed length and fanout of the net it
# drives

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set corner slow

read_db $::env(DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_length {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  expr {[[$net getWire] getLength] / double($::dbu)}
}

set report [open $out/paths.rpt w]
set endpoints [split [string trim [read [open $::env(ENDPOINTS)]]] \n]
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set path [lindex [find_timing_paths -path_delay max -corner $corner -to $pin] 0]
  if {$path eq ""} {
    error "no path to $endpoint"
  }
  puts $report [string repeat = 78]
  puts $report [format "endpoint %s slack %.1f ps" $endpoint [get_property $path slack]]
  with_output_to_variable text {
    report_checks -path_delay max -corner $corner -to $pin -fields {cap slew fanout} -format full_clock_expanded -digits 4
  }
  puts $report $text
  puts $report [format "%-48s %-28s %14s %8s %6s" instance cell location wire_um fanout]
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    if {[get_property $p is_port]} {
      continue
    }
    if {[get_property $p direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $p]]]
    set box [$inst getBBox]
    set net [get_nets -of_objects $p]
    puts $report [format "%-48s %-28s (%5.1f,%5.1f) %8.1f %6d" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [net_length [get_full_name $net]] [llength [get_pins -of_objects $net -filter "direction==input"]]]
  }
}
close $report
