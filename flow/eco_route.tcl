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
#
# The router keeps new wire only the layer's own spacing away from a special
# net, so the held clock nets would lose the double spacing of their
# non-default rule. Each of their shapes therefore gets a routing
# obstruction that reaches out by the rule's spacing less the layer's.
proc keep_out {rule layer x1 y1 x2 y2} {
  if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} {
    return
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return
  }
  set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$margin > 0} {
    odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
      [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  }
}

proc hold_net {net} {
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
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
      foreach box [$via getBoxes] {
        keep_out $rule [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
      }
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      keep_out $rule [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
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
#
# The keep-outs overlap their own clock wires and touch held neighbours, and
# the router counts those among its violations. Only violations that involve
# a changed net are the route's: the rule check on the spliced layout, which
# has no keep-outs, judges everything else.
set report [open $out/drc.rpt]
set violations 0
set held_violations 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $report]] {
  set ours 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $changed $name]} {
      set ours 1
    }
  }
  incr [expr {$ours ? "violations" : "held_violations"}]
}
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
puts $summary "router violations on changed nets: $violations"
puts $summary "router violations among held shapes and keep-outs, not counted: $held_violations"
if {[llength $unrouted]} {
  puts $summary "unrouted: [lrange $unrouted 0 19]"
}
close $summary
if {[llength $unrouted] || $violations != 0} {
  error "ECO route: [llength $unrouted] changed nets without wire, $violations violations (see $out/summary.rpt)"
}
