# Spare flops: the plan's FLOP (clk) and FLOPR (ring_clk) scan flops, made
# before the first placement so that the chains take them in

# Each flop stays FIRM on its cluster's site through both global
# placements, so that the stitch orders it by that site, and spares.tcl
# releases it for legalization and ties its D low. The clock pin goes on the
# root net of its clock, ungated, and the flop gets no dont_touch: the tree
# builder has to reconnect its clock pin.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set flop_clocks {FLOP clk FLOPR ring_clk}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_flops {}

set plan [open $flow_dir/[dict get $outline spare_plan]]
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [lassign $line cluster x y]
  foreach field $fields {
    lassign [split $field =] type count
    if {![dict exists $flop_clocks $type]} {
      continue
    }
    set clock [[$block findBTerm [dict get $flop_clocks $type]] getNet]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $flop_master ${cluster}_${type}_$k]
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      lappend spare_flops $inst
    }
  }
}
close $plan
global_connect
puts "spare flops: [llength $spare_flops] made on their clusters' sites"
