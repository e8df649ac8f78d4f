# Hold at the fast corner on the final database: XOR2 and XNOR2 paths, worst endpoints and the ingress

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set corner fast
set mode [file rootname [file tail $::env(SDC_FILE)]]

read_db $::env(DB)
set ::clock_tree_built 1

# parasitics and constraints
# The parasitics are read before the constraints, so that the port budgets
# count from extracted clock arrivals, and again after them, because a load
# that the constraints set is timed wrongly until the parasitics are read anew.
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

set summary [open $out/summary.rpt w]
set failures {}
puts $summary "mode $mode, corners loaded: [dict keys $corner_process], timed at $corner"
puts $summary "database $::env(DB), parasitics $::env(SPEF)"
puts $summary [format "hold WNS (%s) %.2f ps" $corner [worst_slack -min -corner $corner]]
puts $summary [format "mean clock arrival at %s: clk %.2f ps, ring_clk %.2f ps" $corner \
  [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner]]

# Returns the worst paths of a search, one to an endpoint, worst first.
proc worst_ends {count args} {
  set ends [find_timing_paths -path_delay min -corner $::corner -endpoint_path_count 1 \
    -unique_paths_to_endpoint -group_path_count $count {*}$args]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  lmap pair [lrange $ranked 0 [expr {$count - 1}]] { lindex $pair 1 }
}

# Returns {pin edge arrival} for each data pin of a path, edges from its
# report. With edges given, the report is asked for by pins and edges.
proc path_points {end {edges {}}} {
  set pins {}
  set arrivals {}
  foreach point [get_property $end points] {
    lappend pins [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set through {}
  foreach pin $pins edge [expr {[llength $edges] ? $edges : [lrepeat [llength $pins] ""]}] {
    lappend through [expr {$edge eq "" ? "-through" : "-${edge}_through"}] [get_pins_or_port $pin]
  }
  lset through end-1 [string map {through to} [lindex $through end-1]]
  with_output_to_variable text {
    report_checks -path_delay min -corner $::corner {*}$through -fields input_pin -digits 3
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+([v^])\s+(\S+)} $line -> edge pin] && $pin in $pins} {
      dict set found $pin [expr {$edge eq "^" ? "rise" : "fall"}]
    }
  }
  lmap pin $pins arrival $arrivals {
    if {![dict exists $found $pin]} {
      error "no edge for $pin in the report of the path to [lindex $pins end]"
    }
    list $pin [dict get $found $pin] $arrival
  }
}

proc get_pins_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  get_pins $name
}

# Returns {instance cell input edges delay} for each XOR2 or XNOR2 on a path.
proc xor_stages {points} {
  set stages {}
  foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
    lassign $previous input input_edge input_arrival
    lassign $point output output_edge output_arrival
    set instance [file dirname $output]
    if {[file tail $output] ne "Y" || [file dirname $input] ne $instance} {
      continue
    }
    set cell [[[ord::get_db_block] findInst $instance] getMaster]
    if {[string match X*OR2* [$cell getName]]} {
      lappend stages [list $instance [$cell getName] [file tail $input] $input_edge/$output_edge \
        [format %.2f [expr {$output_arrival - $input_arrival}]]]
    }
  }
  return $stages
}

# Writes a table of paths, each with its XOR stages, pins and edges.
proc write_paths {file paths} {
  set rows [open $file w]
  puts $rows "slack\tendpoint\tstartpoint\tXOR stages (instance cell input edges delay)\tpath (pin edge)"
  foreach {slack points} $paths {
    puts $rows [join [list [format %.2f $slack] [lindex $points end 0] [lindex $points 0 0] \
      [join [xor_stages $points] {; }] [join [lmap point $points { lrange $point 0 1 }] { }]] \t]
  }
  close $rows
}

