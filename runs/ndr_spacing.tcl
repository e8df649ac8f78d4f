# Wire shapes of every signal net, with the spacing that its non-default rule asks on each layer

source [file join [file dirname [info script]] .. flow setup.tcl]

read_def $::env(DEF)
set shapes_file [open $::env(SHAPES) w]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc write_box {stream net layer x1 y1 x2 y2} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set spacing 0
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    set spacing [[$rule getLayerRule $layer] getSpacing]
  }
  puts $stream "[$net getName] $spacing [$layer getName] $x1 $y1 $x2 $y2"
}

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        write_box $shapes_file $net [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
      }
    } else {
      write_box $shapes_file $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
close $shapes_file
