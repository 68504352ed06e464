# -----------------------------------------------------------------------------
# stage_timing.tcl : slack and clock arrival figures by corner
# -----------------------------------------------------------------------------

# Worst slack, TNS and failing endpoints of each check at both corners
proc timing_lines {stage} {
  set lines {}
  foreach scene {ss ff} {
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1]
      set wns 1e30
      foreach path $worst { set wns [expr {min($wns, [get_property $path slack])}] }
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
          -group_path_count 100000 -endpoint_path_count 1] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
      }
      lappend lines [format "%-8s %-3s %-6s worst %8.1f ps  TNS %9.1f ps  failing %5d" \
        $stage $scene $check $wns $tns $failing]
    }
  }
  foreach text $lines { puts $text }
  return $lines
}

# Register clock arrivals as sign-off counts them, macros left out
proc clock_lines {stage} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set lines {}
  foreach scene {ss ff} {
    set values {}
    dict for {pin corners} $pins { lappend values [expr {1e12 * [dict get $corners $scene]}] }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-8s %-3s clock    mean %6.1f ps  min %6.1f ps  max %6.1f ps  skew %6.1f ps  sinks %d" \
      $stage $scene $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
  }
  foreach text $lines { puts $text }
  return $lines
}

# Mean register arrival in ps, macros left out
proc register_arrival_ps {scene} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set values {}
  dict for {pin corners} $pins { lappend values [expr {1e12 * [dict get $corners $scene]}] }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The top's clk data inputs take their minimum input delay early by the given
# margin in ps, or back at the constraint file's 0 with a margin of 0, in the
# stages that repair hold (route.tcl, eco.tcl); sign-off reads the constraint
# file unchanged. The input delays count from the register clock pin nearest
# the mean arrival: over both levels' registers, as flat timing sees the tile,
# that pin lies about 14 ps earlier at FF than over the top's own, which are all
# that the top's sign-off sees. At 15 ps, run r19's flat timing missed FF hold
# by 2.7 ps on tin_data[58] into u_bank0's transit input register, and a Vt
# pass that kept the margin (trial b19x) left -0.5 ps with that path's one top
# cell at its slowest Vt; at 25 ps the global-route repair gives such paths
# 10 ps more. In run r20 the top's own timing read that path at +23.2 ps
# against flat timing's -0.5: 12.7 ps from the reference pin above and 10.7 ps
# from the partition's derates, which its views left out until abstract.tcl
# added them (the top then reads +12.4 ps there). Returns the number of ports.
set ::early_input_margin 25
proc early_input_hold {margin} {
  set ports [get_ports {row_data* row_valid* row_soc* rst_n tin_* nack_in*}]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $ports
  return [llength $ports]
}
