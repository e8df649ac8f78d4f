# Spare plan estimate at SS on a placed trial: the setup slack at the
# inputs and behind the outputs of the registers that a lane-wide fix
# serves, and the slack behind them after such a fix (eco_min_to_next, a
# 16-bit decode applied to bit 0 on the registers' outputs) is wired onto
# the nearest spares of every value of one group. Nothing is written back.

source [file join [file dirname [info script]] setup.tcl]
set out $::env(STAGE_DIR)
set group $::env(GROUP)
set side $::env(SIDE)

read_db $::env(DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
source $flow_dir/eco_patch.tcl

# the group's values, 16 register bits each
set values [dict create]
switch $group {
  scale {
    dict for {bit inst} [eco_registers {^u_scale\.rows_out\[(\d+)\]\$_DFF}] {
      dict set values v[expr {$bit / 16}] [expr {$bit % 16}] $inst
    }
  }
  search {
    foreach m {0 1 2 3} {
      dict for {bit inst} [eco_registers "^u_search\\.own\\\[$m\\\]\\\[(\\d+)\\\]\\\$_DFF"] {
        if {$bit % 20 < 16} {
          dict set values m${m}_[expr {$bit / 20}] [expr {$bit % 20}] $inst
        }
      }
    }
  }
  ingress {
    foreach port {0 1 2 3} {
      dict for {bit inst} [eco_registers "^u_ingress$port\\.entry_data\\\[0\\\]\\\[(\\d+)\\\]\\\$_DFF"] {
        dict set values p${port}_[expr {$bit / 16}] [expr {$bit % 16}] $inst
      }
    }
  }
}
if {![dict size $values]} {
  error "estimate: no register of group $group"
}

proc d_slack {inst} {
  get_property [get_pins [$inst getName]/D] slack_max
}

proc net_slack {net} {
  set path [lindex [find_timing_paths -through [get_nets [$net getName]] -path_delay max -corner slow] 0]
  get_property $path slack
}

estimate_parasitics -placement
set d_all {}
set before {}
dict for {value registers} $values {
  dict for {bit inst} $registers {
    lappend d_all [d_slack $inst]
  }
  lappend before [net_slack [[[dict get $registers 0] findITerm $side] getNet]]
}

eco_free_spares
set fixed {}
dict for {value registers} $values {
  lappend fixed [eco_min_to_next eco_${group}_$value $registers $side]
}
estimate_parasitics -placement
set after [lmap net $fixed {net_slack $net}]

set distances [lmap entry $eco_used {lindex $entry 1}]
set worst_loss 0
foreach b $before a $after {
  set worst_loss [expr {max($worst_loss, $b - $a)}]
}
set report [open $out/estimate.rpt w]
set lines [list \
  "group $group, fix on the registers' $side side: [dict size $values] values, [llength $eco_used] spares used" \
  [format "spare distance from the value's registers: mean %.1f um, worst %.1f um" \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]] \
  [format "setup slack at SS into the registers (D): worst %.1f ps" [tcl::mathfunc::min {*}$d_all]] \
  [format "setup slack at SS through bit 0 ($side) before the fix: worst %.1f ps" [tcl::mathfunc::min {*}$before]] \
  [format "setup slack at SS through bit 0 after the fix: worst %.1f ps" [tcl::mathfunc::min {*}$after]] \
  [format "fix delay, slack lost through bit 0: worst %.1f ps" $worst_loss]]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
report_checks -corner slow -path_delay max -through [get_nets [[lindex $fixed 0] getName]] \
  -fields {slew cap fanout} -digits 1 > $out/fix_path.rpt
