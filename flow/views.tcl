# Abstract of the routed block

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_db $::env(DB)

# Every layer that the block uses is blocked over the die, so the parent
# reaches the signal pins from outside the boundary.
write_abstract_lef -bloat_occupied_layers $out/mimo_dec_bloated.lef

# Signals stop at M7, and M8 and M9 carry only the supply straps, which are
# the VDD and VSS pins. Their obstructions are dropped, since they would
# cover those pins and keep the parent's grid from landing on them.
set source [open $out/mimo_dec_bloated.lef]
set lines [split [read $source] \n]
close $source
set kept {}
set in_obstruction 0
set skipping 0
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
    set skipping 0
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set skipping [expr {[lindex $words 1] in {M8 M9}}]
    incr dropped $skipping
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$dropped != 2} {
  error "expected obstructions on M8 and M9 in the abstract, found $dropped"
}
set target [open $out/mimo_dec.lef w]
puts -nonewline $target [join $kept \n]
close $target
