# ECO 1 on the routed base: -32768 leaves the scale stage as -32767
# The patch is built on the base's own nets behind each scaled value's
# registers (eco_min_to_next) and mapped onto the nearest free spares.
# The changed nets lose their wiring here and are routed by flow/eco_route.tcl.

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)

read_db $::env(DB)
source $flow_dir/eco_patch.tcl

# the 32 scaled values, 16 register bits each
set values [dict create]
dict for {bit inst} [eco_registers {^u_scale\.rows_out\[(\d+)\]\$_DFF}] {
  dict set values [expr {$bit / 16}] [expr {$bit % 16}] $inst
}
if {[dict size $values] != 32} {
  error "eco1: [dict size $values] scaled values found, 32 expected"
}

eco_free_spares
for {set value 0} {$value < 32} {incr value} {
  if {[dict size [dict get $values $value]] != 16} {
    error "eco1: value $value has [dict size [dict get $values $value]] register bits"
  }
  eco_min_to_next eco1_v$value [dict get $values $value]
}

# the changed nets lose their wires
set changed [lsort [dict keys $eco_changed]]
set block [ord::get_db_block]
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# spares used, by value
set report [open $out/spares.rpt w]
foreach entry $eco_used {
  puts $report [format "%-28s %6.1f um" {*}$entry]
}
close $report
set list [open $out/changed_nets.txt w]
puts $list [join $changed \n]
close $list
set distances [lmap entry $eco_used {lindex $entry 1}]
set summary [open $out/summary.rpt w]
puts $summary "spares used [llength $eco_used], changed nets [llength $changed]"
puts $summary [format "spare distance from the value's registers: mean %.1f um, worst %.1f um" \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
close $summary

write_def $out/patched.def
