# Clock tree stage by stage at one corner: each clock's nearest and farthest
# sink, traced back to the clock pin, with each stage's cell and wire delay,
# the wire length of the net it drives and that net's fanout

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

read_db $::env(DB)
set ::clock_tree_built 1
# Without SPEF (a database before routing) the wires are estimated from
# placement with the flow's wire values.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $flow_dir/rc.tcl
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Returns the routed length of a net in um, from its wire's shapes.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

proc location {inst} {
  set box [$inst getBBox]
  format "(%.1f, %.1f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
}

# Returns the stages from the clock port to a sink pin, first to last: each
# {instance cell input output net} where input and output are the pins
# through which the clock passes, and net the net that output drives.
proc trace_back {sink} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $sink]
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      # the net is driven by the clock port
      set stages [linsert $stages 0 [list [[lindex [$net getBTerms] 0] getName] port "" "" [$net getName]]]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set mterm [[$candidate getMTerm] getName]
        # a clock gate passes the clock through CLK, a buffer through A
        if {$mterm in {A CLK}} {
          set input $candidate
        }
      }
    }
    if {$input eq ""} {
      error "no clock input on [$inst getName]"
    }
    set stages [linsert $stages 0 [list [$inst getName] [$master getName] \
      [$input getName /] [$driver getName /] [$net getName]]]
    set iterm $input
  }
  return $stages
}

set report [open $out/clock_stages.rpt w]
puts $report "corner $corner, database $::env(DB), parasitics [expr {$spef eq {} ? {estimated from placement} : $spef}]"
foreach clock {clk ring_clk} {
  # every clock pin of a register, latch or macro that the clock reaches
  set sinks {}
  foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set sinks [lsort -real -index 1 $sinks]
  set times [lmap s $sinks {lindex $s 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "\n== %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $sinks] \
    [lindex $times 0] [lindex $times end] $mean]
  foreach {label entry} [list nearest [lindex $sinks 0] farthest [lindex $sinks end]] {
    lassign $entry sink time
    puts $report [format "\n%s sink %s at %.1f ps" $label $sink $time]
    puts $report [format "%-44s %-22s %-16s %8s %8s %8s %8s %6s" stage cell place "in ps" "cell ps" "out ps" "wire ps" "wire um"]
    set previous_out 0.0
    set stages [trace_back $sink]
    foreach stage $stages next [concat [lrange $stages 1 end] [list [list "" "" $sink "" ""]]] {
      lassign $stage inst cell input output net
      set next_input [lindex $next 2]
      set net_obj [$block findNet $net]
      set length [net_length $net_obj]
      set fanout [expr {[llength [$net_obj getITerms]] - 1}]
      if {$cell eq "port"} {
        set in_time 0.0
        set out_time 0.0
        set place ""
      } else {
        set in_time [arrival $input]
        set out_time [arrival $output]
        set place [location [$block findInst $inst]]
      }
      set next_time [arrival $next_input]
      puts $report [format "%-44s %-22s %-16s %8.1f %8.1f %8.1f %8.1f %6.0f  fanout %d" \
        $inst $cell $place $in_time [expr {$out_time - $in_time}] $out_time \
        [expr {$next_time - $out_time}] $length $fanout]
    }
  }
}

# the clock cells by kind: count, and the sum of their output wire lengths
puts $report "\n== clock cells by kind"
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set kind "clock gate $master"
  } elseif {[string match clkbuf* $name] || [string match clk_trunk* $name] || [string match ring_clk_delay* $name]} {
    set kind "tree buffer $master"
  } else {
    continue
  }
  set length 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set length [net_length [$iterm getNet]]
    }
  }
  dict incr kinds "$kind count"
  if {![dict exists $kinds "$kind length"]} {
    dict set kinds "$kind length" 0.0
  }
  dict set kinds "$kind length" [expr {[dict get $kinds "$kind length"] + $length}]
}
foreach key [lsort [dict keys $kinds "* count"]] {
  set kind [string range $key 0 end-6]
  puts $report [format "%-36s %5d cells, %8.0f um of output wire" $kind [dict get $kinds $key] \
    [dict get $kinds "$kind length"]]
}
close $report
