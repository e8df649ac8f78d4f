# Clock tree: trunk, clock gates, trees for clk and ring_clk, then repair against the built tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/outline.tcl
set out $::env(STAGE_DIR)

read_db $::env(DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_max_fanout 24 [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set row_height 0.27
set site_width 0.054

# Snaps a point to the site grid of the core rows.
proc on_rows {x y} {
  global row_height site_width
  set core [[ord::get_db_block] getCoreArea]
  set origin_x [expr {[$core xMin] / double($::dbu)}]
  set origin_y [expr {[$core yMin] / double($::dbu)}]
  set x [expr {$origin_x + round(($x - $origin_x) / $site_width) * $site_width}]
  set y [expr {$origin_y + round(($y - $origin_y) / $row_height) * $row_height}]
  return [list $x $y]
}

# clk trunk
# clk enters on the west edge in the gap between the macro rows. The trunk
# carries it along the gap to the die centre, where the tree starts, in
# three stages of about 75 um each: the tree builder's root buffer beside
# the pin, a buffer half way and one at the centre. A stage of the tree
# costs 30 to 50 ps at SS whatever its wire, so the trunk has as few stages
# as the wire allows; with a buffer every 40 um it took 172 ps to the
# centre (r05), with three it takes about 105 ps. A trunk buffer of its own
# beside the pin only stood behind the root buffer as a fourth stage. The
# buffers are LVT, as is the whole tree: the clock is on every path twice,
# and an LVT stage is some 10 ps faster. The two are kept out of the tree
# build, which would otherwise take them into the tree and move them to
# the centre.
set trunk_master BUFx24_ASAP7_75t_L
set clock_pin [[$block findBTerm clk] getBBox]
set trunk_y [lindex [on_rows 0 [expr {[$clock_pin yMin] / double($dbu)}]] 1]
set trunk_net clk
set index 0
set trunk_x {}
foreach point [dict get $outline trunk] {
  lappend trunk_x [expr {$point eq "centre" ? $centre_x - 2 : $point}]
}
foreach x $trunk_x {
  set buffer [insert_buffer -net $trunk_net -buffer_cell $trunk_master \
    -location [on_rows $x $trunk_y] -buffer_name clk_trunk_$index -net_name clk_trunk_out_$index]
  set trunk_net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
  incr index
}
set root_net $trunk_net
set_dont_touch [get_cells clk_trunk_*]

# clock gates
# The four gates sit in a column at the die centre, on the trunk's end.
# The cube halves' macros lie symmetric about the centre line, so each
# half's gate reaches its west and east macros at equal length.
set gates {u_cube.u_gate_h0.u_icg u_cube.u_gate_h1.u_icg u_gate_decoder.u_icg u_gate_search.u_icg}
set gate_nets {}
set offset -2
foreach name $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock gate $name not found"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lassign [on_rows [expr {$centre_x - $width / 2}] [expr {$trunk_y + $offset * $row_height}]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
  incr offset
  if {$offset == 0} {
    incr offset
  }
}
detailed_placement

# trees
# One build covers the core tree below the trunk, each gate's branch and
# the ring tree in the west corner. Skew is bounded, because the port
# budgets count from the mean arrival and the port registers must stay
# close to it.
# The tree is built of LVT buffers alone (see the trunk above).
set tree_buffers {}
foreach drive {4 6f 8 10 12f 16f 24} {
  lappend tree_buffers BUFx${drive}_ASAP7_75t_L
}
clock_tree_synthesis -max_skew 20 -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L
report_cts -out_file $out/cts.rpt

# The tree builder can leave a branch of ten sinks or fewer without a
# buffer, as a cube half's four macros are. Such a branch gets one buffer
# at its gate, so that every clock pin is driven by a tree cell.
foreach net_name $gate_nets {
  set net [$block findNet $net_name]
  set bare 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ![$master isBlock] && ![$master isSequential]} {
      set bare 0
    }
  }
  if {$bare} {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    insert_buffer -net $net_name -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row_height}]] \
      -buffer_name ${net_name}_buffer -net_name ${net_name}_branch
  }
}
detailed_placement
set_propagated_clock [all_clocks]

