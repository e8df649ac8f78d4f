# Functional model with the reset pins held to the block's own bound

# reset pins: paths to the first synchronizer stage
# The functional SDC bounds each reset pin to its first stage by one period
# of that stage's clock, without clock latency. The report holds each path's
# delay plus the stage's setup time, which the model's setup must not
# undercut.
set report [open $out/reset_paths.rpt w]
puts $report "# corner pin clock edge need_ps slack_ps"
set first_stages {}
foreach port {rst_n ring_rst_n} {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1 -corner $corner]
    if {[llength $ends] != 1} {
      error "$port reaches [llength $ends] endpoints, expected only its first synchronizer stage"
    }
    set end [lindex $ends 0]
    set clock [get_name [get_property $end endpoint_clock]]
    set period [get_property [get_clocks $clock] period]
    set need [expr {[get_property $end arrival] + $period - [get_property $end required]}]
    puts $report [format "%s %s %s %s %.2f %.2f" $corner $port $clock $edge $need [get_property $end slack]]
    set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
    if {$clock_pin ni $first_stages} {
      lappend first_stages $clock_pin
    }
  }
}
close $report

# scan chain 0's entry
# The functional SDC also bounds scan_in into the ring domain by one ring
# period without clock latency, and only chain 0 starts there. Its setup is
# taken from the second model like the reset pins', or the writer credits
# the ring tree to a parent that times the same bound.
set report [open $out/scan_entry_paths.rpt w]
puts $report "# corner pin clock edge need_ps slack_ps"
set entry_ports {}
foreach port [get_ports {scan_in[*]}] {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -to [get_clocks ring_clk] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1 -corner $corner]
    if {[llength $ends] == 0} {
      continue
    }
    if {[llength $ends] != 1} {
      error "[get_full_name $port] reaches [llength $ends] ring_clk endpoints, expected only its chain's first register"
    }
    set end [lindex $ends 0]
    # The port's own input delay is left out, as the model leaves it out.
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set period [get_property [get_clocks ring_clk] period]
    set need [expr {[get_property $end arrival] - $start + $period - [get_property $end required]}]
    puts $report [format "%s %s ring_clk %s %.2f %.2f" $corner [get_full_name $port] $edge $need [get_property $end slack]]
    set clock_pin [get_full_name [get_property $end endpoint_clock_pin]]
    if {$clock_pin ni $first_stages} {
      lappend first_stages $clock_pin
    }
    if {[get_full_name $port] ni $entry_ports} {
      lappend entry_ports [get_full_name $port]
    }
  }
}
close $report
if {[llength $entry_ports] != 1} {
  error "scan inputs into the ring domain: [llength $entry_ports] ($entry_ports), expected chain 0's alone"
}

write_timing_model -corner $corner -library_name $model -cell_name mimo_dec $out/${model}_writer.lib

# The writer leaves out exceptions given with -to, so its setup check on a
# reset pin credits the whole clock tree up to the first stage. A second
# model is written with those stages' clock pins ideal at zero latency, and
# only the reset pins' setup groups are taken from it. The second model
# cannot stand alone, because its clocks' minimum tree latency reads 0.
set_clock_latency 0 [get_pins $first_stages]
write_timing_model -corner $corner -library_name $model -cell_name mimo_dec $out/${model}_ideal_stage.lib

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# first and last index of the group whose opening brace is the first at or
# after start
proc group_range {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      return [list $open $index]
    }
  }
  error "unbalanced braces after index $start"
}

# first and last index of the setup group of a pin
proc setup_group {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "no pin $pin in the model"
  }
  lassign [group_range $text $start] open close
  set found {}
  set position $open
  while {[set timing [string first "timing() \{" $text $position]] >= 0 && $timing < $close} {
    set range [group_range $text $timing]
    if {[regexp {timing_type : setup_rising;} [string range $text $timing [lindex $range 1]]]} {
      lappend found [list $timing [lindex $range 1]]
    }
    set position [lindex $range 1]
  }
  if {[llength $found] != 1} {
    error "pin $pin has [llength $found] setup groups, expected 1"
  }
  return [lindex $found 0]
}

proc template {text name} {
  set start [string first "lu_table_template($name) \{" $text]
  if {$start < 0} {
    error "no table template $name"
  }
  return [string range $text $start [lindex [group_range $text $start] 1]]
}

# merge
set written [read_text $out/${model}_writer.lib]
set ideal [read_text $out/${model}_ideal_stage.lib]
foreach port [list rst_n ring_rst_n {*}$entry_ports] {
  set source [string range $ideal {*}[setup_group $ideal $port]]
  set old [string range $written {*}[setup_group $written $port]]
  regexp {related_pin : "([^"]+)"} $old -> old_clock
  regexp {related_pin : "([^"]+)"} $source -> new_clock
  if {$old_clock ne $new_clock} {
    error "$port: setup against $old_clock in the first model and $new_clock in the second"
  }

  # A table whose template has other index points in the second model
  # (chain 0's entry, where the ideal clock pin changes the last point)
  # takes that template along under a name of its own.
  foreach name [lsort -unique [regexp -all -inline {template_\d+} $source]] {
    set theirs [template $ideal $name]
    if {$theirs eq [template $written $name]} {
      continue
    }
    set renamed ${name}_ideal_stage
    set source [string map [list "($name)" "($renamed)"] $source]
    if {[string first "lu_table_template($renamed)" $written] < 0} {
      set at [string first "lu_table_template($name) \{" $written]
      set added [string map [list "($name)" "($renamed)"] $theirs]
      set written "[string range $written 0 $at-1]$added\n  [string range $written $at end]"
    }
  }
  set written [string replace $written {*}[setup_group $written $port] $source]
}
set handle [open $out/$model.lib w]
puts -nonewline $handle $written
close $handle
