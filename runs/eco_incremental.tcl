# Comparison: the changed nets routed by the plain incremental method

source [file join [file dirname [info script]] .. flow setup.tcl]
set out $::env(STAGE_DIR)

read_def $::env(BASE_DEF)
set block [ord::get_db_block]
set list_file [open $::env(CHANGED_NETS)]
set names [split [string trim [read $list_file]] \n]
close $list_file

set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
write_def $out/incremental.def