# ring tree against the core tree
# In shift mode the tester drives both clocks in phase, and the handshake
# and configuration crossings pass between the trees with a hold check at
# each capturing register: from the ring tree into the core tree's
# synchronizers and configuration copy, and back into the ring's status
# copy. The ring tree is much shorter, so buffers at its root delay it to
# about the core tree's mean arrival. Its delay is all in cells and the
# core tree's is partly in wire, so the two scale apart between corners:
# the ring tree, matched at FF, ended 24 ps after the core tree at SS, and
# matched at SS, 12 ps before it at FF. The aim is between the two: 10 ps
# before the core tree at FF, which leaves the crossings' hold about 20 ps
# either way (the flow's timer gave them 30 ps with the trees matched at
# FF), and keeps the ring tree within some 10 ps of the core tree at SS.
# The aim lies further below the core tree's mean at this stage by what
# extraction after routing takes off the core tree, with its long wires,
# beyond what it takes off the ring tree at FF: about 16 ps in the first
# outline (r05: 24 against 10 ps; the first layouts of release 1.1: 25
# against 7 ps), and 10 ps in the compact outline, whose trunk is one
# stage (first routed trial: 12.8 against 3.0 ps). The delay
# buffers are LVT like the rest of both trees. Scan chain 0 crosses through
# a lockup latch, which holds its data for half a shift period and needs no
# match.
set ::clock_tree_built 1
estimate_parasitics -placement
set ring_pin [[$block findBTerm ring_clk] getBBox]
set ring_location [on_rows 3 [expr {[$ring_pin yMin] / double($dbu)}]]
set ring_aim [expr {[mean_clock_arrival clk fast] - [dict get $outline ring_extraction] - 10}]
set delays 0
foreach {cell step} {BUFx4_ASAP7_75t_L 14 BUFx2_ASAP7_75t_L 5} {
  while {$ring_aim - [mean_clock_arrival ring_clk fast] > $step && $delays < 24} {
    insert_buffer -net ring_clk -buffer_cell $cell -location $ring_location \
      -buffer_name ring_clk_delay_$delays -net_name ring_clk_delay_out_$delays
    estimate_parasitics -placement
    incr delays
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "ring tree: %d delay buffers, mean arrival %.1f ps against %.1f ps of clk at FF (aim %.1f ps), %.1f against %.1f ps at SS" \
  $delays [mean_clock_arrival ring_clk fast] [mean_clock_arrival clk fast] $ring_aim \
  [mean_clock_arrival ring_clk slow] [mean_clock_arrival clk slow]]
if {$delays} {
  set_dont_touch [get_cells ring_clk_delay_*]
}

# constraints against the tree
# The port budgets are read again now that the tree is built, so that they
# count from the mean clock arrival at the registers.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_max_fanout 24 [current_design]
estimate_parasitics -placement

# first stages in shift mode
# Shift mode times the reset pins and the handshake crossings like any
# other path, with a hold check at each synchronizer's first stage, while
# functional mode leaves those checks out. The repair below sees functional
# mode alone, so each such stage gets buffers of delay in front of it, four
# behind a reset pin (about 45 ps at FF) and two behind a handshake flop.
foreach {stage count} {
  u_rst_sync_core.stage1* 4
  u_rst_sync_ring.stage1* 4
  u_config_cdc.u_config_req_sync.meta* 2
  u_config_cdc.u_config_ack_sync.meta* 2
  u_config_cdc.u_status_req_sync.meta* 2
  u_config_cdc.u_status_ack_sync.meta* 2
} {
  foreach data_pin [get_pins $stage/D] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $data_pin]]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -load_pins $data_pin -buffer_cell BUFx2_ASAP7_75t_R \
        -location [on_rows [expr {$x / double($dbu) - 2}] [expr {$y / double($dbu)}]] \
        -buffer_name shift_hold -net_name shift_hold_out]
      set_dont_touch $buffer
    }
  }
}

# Chain 0 starts in the ring domain, so its first flop's scan input is a
# crossing from scan_in[0] in functional mode, with no hold check there,
# while shift mode checks hold on it like any chain input. It gets three
# buffers of delay (about 30 ps at FF) behind the port's buffer.
set scan_port_net [[$block findBTerm {scan_in[0]}] getNet]
set chain_heads {}
foreach port_load [$scan_port_net getITerms] {
  set port_buffer [$port_load getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach head [[$iterm getNet] getITerms] {
        if {[[$head getMTerm] getName] eq "SI" && [string match u_ring_node.* [[$head getInst] getName]]} {
          lappend chain_heads "[[$head getInst] getName]/SI"
        }
      }
    }
  }
}
if {[llength $chain_heads] != 1} {
  error "chain 0: [llength $chain_heads] ring flops behind scan_in\[0\]'s buffer ($chain_heads), one expected"
}
set data_pin [get_pins [lindex $chain_heads 0]]
set inst [$block findInst [get_full_name [get_cells -of_objects $data_pin]]]
lassign [$inst getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set buffer [insert_buffer -load_pins $data_pin -buffer_cell BUFx2_ASAP7_75t_R \
    -location [on_rows [expr {$x / double($dbu) - 2}] [expr {$y / double($dbu)}]] \
    -buffer_name shift_hold -net_name shift_hold_out]
  set_dont_touch $buffer
}
puts "chain 0: 3 shift-mode hold buffers in front of [lindex $chain_heads 0]"

# repair at SS and FF
# The outline's hold margin covers the move from estimated to extracted
# wires on the short paths, and for the compact outline also the hold
# margin that it leaves for integration.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin [dict get $outline hold_margin]
detailed_placement
check_placement

# reports
estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt

set summary [open $out/summary.rpt w]
puts $summary [format "setup WNS (slow)  %8.1f ps" [worst_slack -max -corner slow]]
puts $summary [format "setup TNS (slow)  %8.1f ps" [total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS (fast)   %8.1f ps" [worst_slack -min -corner fast]]
puts $summary [format "hold TNS (fast)   %8.1f ps" [total_negative_slack -min -corner fast]]
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
close $summary

# results
write_db $out/cts.odb
write_def $out/cts.def
