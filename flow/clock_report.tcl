# Clock skew, insertion delay and port-register arrivals, sourced by the stages behind the tree

set report [open $out/clocks.rpt w]

# skew and insertion delay per clock
foreach corner {slow fast} {
  foreach clock {clk ring_clk} {
    with_output_to_variable skew { report_clock_skew -setup -clock $clock -corner $corner -digits 1 }
    with_output_to_variable latency { report_clock_latency -clock $clock -corner $corner -digits 1 }
    puts $report "== $clock at $corner"
    puts $report [string trim $skew]
    puts $report [string trim $latency]
  }
}

# registers on port paths
# Every register that an input port reaches, or that reaches an output
# port, is held against the mean arrival of its clock's registers. The
# clock, reset and scan ports are left out, since they carry no budget in
# this mode.
set ports_in [get_ports {s?_axis_tdata[*] s?_axis_tvalid s?_axis_tlast m_axis_tready ring_in_valid ring_in_data[*]}]
set ports_out [get_ports {s?_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast ring_out_valid ring_out_data[*]}]
set port_cells {}
foreach cell [concat [get_fanout -from $ports_in -endpoints_only -only_cells] \
  [get_fanin -to $ports_out -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set limit 30.0
set worst_overall 0.0
foreach clock {clk ring_clk} {
  # The sign-off procedures that the constraints source measure the arrivals.
  # It keeps them by corner in the layout tool and by pin in the timer.
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set arrivals [::clock_arrival::sinks $clock]
  } else {
    set arrivals {}
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set arrivals $corner $pin [sta::time_sta_ui $time]
      }
    }
  }
  dict for {corner pins} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set count 0
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $pins {
      set cell [get_full_name [$pin instance]]
      if {![dict exists $port_cells $cell]} {
        continue
      }
      incr count
      set gap [expr {$time - $mean}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
        set worst_pin [get_full_name $pin]
      }
    }
    set worst_overall [expr {max($worst_overall, abs($worst))}]
    puts $report [format "%-8s %-5s mean arrival %7.1f ps, %5d port registers, farthest %+6.1f ps (%s)" \
      $clock $corner $mean $count $worst $worst_pin]
  }
}
puts $report [format "port registers within %.1f ps of their clock's mean (aim %.0f ps)" $worst_overall $limit]
close $report
