# Hand-off Liberty models read back in a session of their own

set out $::env(STAGE_DIR)
set report [open $out/liberty_read.rpt w]
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
  set name [file rootname [file tail $lib]]
  set cell [get_lib_cells $name/mimo_dec]
  if {$cell eq ""} {
    error "$lib holds no cell mimo_dec"
  }
  set pins [get_lib_pins $name/mimo_dec/*]
  puts $report [format "%-24s %s, %d pins" [file tail $lib] [get_full_name $cell] [llength $pins]]
}
close $report
