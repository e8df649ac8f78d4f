# Spare cells: clusters of LVT gates on the plan's grid, placed after global
# placement with every input tied low, kept from repair and resizing; the
# plan's spare flops, made before placement, are legalized with them

set spare_masters {
  INV INVx1 BUF2 BUFx2 BUF4 BUFx4 NAND2 NAND2x1 NOR2 NOR2x1 AND2 AND2x2 OR2 OR2x2
  XOR2 XOR2x1 XNOR2 XNOR2x1 AOI21 AOI21x1 OAI21 OAI21x1 AND4 AND4x1 OR4 OR4x1
  MUX2 AO22x1 TIELO TIELOx1
}
set spare_fanout 24

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_gates 0
set spare_ties 0
set spare_flop_count 0
set spare_kept {}
set plan [open $flow_dir/[dict get $outline spare_plan]]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [lassign $line cluster x y]
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

  # gates, then their inputs in a list for the tie cells
  set inputs {}
  set ties 0
  foreach field $fields {
    lassign [split $field =] type count
    if {$type in {FLOP FLOPR}} {
      # made before placement (spare_flops.tcl): legalized from here on, D tied
      for {set k 0} {$k < $count} {incr k} {
        set inst [$block findInst ${cluster}_${type}_$k]
        if {$inst eq "NULL"} {
          error "spare plan: no flop ${cluster}_${type}_$k"
        }
        $inst setPlacementStatus PLACED
        lappend inputs [$inst findITerm D]
        incr spare_flop_count
      }
      continue
    }
    set master [$db findMaster [dict get $spare_masters $type]_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spare plan: no master for $type"
    }
    if {$type eq "TIELO"} {
      set ties $count
      set tie_master $master
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${cluster}_${type}_$k]
      lappend spare_kept ${cluster}_${type}_$k
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      incr spare_gates
    }
  }

  # tie cells shared by the cluster, each driving up to spare_fanout inputs
  if {$ties != (([llength $inputs] + $spare_fanout - 1) / $spare_fanout)} {
    error "spare plan: $cluster has $ties tie cells for [llength $inputs] inputs"
  }
  for {set k 0} {$k < $ties} {incr k} {
    set tie [odb::dbInst_create $block $tie_master ${cluster}_TIELO_$k]
    lappend spare_kept ${cluster}_TIELO_$k
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${cluster}_low_$k]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$k * $spare_fanout}] [expr {($k + 1) * $spare_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr spare_ties
  }
}
close $plan
global_connect
if {$spare_flop_count} {
  # Spare flops stay free: the tree builder has to reconnect their clock pins.
  set_dont_touch [get_cells $spare_kept]
  puts "spares: $spare_gates gates, $spare_flop_count flops and $spare_ties tie cells placed"
} else {
  set_dont_touch [get_cells spare_*]
  puts "spares: $spare_gates gates and $spare_ties tie cells placed"
}