# Times each path of another session's table by its pins and edges, so that
# both sessions time exactly the same transitions.
proc compare_paths {reference file} {
  set handle [open $reference]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  if {[llength $lines] == 0} {
    error "$reference lists no path"
  }
  set rows [open $file w]
  puts $rows "endpoint\tXOR stages there\tslack there\tslack here\tdifference\tXOR stages here"
  foreach line $lines {
    lassign [split $line \t] slack_there endpoint startpoint stages_there path
    set through {}
    foreach {pin edge} [lrange $path 0 end-2] {
      lappend through -${edge}_through [get_pins_or_port $pin]
    }
    set ends [find_timing_paths -path_delay min -corner $::corner {*}$through \
      -[lindex $path end]_to [get_pins_or_port [lindex $path end-1]] -group_path_count 1]
    if {[llength $ends] != 1} {
      error "path to $endpoint not found"
    }
    set end [lindex $ends 0]
    set points [path_points $end [lmap {pin edge} $path { set edge }]]
    if {[join [lmap point $points { lrange $point 0 1 }] { }] ne $path} {
      error "path to $endpoint found with other pins or edges"
    }
    set slack [get_property $end slack]
    puts $rows [join [list $endpoint $stages_there $slack_there [format %.2f $slack] \
      [format %+.2f [expr {$slack - $slack_there}]] [join [xor_stages $points] {; }]] \t]
  }
  close $rows
}

# XOR2 and XNOR2 cells of every Vt
set xor_outputs {}
set xor_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match X*OR2* $master]} {
    lappend xor_outputs [$inst getName]/Y
    dict lappend xor_masters $master [$inst getName]
  }
}
set xor_pins [get_pins $xor_outputs]
if {[llength $xor_pins] != [llength $xor_outputs]} {
  error "[llength $xor_outputs] XOR2 and XNOR2 outputs, but [llength $xor_pins] pins found"
}

# arc groups of each XOR2 and XNOR2 cell as timed here
set arcs [open $out/xor_arcs.rpt w]
puts $arcs "cell\tinstances\tA to Y groups\tB to Y groups"
dict for {master instances} [lsort -stride 2 $xor_masters] {
  set groups {}
  foreach input {A B} {
    set instance [lindex $instances 0]
    with_output_to_variable text { report_dcalc -from $instance/$input -to $instance/Y -min -corner $corner }
    lappend groups [regexp -all {Arc sense:} $text]
  }
  puts $arcs "$master\t[llength $instances]\t[join $groups \t]"
}
close $arcs
with_output_to_variable text {
  report_dcalc -from [lindex [dict get $xor_masters XNOR2x2_ASAP7_75t_R] 0]/A \
    -to [lindex [dict get $xor_masters XNOR2x2_ASAP7_75t_R] 0]/Y -min -corner $corner -digits 2
}
set dcalc [open $out/xnor2x2_r_dcalc.rpt w]
puts $dcalc $text
close $dcalc

# worst XOR2 and XNOR2 paths
set xor_count 20
set paths {}
foreach end [worst_ends $xor_count -through $xor_pins] {
  lappend paths [get_property $end slack] [path_points $end]
}
if {[llength $paths] / 2 < $xor_count} {
  error "only [expr {[llength $paths] / 2}] hold paths through XOR2 or XNOR2 cells, $xor_count wanted"
}
write_paths $out/xor_paths.tsv $paths
report_checks -path_delay min -corner $corner -through $xor_pins -group_path_count 3 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -fields input_pin -digits 2 > $out/xor_paths.rpt

# every endpoint's worst hold path
set rows [open $out/endpoints.tsv w]
puts $rows "endpoint\tslack\tstartpoint"
foreach end [find_timing_paths -path_delay min -corner $corner -endpoint_path_count 1 -group_path_count 1000000] {
  puts $rows [format "%s\t%.3f\t%s" [get_full_name [get_property $end endpoint]] [get_property $end slack] \
    [get_full_name [get_property $end startpoint]]]
}
close $rows

