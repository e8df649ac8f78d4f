# Constraints of one mode as the tool reads them against the built clock tree

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl

# The port budgets count from a port register's clock pin (-reference_pin),
# which the constraints pick from the tree as they are read. The written file
# names that pin outright.
write_sdc -digits 3 $out/mimo_dec_$::env(MODE).sdc
