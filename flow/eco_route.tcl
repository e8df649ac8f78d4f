# Metal-only ECO: the changed nets routed with every other wire held

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# changed nets
set list_file [open $::env(CHANGED_NETS)]
set changed {}
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "ECO route: $name is not a signal net of the patched layout"
  }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} {
  error "ECO route: $::env(CHANGED_NETS) lists no net"
}

# held nets
# The router moves the wires of other nets to make way for new ones, even
# wires marked FIXED or nets under dont_touch. It never moves a special net,
# so every net that is not changed becomes special here, with each wire
# shape (segment with its end extensions, patch or via) copied as a special
# shape of the same rectangle or via. This session's result is used only for
# the changed nets' wiring.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_net $net]
  incr held_nets
}

# Changed nets are routed whole: wire left from the base may still reach a
# pin that the patch took off the net.
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# route
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -congestion_report_file $out/congestion.rpt -verbose
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
write_def $out/scratch.def

# result
# A changed net left without wire, or any violation, stops the stage: the
# scratch DEF stays for a look, and nothing is spliced. A pin that the
# router cannot reach shows as one or the other.
set report [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set unrouted {}
foreach net [dict values $changed] {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL" && $terminals > 1} {
    lappend unrouted [$net getName]
  }
}
set summary [open $out/summary.rpt w]
puts $summary "held nets: $held_nets with $held_shapes shapes as special wires"
puts $summary "changed nets: [dict size $changed], without wire after routing: [llength $unrouted]"
puts $summary "router violations: $violations"
if {[llength $unrouted]} {
  puts $summary "unrouted: [lrange $unrouted 0 19]"
}
close $summary
if {[llength $unrouted] || $violations != 0} {
  error "ECO route: [llength $unrouted] changed nets without wire, $violations violations (see $out/summary.rpt)"
}
