# The block in its timing parent at one corner, in one mode: flat or from its Liberty model

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set way $::env(WAY)
set parent $::env(PARENT_DIR)

# the block, then the parent
if {$way eq "flat"} {
  read_verilog $::env(NETLIST)
} elseif {$way eq "model"} {
  read_lef $::env(LEF)
  read_liberty -corner $corner $::env(LIBERTY)
} else {
  error "WAY is $way, not flat or model"
}
read_verilog $parent/parent.v
link_design -hier mimo_dec_parent
if {[llength [get_cells u_block/*]] > 0 != ($way eq "flat")} {
  error "u_block is [expr {$way eq "flat" ? "not" : ""}] hierarchical in a $way session"
}

# parasitics and constraints
# The parent's wires join each neighbour to the block's pin, and the block's
# own parasitics go below its instance.
read_spef $parent/parent.spef
if {$way eq "flat"} {
  read_spef -path u_block $::env(SPEF)
}
read_sdc $::env(PARENT_SDC)
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

set summary [open $out/summary.rpt w]
puts $summary "session $way $mode $corner"
puts $summary "block [expr {$way eq "flat" ? "$::env(NETLIST) with $::env(SPEF)" : $::env(LIBERTY)}]"
puts $summary "constraints $::env(PARENT_SDC)"
puts $summary [format "worst setup %.3f ps, worst hold %.3f ps" [worst_slack -max] [worst_slack -min]]

# every port bit of the block through its neighbour, worst path each way
set handle [open $parent/ports.tsv]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set table [open $out/ports.tsv w]
puts $table "port\tinterface\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint\twire_ps"
set shown {}
set port_registers {}
foreach row $rows {
  lassign [split $row \t] port direction kind neighbour clock
  set cell [get_cells $neighbour]
  set line [list $port $kind]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $cell -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $cell -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      lappend line none -
      continue
    }
    set end [lindex $ends 0]
    lappend line [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
    if {$delay eq "max" && $way eq "flat" && $kind ni {"core reset" "ring reset"}} {
      if {$direction eq "input"} {
        set register [get_property $end endpoint_clock_pin]
        set register_clock [get_name [get_property $end endpoint_clock]]
      } else {
        set register [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]] \
          -filter "is_register_clock == 1"]
        set register_clock [get_name [get_property $end startpoint_clock]]
        if {[llength $register] != 1} {
          error "the register that drives $port has [llength $register] clock pins"
        }
      }
      dict set port_registers [get_full_name $register] $register_clock
      dict set neighbour_pins $clock $neighbour/CLK
    }

    # The late wire between the neighbour and the block's first or last
    # cell, which the model lumps into its pin, from the path's report.
    if {$delay eq "max"} {
      set through [expr {$direction eq "input" ? "-from" : "-to"}]
      with_output_to_variable text { report_checks $through $cell -path_delay max -fields input_pin -digits 3 }
      set lines [lsearch -all -inline -regexp [split $text \n] {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+\S+}]
      set pins [lmap entry $lines { lindex $entry 3 }]
      set at [lsearch -exact $pins [expr {$direction eq "input" ? "$neighbour/QN" : "$neighbour/D"}]]
      if {$at < 0 || ($direction eq "input" && $at + 1 >= [llength $lines])} {
        error "the report of $port's path does not pass its neighbour's data pin"
      }
      set wire [lindex $lines [expr {$direction eq "input" ? $at + 1 : $at}] 0]
    }
  }
  if {![info exists wire]} {
    error "$port has no setup path, so its wire is not known"
  }
  lappend line [format %.3f $wire]
  unset wire
  puts $table [join $line \t]

  # one path of each interface in full, to show the parent's side
  if {$kind ni $shown} {
    lappend shown $kind
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      report_checks $through $cell -path_delay $delay -format full_clock_expanded -fields {input_pin slew} \
        -digits 3 >> $out/interfaces.rpt
    }
  }
}
close $table

# Returns a clock's rising arrival at a pin, midway between early and late.
proc clock_arrival {name clock} {
  with_output_to_variable text { report_arrival [get_pins $name] }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $name"
  }
  expr {($early + $late) / 2.0}
}

# mean clock arrival at the port registers
# The block's registers on the ports' worst setup paths, each midway between
# its early and late arrival, against the neighbours' latency.
if {$way eq "flat"} {
  foreach clock {clk ring_clk} {
    set arrivals {}
    dict for {name owner} $port_registers {
      if {$owner eq $clock} {
        lappend arrivals [clock_arrival $name $clock]
      }
    }
    if {[llength $arrivals] == 0} {
      error "no $clock port register"
    }
    puts $summary [format "mean %s arrival at %d port registers %.2f ps, neighbours' latency %.2f ps" $clock \
      [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [clock_arrival [dict get $neighbour_pins $clock] $clock]]
  }
}

# hold inside the block, register to register
# Every endpoint inside the block whose worst hold path starts at one of
# its own registers; the neighbours and the parent's ports are left out.
if {$way eq "flat"} {
  set block_registers {}
  foreach cell [all_registers -cells] {
    if {[string match u_block/* [get_full_name $cell]]} {
      lappend block_registers $cell
    }
  }
  set table [open $out/register_hold.tsv w]
  puts $table "endpoint\tslack_ps\tstartpoint"
  set count 0
  foreach end [find_timing_paths -path_delay min -from $block_registers -endpoint_path_count 1 \
      -unique_paths_to_endpoint -group_path_count 1000000] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![string match u_block/* $endpoint]} {
      continue
    }
    puts $table [format "%s\t%.3f\t%s" $endpoint [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    incr count
  }
  close $table
  puts $summary "register-to-register hold endpoints inside the block: $count"
  report_checks -path_delay min -from $block_registers -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew} -digits 3 > $out/register_hold.rpt
}
close $summary
