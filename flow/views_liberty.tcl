# Liberty timing model of the routed block at one corner, in one mode

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode eq "func"} {
  set model mimo_dec_$corner
} else {
  set model mimo_dec_${mode}_$corner
}

read_db $::env(DB)
set ::clock_tree_built 1

# model constraints
# The model is written from the mode's SDC without its driving cells, so
# that no arc includes a driver outside the block. The parent times its own
# drivers.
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
if {$mode eq "shift"} {
  foreach port {scan_mode scan_en} {
    if {[lsearch -regexp $kept "^\\s*set_case_analysis\\s+1\\s+\\\[get_ports $port\\\]"] < 0} {
      error "$::env(SDC_FILE) does not hold $port at 1"
    }
  }
}
set model_sdc $out/${model}_model.sdc
set sdc [open $model_sdc w]
puts $sdc [join $kept \n]
close $sdc

read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# parasitics
read_spef -corner $corner $::env(SPEF)

puts [format "%s %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# model
# In the functional mode the reset pins need a second model, which
# views_reset.tcl writes and merges.
if {$mode eq "func"} {
  source $flow_dir/views_reset.tcl
} else {
  write_timing_model -corner $corner -library_name $model -cell_name mimo_dec $out/$model.lib
}
