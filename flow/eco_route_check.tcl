# Routed ECO layout: design rules, antennas, opens and unrouted nets

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# design rules
drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# antennas and opens
set antennas [check_antennas -report_file $out/antenna.rpt]
set opens [check_wiring]

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}

set summary [open $out/summary.rpt w]
puts $summary "router DRC violations: $violations"
puts $summary "antenna violations: $antennas"
puts $summary "wiring faults: $opens"
puts $summary "unrouted nets: [llength $unrouted] [lrange $unrouted 0 19]"
if {$violations || $antennas || $opens || [llength $unrouted]} {
  puts $summary "ECO ROUTE CHECK FAIL"
  close $summary
  error "ECO route check failed (see $out/summary.rpt)"
}
puts $summary "ECO ROUTE CHECK PASS"
close $summary
