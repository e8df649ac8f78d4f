# One FF hold path stage by stage, in the timer that runs this script

set out $::env(STAGE_DIR)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

# libraries and layout
# LIBERTY lists the FF views to read, as sign-off does, into one corner;
# without it the layout stages' setup loads the corners (CORNER=fast for FF
# alone).
if {[info exists ::env(LIBERTY)]} {
  set_thread_count $::env(THREADS)
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  set corner_option {}
} else {
  source $flow_dir/setup.tcl
  set corner_option {-corner fast}
}
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
}

# parasitics and constraints
# SPEF_ONCE reads the parasitics after the constraints only, as sign-off does.
set ::clock_tree_built 1
if {![info exists ::env(SPEF_ONCE)]} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Returns what a report command prints. OpenROAD prints reports through the
# timer's own channel, which with_output_to_variable does not catch.
proc captured {script} {
  if {[info commands ::sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    uplevel 1 $script
    return [sta::redirect_string_end]
  }
  uplevel 1 [list with_output_to_variable ::captured_text $script]
  return $::captured_text
}

proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  get_pins $name
}

# the path and its check
set from [pin_or_port $::env(FROM)]
set to [pin_or_port $::env(TO)]
set report [open $out/path.rpt w]
set path [lindex [find_timing_paths -path_delay min {*}$corner_option -from $from -to $to] 0]
if {$path eq ""} {
  error "no hold path from $::env(FROM) to $::env(TO)"
}
puts $report [format "slack %.4f ps" [get_property $path slack]]
set text [captured {
  report_checks -path_delay min {*}$corner_option -from $from -to $to -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 4
}]
puts $report $text

# every arc of the report, with its tables
# Clock pins of the launch and capture trees, and the data pins, in order.
set pins {}
foreach line [split $text \n] {
  if {[regexp {^\s*(?:\d+\s+)?(?:-?[0-9.]+\s+){2,4}[v^]\s+(\S+)\s+\(} $line -> pin] && [string first / $pin] > 0} {
    lappend pins $pin
  }
}
foreach previous [lrange $pins 0 end-1] pin [lrange $pins 1 end] {
  if {[file dirname $previous] ne [file dirname $pin]} {
    continue
  }
  set arc [captured {
    report_dcalc -from [get_pins $previous] -to [get_pins $pin] -min {*}$corner_option -digits 4
  }]
  puts $report "==== arc $previous -> $pin"
  puts $report $arc
}
# The capture side ends at the endpoint's clock pin, which an SRAM names clk.
set capture [lindex $pins end]
set arc [captured {
  report_dcalc -from [get_pins $capture] -to $to -min {*}$corner_option -digits 4
}]
puts $report "==== check $capture -> $::env(TO)"
puts $report $arc

# nets of the path
set nets {}
foreach pin $pins {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set text [captured {
    report_net -digits 4 {*}$corner_option $net
  }]
  puts $report "==== net of $pin"
  puts $report $text
  lappend nets $net
}
close $report
set handle [open $out/nets.txt w]
puts $handle [join [lsort -unique $nets] \n]
close $handle
