# Scan chains: eight chains stitched by location after a first placement,
# and a buffer tree for scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set die [$block getDieArea]
set die_width [$die xMax]

# Orders cells along a serpentine over sixteen upright strips of the die, so
# that a run of consecutive cells stays in one small area.
proc serpentine_key {inst} {
  global die_width
  set strips 16
  lassign [$inst getLocation] x y
  set strip [expr {min($strips - 1, $x * $strips / $die_width)}]
  set along [expr {$strip % 2 ? -$y : $y}]
  return [list $strip $along $x]
}

proc by_location {insts} {
  set keyed [lmap inst $insts { list {*}[serpentine_key $inst] $inst }]
  set sorted [lsort -real -index 2 $keyed]
  set sorted [lsort -real -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted { lindex $entry 3 }]
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# scan flops by clock domain
set ring_clock [[$block findBTerm ring_clk] getNet]
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Each synchronizer's first stage is followed by its own second stage, so a
# chain never ends on a first stage and a first stage feeds only its partner.
proc partner_of {inst} {
  set name [$inst getName]
  if {[regsub {\.meta(\[\d+\])?\$} $name {.q\1$} partner] || [regsub {\.stage1\$} $name {.stage2$} partner]} {
    set found [[ord::get_db_block] findInst $partner]
    if {$found eq "NULL"} {
      error "synchronizer stage $name has no second stage $partner"
    }
    return $found
  }
  return ""
}

proc units_of {flops} {
  set seconds {}
  set firsts {}
  foreach inst $flops {
    set partner [partner_of $inst]
    if {$partner ne ""} {
      dict set firsts $inst $partner
      lappend seconds $partner
    }
  }
  set units {}
  foreach inst [by_location $flops] {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $firsts $inst]} {
      lappend units [list $inst [dict get $firsts $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# chain order: the ring flops first, then the core flops
# The ring flops sit in the west corner and open chain 0, whose scan_in pin
# is on the west edge, and one lockup latch passes that chain to clk.
set units [concat [units_of $ring_flops] [units_of $core_flops]]

# Spare flops take their place by location like any other flop, but none
# opens chain 0: the tree stage puts that chain's hold buffers in front of
# the ring node's first flop. Where a spare would come first, the first
# flop of the design moves ahead of it.
if {[info exists spare_flops] && [llength $spare_flops]} {
  set first 0
  while {[lindex $units $first 0] in $spare_flops} {
    incr first
  }
  set units [linsert [lreplace $units $first $first] 0 [lindex $units $first]]
}
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set chains {}
set chain {}
set filled 0
set index 0
foreach unit $units {
  set target [expr {($index + 1) * $total / $chain_count}]
  lappend chain {*}$unit
  incr filled [llength $unit]
  if {$filled >= $target && $index < $chain_count - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain

# stitching
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(STAGE_DIR)/scan_chains.rpt w]
set lockups 0
set index 0
foreach chain $chains {
  set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_ring 0
  foreach inst $chain {
    set ring [expr {[[$inst findITerm CLK] getNet] eq $ring_clock}]
    if {$previous_ring && !$ring} {
      # The lockup latch holds the ring flop's bit through the high phase of
      # ring_clk, so the core flop after it cannot lose it to clock skew.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $ring_clock
      set previous_net [new_net "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net "[$inst getName]_scan"]
      $output connect $previous_net
    }
    set previous_ring $ring
  }

  # The RTL ties scan_out low: drop the tie and drive the pin from the chain.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "chain %d: %d flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
puts $report "lockup latches: $lockups"
close $report

# scan_en buffer tree
# Loads are taken in serpentine order in groups of 24, each group gets a
# buffer at its centre, and the buffers are grouped again by 12 until the
# pin drives 12 or fewer. The tree is kept out of later repairs.
set enable_net [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets scan_en]
set loads [$enable_net getITerms]
set level 0
set fanout 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set tree {}
while {[llength $loads] > 12} {
  set keyed [lmap iterm $loads { list {*}[serpentine_key [$iterm getInst]] $iterm }]
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered [lmap entry $keyed { lindex $entry 3 }]
  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set name "scan_en_tree_${level}_[llength $drivers]"
    # The net takes a name of its own: one equal to the buffer's makes the
    # nodes of its parasitics read as pins of the buffer.
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [new_net ${name}_out]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
    lappend tree $buffer
  }
  set loads $drivers
  set fanout 12
  set buffer_master [$db findMaster BUFx8_ASAP7_75t_R]
  incr level
}

foreach buffer $tree {
  $buffer setDoNotTouch 1
}

global_connect
puts "scan chains: [llength $chains] chains of $total flops, $lockups lockup latch, [llength $tree] scan_en buffers"