# against the fast corner alone
if {[info exists ::env(REFERENCE)]} {
  compare_paths $::env(REFERENCE)/xor_paths.tsv $out/xor_paths_compare.tsv

  # endpoints, apart by whether a port begins or ends the path
  set handle [open $::env(REFERENCE)/endpoints.tsv]
  set there {}
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] endpoint slack startpoint
    dict set there $endpoint $slack
  }
  close $handle
  set handle [open $out/endpoints.tsv]
  set differences {}
  set count 0
  foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] endpoint slack startpoint
    if {![dict exists $there $endpoint]} {
      error "endpoint $endpoint has no hold path in $::env(REFERENCE)"
    }
    incr count
    set difference [expr {$slack - [dict get $there $endpoint]}]
    if {abs($difference) >= 0.01} {
      set kind [expr {[string first / $startpoint] < 0 || [string first / $endpoint] < 0 ? "port" : "register"}]
      lappend differences [list $difference $endpoint [dict get $there $endpoint] $slack $kind $startpoint]
    }
  }
  close $handle
  if {$count != [dict size $there]} {
    error "$count endpoints timed here, [dict size $there] in $::env(REFERENCE)"
  }
  set rows [open $out/endpoints_compare.tsv w]
  puts $rows "difference\tendpoint\tslack there\tslack here\tkind\tstartpoint"
  foreach row [lsort -real -decreasing -index 0 $differences] {
    puts $rows [join [lreplace $row 0 0 [format %+.3f [lindex $row 0]]] \t]
  }
  close $rows
  puts $summary "endpoints against $::env(REFERENCE): $count timed, [llength $differences] differ by 0.01 ps or more"
  foreach kind {port register} label {"port paths" "register to register"} {
    set group [lsearch -all -inline -index 4 $differences $kind]
    if {[llength $group]} {
      set low [lindex [lsort -real -index 0 $group] 0]
      set high [lindex [lsort -real -decreasing -index 0 $group] 0]
      set least [lindex [lsort -real -index 2 $group] 0]
      puts $summary [format "  %s: %d, difference %+.2f to %+.2f ps, largest at %s, least slack there %.2f ps (%s)" \
        $label [llength $group] [lindex $low 0] [lindex $high 0] [lindex $high 1] [lindex $least 2] [lindex $least 1]]
    }
  }

  # Register-to-register endpoints must read here as with FF alone, because
  # only the loading of the corners differs. Run r19 measured at most 0.23 ps
  # with FF read first and up to 8.48 ps with SS read first, on release 1.0.
  # Port paths are left out: their budgets count from a reference register
  # that the loaded corners choose, and they moved by up to 8 ps on release
  # 1.1 with FF read first.
  set register_bound 1.0
  set furthest {}
  foreach row [lsearch -all -inline -index 4 $differences register] {
    if {$furthest eq "" || abs([lindex $row 0]) > abs([lindex $furthest 0])} {
      set furthest $row
    }
  }
  if {$furthest eq ""} {
    puts $summary [format "  register to register within %.0f ps of FF alone: none differ by 0.01 ps" $register_bound]
  } elseif {abs([lindex $furthest 0]) > $register_bound} {
    lappend failures [format "register-to-register endpoint %s reads %+.2f ps against FF alone, over %.0f ps" \
      [lindex $furthest 1] [lindex $furthest 0] $register_bound]
  } else {
    puts $summary [format "  register to register within %.0f ps of FF alone: largest %+.2f ps" \
      $register_bound [lindex $furthest 0]]
  }
}

