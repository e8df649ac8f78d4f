# mimo_dec functional mode (times in ps, loads in fF)

# speed grade
# One RTL and one layout flow serve two speed grades, which differ in the
# core period alone: 1g0 at 1.0 GHz (the default) and 1g1 at 1.1 GHz. The
# environment's GRADE picks one, and every bound of one core period below
# follows core_period.
set grade_periods {1g0 1000 1g1 909}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1g0"}]
if {![dict exists $grade_periods $grade]} {
  error "unknown speed grade '$grade' (known: [dict keys $grade_periods])"
}
set core_period [dict get $grade_periods $grade]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Scan is idle in this mode, so the reset synchronizers are in use, the flops
# load functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers in use
set_case_analysis 0 [get_ports scan_en] ;# functional data, gates by enable

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ingress
set ingress_in [get_ports {s?_axis_tdata[*] s?_axis_tvalid s?_axis_tlast}]
set_input_delay {*}$core_edge -max 650 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 650 [get_ports s?_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s?_axis_tready]

# egress
set_input_delay {*}$core_edge -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -max 400 $egress_out
set_output_delay {*}$core_edge -min 0 $egress_out

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# scan ports
# The chains do not shift in this mode, but the scan flops' SI pins are
# still timed. The scan ports get 100 ps each way (a tenth of the 1.0 GHz
# period), so the chain ends are timed without steering the layout.
set_input_delay {*}$core_edge -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# resets
# Both reset pins are asynchronous and reach only the first stage of their
# reset synchronizer. One period of the synchronizer's own clock keeps the
# pin-to-flop wire short, and hold does not apply to a two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk] ;# bound of one core period
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk] ;# no hold from an asynchronous pin
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk] ;# bound of one ring period
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk] ;# no hold from an asynchronous pin

# configuration and status crossings
# Handshake flops cross into two-flop synchronizers, and the hold registers
# cross unsynchronized while the handshake keeps them still. We bound each
# crossing by one period of the receiving clock, so every bit of a hold word
# lands well inside the two receiving cycles that the handshake leaves it.
# Hold does not apply across asynchronous clocks.
set ring_to_core [get_pins {*u_config_ack_sync.meta*/D *u_status_req_sync.meta*/D}]
set ring_hold [get_cells {*hold_search_enable* *hold_shift* *hold_frame_last* *hold_offsets*}]
set core_to_ring [get_pins {*u_config_req_sync.meta*/D *u_status_ack_sync.meta*/D}]
set core_hold [get_cells {*hold_tlast_error* *hold_frame_offsets*}]

set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core ;# bound of one core period
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core ;# no hold across asynchronous clocks
set_max_delay $core_period -ignore_clock_latency -from $ring_hold -to [get_clocks clk] ;# bound of one core period
set_false_path -hold -from $ring_hold -to [get_clocks clk] ;# no hold across asynchronous clocks

set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring ;# bound of one ring period
set_false_path -hold -from [get_clocks clk] -to $core_to_ring ;# no hold across asynchronous clocks
set_max_delay 10000 -ignore_clock_latency -from $core_hold -to [get_clocks ring_clk] ;# bound of one ring period
set_false_path -hold -from $core_hold -to [get_clocks ring_clk] ;# no hold across asynchronous clocks

# scan chain 0 between the clocks
# Chain 0 starts in the ring domain and passes into the core domain through
# the lockup latch. In this mode scan_en holds every flop on its data input,
# but the timer still times the scan inputs, and these are the only paths
# between clk and ring_clk outside the crossings above. At 1.0 GHz the two
# clocks share edges and these paths had a whole core period; at other core
# periods the nearest edges can lie 1 ps apart. They take the crossing
# bounds of the other crossings: one period of the receiving clock, and no
# hold across asynchronous clocks. The lockup latch exists only from scan
# stitching on, so its lines wait for it.
set scan_in_ports [get_ports {scan_in[*]}]
set_max_delay 10000 -ignore_clock_latency -from $scan_in_ports -to [get_clocks ring_clk] ;# bound of one ring period
set_false_path -hold -from $scan_in_ports -to [get_clocks ring_clk] ;# no hold across asynchronous clocks
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay $core_period -ignore_clock_latency -from $lockup_latches -to [get_clocks clk] ;# bound of one core period
  set_false_path -hold -from $lockup_latches -to [get_clocks clk] ;# no hold across asynchronous clocks
}
