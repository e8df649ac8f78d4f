# Power by instance at TT on a sign-off run's workload, as given and with register data held still

set run $::env(SIGNOFF_RUN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# TT libraries and the run's SRAM model
foreach vt {RVT LVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty $lib
  }
}
read_liberty $run/power/macro0.lib

# final layout
# The run's database is written in an older schema than the router reads,
# so the session reads the DEF that the run wrote from that same database.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $run/layout/final.def

# parasitics and constraints
# The parasitics are read again after the constraints, because a load that
# the constraints set is not annotated until then.
read_spef $run/parasitics/TT.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $run/parasitics/TT.spef
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# workload activity
# The file's own loop calls two internal timer commands that are missing
# here, so its assignments alone are evaluated and applied below. Every line
# above the loop must be one assignment.
set handle [open $run/activity/activity.tcl]
set text [read $handle]
close $handle
set loop [string first "\nforeach " $text]
if {$loop < 0} {
  error "no loop at the end of $run/activity/activity.tcl"
}
set assignments [string range $text 0 $loop]
set number 0
foreach line [split $assignments \n] {
  incr number
  if {$line ne "" && ![regexp {^set "::so::activity\([^"]+\)" \{[-+.e0-9]+ [-+.e0-9]+\}$} $line]} {
    error "activity line $number not understood: $line"
  }
}
namespace eval ::so {}
eval $assignments
set entries [array size ::so::activity]

# Densities in the file are per second and the command takes them per time unit.
set seconds_per_unit [sta::time_ui_sta 1.0]
set pins_applied 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr pins_applied
  }
}
if {$pins_applied == 0} {
  error "no pin of the design has an activity in $run/activity/activity.tcl"
}
set ports_applied 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr ports_applied
  }
}
report_activity_annotation > $out/activity.rpt

# Writes internal, switching, leakage and total power of every instance.
proc write_power {file} {
  set rows [open $file w]
  puts $rows "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    puts $rows [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst]] \t]
  }
  close $rows
}

write_power $out/power_given.tsv
report_power > $out/power_given.rpt

# registers with their data pins still
# Every data pin of a register (D, SI, SE and the output) gets zero density
# and keeps its duty. The other cells keep their own annotation, so the
# difference from the first pass is the registers' data part alone.
set registers [lsort [lmap inst [all_registers -cells] {
  if {[string match ICG* [get_property $inst ref_name]]} continue
  set inst
}]]
set quiet [open $out/quiet_pins.tsv w]
puts $quiet "instance\tcell\tpin\tdensity\tduty"
foreach inst $registers {
  set inst_name [string map {\\ {}} [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port ni {D SI SE Q QN}} {
      continue
    }
    set name $inst_name.$port
    if {![info exists ::so::activity($name)]} {
      error "register pin $name has no activity in the workload"
    }
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density 0 -duty $duty
    puts $quiet [join [list $inst_name [get_property $inst ref_name] $port $density $duty] \t]
  }
}
close $quiet

write_power $out/power_quiet.tsv
report_power > $out/power_quiet.rpt

# connectivity and activity of every signal pin, for the grouping
set block [ord::get_db_block]
set rows [open $out/pins.tsv w]
puts $rows "instance\tcell\tpin\tdirection\tnet\tdensity\tduty"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
    set port [[$iterm getMTerm] getName]
    set activity [expr {[info exists ::so::activity($inst_name.$port)] ? $::so::activity($inst_name.$port) : {- -}}]
    puts $rows [join [list $inst_name [$master getName] $port [$iterm getIoType] $net_name {*}$activity] \t]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set activity [expr {[info exists ::so::activity($name)] ? $::so::activity($name) : {- -}}]
  puts $rows [join [list - - $name [$bterm getIoType] [string map {\\ {}} [[$bterm getNet] getName]] {*}$activity] \t]
}
close $rows

set summary [open $out/summary.rpt w]
puts $summary "run $run"
puts $summary "activity entries $entries, applied to $pins_applied pins and $ports_applied input ports"
puts $summary "registers with data held still: [llength $registers]"
close $summary
