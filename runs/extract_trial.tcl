# The final layout extracted again with other settings, for a trial

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

read_db $::env(DB)
source $flow_dir/rc.tcl

if {[info exists ::env(TRIAL_HOOK)]} {
  source $::env(TRIAL_HOOK)
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $::env(STAGE_DIR)/trial.spef
