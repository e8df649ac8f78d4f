# Abstract of the routed block

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_db $::env(DB)

# Every metal layer that the block uses (M1 to M9, the whole stack) is
# blocked over the die, so the parent reaches the pins from outside the
# boundary and routes round the block.
write_abstract_lef -bloat_occupied_layers $out/mimo_dec.lef
