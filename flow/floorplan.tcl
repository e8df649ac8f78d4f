# Floorplan: outline, macros, central region, rows, taps, pins and power grid

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/outline.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design mimo_dec
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round(double($value) / $step) * $step} }

# cell and macro area of the netlist
# Every DFFHQN becomes an SDFH after the floorplan, so each flop is counted
# at its scan twin's size.
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flops
  }
}

# outline
# Each outline was derived from a synthesized netlist: cells at scan size
# and macros at the outline's utilization of the core, at its aspect, with
# a margin of four rows round the core. It is fixed in the outline table,
# and the derivation below is only reported, so that a later netlist shows
# how far it has moved from the table's figures.
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

set utilization [dict get $outline utilization]
set aspect [dict get $outline aspect]
set core_target [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set a [expr {$aspect}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set derived_height [expr {2 * $margin + round(($height - 2 * $margin) / $row_height) * $row_height}]
set derived_width [expr {2 * $margin + round($core_target / ($derived_height - 2 * $margin) / $site_width) * $site_width}]

set lines [list \
  [format "std cell area      %10.1f um2" $cell_area] \
  [format "scan flop growth   %10.1f um2 (%d flops to SDFH)" $scan_area $flops] \
  [format "macro area         %10.1f um2" $macro_area] \
  [format "core at %2.0f%%        %10.1f um2" [expr {100 * $utilization}] $core_target] \
  [format "derived die        %10.3f x %.3f um" $derived_width $derived_height] \
  [format "%-18s %10.3f x %.3f um (aspect %.3f)" "$outline_name die" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "core               %10.3f x %.3f um, %.1f um2" $core_width $core_height $core_area] \
  [format "start utilization  %10.2f %%" [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}]]]
set report [open $out/outline.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# routing tracks
# M2 follows the cell rows: 45 nm from each rail, then every 36 nm.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macro placement
# The data flow runs south to north through the middle, with the cube buffer
# on both flanks. Each side has an outer and an inner column (half 1 and half
# 0), group A in the south row and group B in the north row, and the pins of
# every macro face the centre: MY on the west, R0 on the east. An 18 um pin
# channel beside each outer column takes its read and write registers, and
# the gap between the two macro rows carries the clock trunk.
set macro_halo [expr {4 * $row_height}]
set pin_channel [dict get $outline pin_channel]
set row_gap [dict get $outline row_gap]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]

set west_outer [snap [expr {$margin + $macro_halo}] $site_width]
set west_inner [snap [expr {$west_outer + $macro_width + $pin_channel}] $site_width]
set east_outer [snap [expr {$die_width - $margin - $macro_halo - $macro_width}] $site_width]
set east_inner [snap [expr {$east_outer - $pin_channel - $macro_width}] $site_width]
# Macro rows sit on a 2.16 um grid (eight rows, 45 M4 tracks), so that
# their pins lie on M4 tracks and their edges on row boundaries.
set macro_grid 2.16
set south_row [expr {floor(($die_height / 2 - $row_gap / 2 - $macro_height) / $macro_grid) * $macro_grid}]
set north_row [expr {ceil(($die_height / 2 + $row_gap / 2) / $macro_grid) * $macro_grid}]

set placed 0
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {h([01])_([ab])_([we])} $name -> half group side]} {
    error "macro $name does not name its half, group and side"
  }
  set column [expr {$half == 1 ? "outer" : "inner"}]
  set x [set [expr {$side eq "w" ? "west" : "east"}]_$column]
  set orientation [expr {$side eq "w" ? "MY" : "R0"}]
  set y [expr {$group eq "a" ? $south_row : $north_row}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %s %5s column, %s row at (%.3f, %.3f)" $name $orientation $column \
    [expr {$group eq "a" ? "south" : "north"}] $x $y]
  incr placed
}
if {$placed != 8} {
  error "expected 8 macros, found $placed"
}

# keep-outs round the macros
# Each macro gets a halo of four rows. The outer columns' halos run on to the
# core edge, since row stubs there would be too short for taps.
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[um [$box xMin]] - $macro_halo}]
  set x2 [expr {[um [$box xMax]] + $macro_halo}]
  if {$x1 < $margin + 2 * $macro_halo} {
    set x1 $margin
  }
  if {$x2 > $die_width - $margin - 2 * $macro_halo} {
    set x2 [expr {$die_width - $margin}]
  }
  set y1 [expr {[um [$box yMin]] - $macro_halo}]
  set y2 [expr {[um [$box yMax]] + $macro_halo}]
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# central region
# Every cell of the rotation and the Hadamard transform is bound to the
# middle of the die, between the inner macro columns and centred on the row
# gap, where the read data of both macro rows meet and the clock trunk ends.
# The placer keeps other cells out of a region, so its height follows the
# members' area (at scan size) at half density rather than filling the
# middle. The region stays INCLUSIVE, so clock gates and repair buffers can
# be legalized into it.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(rotate|fwht)\.} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
      set master [$db findMaster SDFH$drive$suffix]
    }
    set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
if {![llength $members]} {
  error "no rotation or Hadamard cell found for the central region"
}
set region_density [dict get $outline region_density]
set region_gap [dict get $outline region_gap]
set region_x1 [snap [expr {$west_inner + $macro_width + $region_gap}] $site_width]
set region_x2 [snap [expr {$east_inner - $region_gap}] $site_width]
set region_height [expr {$member_area / $region_density / ($region_x2 - $region_x1)}]
set region_y1 [snap [expr {$die_height / 2 - $region_height / 2}] $row_height]
set region_y2 [snap [expr {$die_height / 2 + $region_height / 2}] $row_height]
set region [odb::dbRegion_create $block central]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $region_x1] [dbu $region_y1] [dbu $region_x2] [dbu $region_y2]
set group [odb::dbGroup_create $region central]
foreach inst $members {
  $group addInst $inst
}
puts [format "central region (%.3f %.3f) to (%.3f %.3f) holds %d cells of %.1f um2" \
  $region_x1 $region_y1 $region_x2 $region_y2 [llength $members] $member_area]

# taps
# A tap every 20 um of row keeps every cell well within 30 um of one.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# layers, pins and power
set_routing_layers -signal $signal_layers
source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# results
write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area > $out/area.rpt