# worst hold endpoints
set rows [open $out/worst_hold.tsv w]
puts $rows "slack\tendpoint\tstartpoint"
foreach end [worst_ends 20] {
  puts $rows [format "%.2f\t%s\t%s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]]
}
close $rows
report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack -format full_clock -digits 2 > $out/worst_hold.rpt

# ingress ports
set rows [open $out/ingress.tsv w]
puts $rows "port\tslack\tendpoint"
set worst_port ""
foreach port [get_ports {s?_axis_tdata[*] s?_axis_tvalid s?_axis_tlast}] {
  set name [get_full_name $port]
  set ends [find_timing_paths -path_delay min -corner $corner -from $port -group_path_count 1]
  if {[llength $ends] != 1} {
    error "ingress port $name has no hold check"
  }
  set slack [get_property [lindex $ends 0] slack]
  puts $rows [format "%s\t%.2f\t%s" $name $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
  regsub {\[\d+\]$} $name {[*]} group
  if {![info exists group_worst($group)] || $slack < [lindex $group_worst($group) 0]} {
    set group_worst($group) [list $slack $name]
  }
  if {$worst_port eq "" || $slack < $worst_slack} {
    set worst_port $name
    set worst_slack $slack
  }
}
close $rows
foreach group [lsort [array names group_worst]] {
  puts $summary [format "ingress %-18s worst hold %.2f ps (%s)" $group {*}$group_worst($group)]
}
report_checks -path_delay min -corner $corner -from [get_ports $worst_port] -format full_clock -digits 2 \
  > $out/ingress.rpt

# Returns sign-off's hold checks at FF in this mode, {slack endpoint} in ps,
# worst first, from its timing facts (sta.tsv, in ns). Its report (hold.rpt)
# must give the same worst endpoint and slack, so that a cut or foreign
# table is caught.
proc signoff_hold {folder} {
  set facts $folder/sta.tsv
  set report $folder/hold.rpt
  foreach file [list $facts $report] {
    if {![file readable $file]} {
      error "$file not found"
    }
  }
  set handle [open $facts]
  set checks {}
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set fields [split $line \t]
    if {[lrange $fields 0 1] ne {slack min}} {
      continue
    }
    lassign [lrange $fields 2 end] check flag slack endpoint
    if {[llength $fields] != 7 || ![string is double -strict $slack] || $endpoint eq ""} {
      close $handle
      error "$facts line $number not understood: $line"
    }
    if {![string match *hold $check]} {
      continue
    }
    lappend checks [list [expr {$slack * 1000.0}] $endpoint]
  }
  close $handle
  if {[llength $checks] == 0} {
    error "$facts holds no hold check"
  }
  set checks [lsort -real -index 0 $checks]

  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^Endpoint:\s+(\S+)} $text -> reported]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> reported_slack]} {
    error "$report gives no endpoint and slack"
  }
  lassign [lindex $checks 0] worst_slack worst_endpoint
  # The names hold brackets, so the endpoint is compared as a literal prefix.
  if {($worst_endpoint ne $reported && [string first "$reported/" $worst_endpoint] != 0)
      || abs($reported_slack * 1000.0 - $worst_slack) > 0.1} {
    error [format "%s gives %s at %.2f ps, %s %s at %.2f ps" $report $reported [expr {$reported_slack * 1000.0}] \
      $facts $worst_endpoint $worst_slack]
  }
  return $checks
}

# against sign-off
# Sign-off's 20 worst hold endpoints at FF are looked up in this session.
# With FF read first they differed by at most 2.21 ps (release 1.0 against
# r08, run r19). The bound allows as much again and rounds up to 5 ps, so a
# pass keeps half of the repair's 10 ps hold margin. With SS read first
# they read exactly the same, because the XOR2 and XNOR2 paths that it
# changes lie 50 ps or more above them, so that order is caught by the
# comparison with FF alone above.
if {[info exists ::env(SIGNOFF_RUN)]} {
  set count 20
  set bound 5.0
  set folder $::env(SIGNOFF_RUN)/timing/$mode/FF
  set failure ""
  if {[catch {signoff_hold $folder} checks]} {
    set failure $checks
  } else {
    set handle [open $out/endpoints.tsv]
    set here {}
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
      lassign [split $line \t] endpoint slack
      dict set here $endpoint $slack
    }
    close $handle

    set rows [open $out/signoff_compare.tsv w]
    puts $rows "endpoint\tslack sign-off\tslack here\tdifference"
    set largest {}
    foreach check [lrange $checks 0 [expr {$count - 1}]] {
      lassign $check slack endpoint
      if {![dict exists $here $endpoint]} {
        set failure "sign-off endpoint $endpoint has no hold path here"
        break
      }
      set difference [expr {[dict get $here $endpoint] - $slack}]
      puts $rows [format "%s\t%.2f\t%.2f\t%+.2f" $endpoint $slack [dict get $here $endpoint] $difference]
      if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference $endpoint]
      }
    }
    close $rows
  }
  if {$failure eq ""} {
    puts $summary [format "against sign-off %s: worst %d endpoints, largest difference %+.2f ps at %s, bound %.0f ps" \
      $folder [expr {min($count, [llength $checks])}] {*}$largest $bound]
    if {abs([lindex $largest 0]) > $bound} {
      set failure [format "difference %+.2f ps at %s exceeds %.0f ps" {*}$largest $bound]
    }
  }
  if {$failure ne ""} {
    lappend failures $failure
  }
}

# verdict
foreach failure $failures {
  puts $summary "HOLD-CHECK FAIL: $mode: $failure"
}
if {[llength $failures]} {
  close $summary
  exit 1
}
if {[info exists ::env(REFERENCE)] || [info exists ::env(SIGNOFF_RUN)]} {
  puts $summary "HOLD-CHECK PASS: $mode"
}
close $summary
