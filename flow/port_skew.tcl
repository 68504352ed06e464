# -----------------------------------------------------------------------------
# port_skew.tcl : port register clock arrival against the mean
# -----------------------------------------------------------------------------

# Registers on port paths must see the clock within 5% of the period of the
# mean register arrival at every corner. The tree builder balances the tree as
# a whole, and a port register on a light leaf came 49 to 51 ps early at SS in
# the top's runs r14 and r24, against 48.2 allowed. Early port registers get a
# delay buffer on their clock pin after the tree is built, while the wires are
# still free. A late one cannot be pulled in this way and is only reported.

namespace eval port_skew {
  variable master BUFx4_ASAP7_75t_R
  variable built 0
}

# Clock pins of the registers on port paths, as {name pin}: the ends of paths
# from the data inputs, and the starts of paths to the outputs. The scan inputs
# are left out, since the functional mode holds them by case analysis and the
# flow's own constraints leave them free.
proc port_skew::clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} { lappend inputs $port }
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} { continue }
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [get_property $pin is_clock]} {
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# {pin offset_ps} of each port register of the clock, against the mean of all
# its registers (macros left out), at one scene
proc port_skew::offsets {clock scene ports} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set values {}
  dict for {pin corners} $pins { lappend values [expr {1e12 * [dict get $corners $scene]}] }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offsets {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    if {[dict exists $ports $name]} {
      lappend offsets $name [expr {1e12 * [dict get $corners $scene] - $mean}]
    }
  }
  return [list $mean $offsets]
}

proc port_skew::worst {clock scene ports} {
  lassign [offsets $clock $scene $ports] mean offsets
  set worst 0.0
  dict for {name offset} $offsets { set worst [expr {max($worst, abs($offset))}] }
  return $worst
}

proc port_skew::line {stage clock scene ports} {
  lassign [offsets $clock $scene $ports] mean offsets
  set values [dict values $offsets]
  return [format "%-8s %-3s port     mean %6.1f ps  earliest %+6.1f ps  latest %+6.1f ps  registers %d" \
    $stage $scene $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# One delay buffer between a register's clock pin and its net, at the register
proc port_skew::delay {sta_pin} {
  variable master
  variable built
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [$sta_pin instance]]
  set iterm [$inst findITerm [get_property $sta_pin lib_pin_name]]
  set net [$iterm getNet]
  incr built
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_port_$built]
  set out [odb::dbNet_create $block clknet_port_$built]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $iterm disconnect
  $iterm connect $out
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffers for every port register earlier than the mean by more than margin_ps,
# a round at a time, up to rounds buffers on one register. Returns report lines.
proc port_skew::balance {clock scene margin_ps rounds} {
  estimate_parasitics -placement
  set ports [clock_pins]
  set lines [list [line before $clock $scene $ports]]
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [offsets $clock $scene $ports] mean offsets
    set early {}
    dict for {name offset} $offsets {
      if {$offset < -$margin_ps} { lappend early $name }
    }
    if {![llength $early]} { break }
    foreach name $early {
      delay [dict get $ports $name]
      incr count
    }
    estimate_parasitics -placement
    puts "port_skew: round $round, [llength $early] registers more than $margin_ps ps early, delayed"
  }
  lappend lines [line after $clock $scene $ports]
  lappend lines [format "%-26s %d" "port delay buffers" $count]
  foreach text $lines { puts $text }
  return $lines
}
