# gatesyn script for mimo_dec, run from tools.mk with the settings in env

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: SS standard cells first (they set the units), the SRAM last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
flow_source $::env(RC_FILE)

# cells the flow must not map to
set_dont_use $::env(DONT_USE)

# design
read_rtl -top mimo_dec {*}$::env(RTL_FILES)

# The rotation and Hadamard instances keep their module, so that their
# cells carry the instance path in the flat netlist and the floorplan can
# bind them to the central region by name.
set_keep_hierarchy mdec_rotate mdec_fwht

# Registers stay one to one with the RTL, so that the register-level checks
# against the RTL can pair them and no constant or equal flop is folded away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates from register enables
# Every enable that loads 16 bits or more becomes a clock gate in front of
# its registers, in place of the hold multiplexer. The configuration and ring
# registers keep their multiplexers: the handshake crossings are read from
# their enables.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -except {u_config_cdc.* u_ring_node.*}

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

# netlist
write_netlist -flat -paths $out/mimo_dec.v
