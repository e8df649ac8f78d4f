# Procedures of a metal-only patch: registers found by name and pin, and
# free spare cells taken nearest first and wired onto the base's nets

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_changed [dict create]
set eco_used {}

# the free spares, by type: a spare is free while every input sits on one
# of its cluster's tie nets
proc eco_free_spares {} {
  global eco_block eco_free
  set eco_free [dict create]
  foreach inst [$eco_block getInsts] {
    if {![regexp {^(spare_x\d+y\d+)_([A-Z0-9]+)_\d+$} [$inst getName] -> cluster type] || $type eq "TIELO"} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match ${cluster}_low_* [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {$free} {
      dict lappend eco_free $type $inst
    }
  }
  return $eco_free
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nearest free spare of a type to a point in database units
proc eco_take {type x y} {
  global eco_free eco_used eco_dbu
  if {![dict exists $eco_free $type] || ![llength [dict get $eco_free $type]]} {
    error "eco: no free spare of type $type"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $eco_free $type] {
    lassign [eco_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set eco_free $type [lsearch -all -inline -not -exact [dict get $eco_free $type] $best]
  lappend eco_used [list [$best getName] [expr {double($best_distance) / $eco_dbu}]]
  return $best
}

# moves one pin onto a net, and notes both nets as changed
proc eco_connect {inst pin net} {
  global eco_changed
  # spares and their tie nets are dont_touch against repair, which also
  # bars this edit: the marks are lifted around it and set again
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set eco_changed [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set eco_changed [$net getName] 1
}

proc eco_new_net {name} {
  global eco_block eco_changed
  set net [odb::dbNet_create $eco_block $name]
  dict set eco_changed $name 1
  return $net
}

# the register instances of one group, by bit, from a pattern with one
# capture group for the bit index
proc eco_registers {pattern} {
  global eco_block
  set found [dict create]
  foreach inst [$eco_block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
      dict set found $bit $inst
    }
  }
  return $found
}

# The non-scan loads of a register's QN net: every load but scan inputs
proc eco_functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A 16-bit register value that reads 1000...000 (-32768) is passed on as
# 1000...001 (-32767): bit 0 becomes b0 | (b15 & ~|b[14:1]). The flops
# have only an inverted output, so the gates read each bit's QN net q:
# q0' = q0 & (q15 | ~&q[14:1]). Three AND4 take bits 1 to 12, a fourth
# joins bit 13, a NAND2 joins bit 14, and an OAI21 with an inverter applies
# bit 15 and the old q0. Every functional load of q0 moves to q0', and the
# scan input on q0 stays, so the chains keep their order and length. The
# gates are the nearest free spares to the value's registers. Returns the
# new net. With pin D, the spare plan's estimate puts the same gates on the
# registers' inputs instead, where they decode another value with the same
# delay.
proc eco_min_to_next {name registers {pin QN}} {
  set x 0
  set y 0
  foreach bit [dict keys $registers] {
    lassign [eco_centre [dict get $registers $bit]] cx cy
    set x [expr {$x + $cx / 16.0}]
    set y [expr {$y + $cy / 16.0}]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    set q($bit) [[[dict get $registers $bit] findITerm $pin] getNet]
    if {$q($bit) eq "NULL"} {
      error "eco: $name bit $bit has no $pin net"
    }
  }
  set loads [expr {$pin eq "D" ? [[dict get $registers 0] findITerm D] : [eco_functional_loads $q(0)]}]
  if {![llength $loads]} {
    error "eco: $name bit 0 drives no functional load"
  }

  set and0 [eco_take AND4 $x $y]
  set and1 [eco_take AND4 $x $y]
  set and2 [eco_take AND4 $x $y]
  set and3 [eco_take AND4 $x $y]
  set nand [eco_take NAND2 $x $y]
  set oai [eco_take OAI21 $x $y]
  set inv [eco_take INV $x $y]

  set ones0 [eco_new_net ${name}_ones0]
  set ones1 [eco_new_net ${name}_ones1]
  set ones2 [eco_new_net ${name}_ones2]
  set ones [eco_new_net ${name}_ones]
  set some [eco_new_net ${name}_some]
  set bit0 [eco_new_net ${name}_bit0]
  set next [eco_new_net ${name}_q0]

  foreach pin {A B C D} bit {1 2 3 4} {
    eco_connect $and0 $pin $q($bit)
  }
  foreach pin {A B C D} bit {5 6 7 8} {
    eco_connect $and1 $pin $q($bit)
  }
  foreach pin {A B C D} bit {9 10 11 12} {
    eco_connect $and2 $pin $q($bit)
  }
  eco_connect $and0 Y $ones0
  eco_connect $and1 Y $ones1
  eco_connect $and2 Y $ones2
  eco_connect $and3 A $ones0
  eco_connect $and3 B $ones1
  eco_connect $and3 C $ones2
  eco_connect $and3 D $q(13)
  eco_connect $and3 Y $ones
  eco_connect $nand A $ones
  eco_connect $nand B $q(14)
  eco_connect $nand Y $some
  eco_connect $oai A1 $q(15)
  eco_connect $oai A2 $some
  eco_connect $oai B $q(0)
  eco_connect $oai Y $bit0
  eco_connect $inv A $bit0
  eco_connect $inv Y $next
  # The buffers and inverters on q0 that lead to a scan input (a chain's
  # hold buffers, or an inverter that also drives the egress) stay where
  # they are, so that the chain never runs through the patch. Every other
  # load on their nets moves to q0', through a spare inverter where the
  # path to it inverts.
  eco_move_loads $name $q(0) $next 0 $x $y
  return $next
}

proc eco_move_loads {name net next inverted x y} {
  global eco_inverted
  foreach iterm [eco_functional_loads $net] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set type [eco_repeater_type $inst]
    if {$type ne "" && [eco_feeds_scan [[$inst findITerm Y] getNet]]} {
      eco_move_loads $name [[$inst findITerm Y] getNet] $next [expr {$inverted ^ ($type eq "INV")}] $x $y
      continue
    }
    if {!$inverted} {
      eco_connect $inst [[$iterm getMTerm] getName] $next
      continue
    }
    if {![info exists eco_inverted($name)]} {
      set twin [eco_take INV $x $y]
      set eco_inverted($name) [eco_new_net ${name}_q0_n]
      eco_connect $twin A $next
      eco_connect $twin Y $eco_inverted($name)
    }
    eco_connect $inst [[$iterm getMTerm] getName] $eco_inverted($name)
  }
}

# INV or BUF2 for a buffer or inverter cell, else empty
proc eco_repeater_type {inst} {
  set master [[$inst getMaster] getName]
  if {[string match INV* $master]} {
    return INV
  }
  if {[string match BUF* $master]} {
    return BUF2
  }
  return ""
}

# whether a net reaches a scan input, directly or through buffers and
# inverters (the hold buffers of a chain)
proc eco_feeds_scan {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    set inst [$iterm getInst]
    if {[eco_repeater_type $inst] ne "" && [eco_feeds_scan [[$inst findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
