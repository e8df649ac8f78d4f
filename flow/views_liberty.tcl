# Liberty timing model of the routed block at one corner

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set corner $::env(CORNER)

read_db $::env(DB)
set ::clock_tree_built 1

# model constraints
# The model is written from the functional SDC without its driving cells,
# so that no arc includes a driver outside the block. The parent times its
# own drivers.
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$::env(SDC_FILE) has no set_driving_cell line to drop"
}
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "$::env(SDC_FILE) has a set_driving_cell that is not a line of its own"
}
set model_sdc $out/mimo_dec_model_$corner.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc

read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# parasitics
read_spef -corner $corner $::env(SPEF)

# model
puts [format "%s corner: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
write_timing_model -corner $corner -library_name mimo_dec_$corner -cell_name mimo_dec $out/mimo_dec_$corner.lib
