# -----------------------------------------------------------------------------
# clock_slew.tcl : clock nets split or their drivers resized for sink slew
# -----------------------------------------------------------------------------
# The tree builder meets its slew target on placement parasitics. On routed
# wires a leaf of a gated transit branch, whose registers are spread over the
# band and a channel, reached 128 ps at TT against the clock-pin limit of 60
# (sign-off clocks, run r08). Each clock net whose worst sink slew over the
# loaded corners exceeds the target on the current parasitics is repaired once:
# a leaf whose sinks span more than a given half-perimeter is split in two
# (clock_split.tcl), since its wire is the load; any other driver is made one,
# two or three sizes larger, by how far the slew is over. The caller legalizes
# the placement afterwards.

namespace eval clock_slew {
  # Next size of each clock driver; the Vt suffix is kept.
  variable next_size {
    BUFx2   BUFx4
    BUFx3   BUFx4
    BUFx4   BUFx8
    BUFx4f  BUFx8
    BUFx5   BUFx8
    BUFx6f  BUFx8
    BUFx8   BUFx12f
    BUFx10  BUFx12f
    BUFx12  BUFx16f
    BUFx12f BUFx16f
    BUFx16f BUFx24
    ICGx1   ICGx2
    ICGx2   ICGx3
    ICGx3   ICGx4
    ICGx4   ICGx5
  }
}

# Worst transition in ps at the inputs that a net drives, over every corner
proc clock_slew::worst_sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $worst} { set worst $value }
    }
  }
  return $worst
}

# Driver instance of a net in the database, or "" for a port
proc clock_slew::driver {net} {
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] != 1} { return "" }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pins]]]
  if {$inst eq "NULL"} { return "" }
  return $inst
}

# Nets that reach a register's, a clock gate's or an SRAM's clock pin; the
# partitions' clock pins at the top stay with the trunk that balances them
proc clock_slew::clock_nets {} {
  set pins [all_registers -clock_pins]
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set pins [concat $pins [get_pins -of_objects $gates -filter "direction == input && lib_pin_name == CLK"]]
  }
  set srams [get_cells -quiet -filter "ref_name =~ fake*"]
  if {[llength $srams]} {
    set pins [concat $pins [get_pins -of_objects $srams -filter "direction == input && lib_pin_name == clk"]]
  }
  set nets {}
  set seen {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} { continue }
    dict set seen $name 1
    lappend nets $net
  }
  return $nets
}

# Repair clock nets whose sinks exceed limit_ps on the current parasitics: a
# leaf whose sinks span more than split_um is split in two (clock_split.tcl),
# any other driver is resized by one size, two past 1.4 times the limit and
# three past twice it. Returns the list of {net driver old new worst_before} for the report.
proc clock_slew::repair {limit_ps {split_um 20}} {
  variable next_size
  set db [ord::get_db]
  set changes {}
  foreach net [clock_nets] {
    set worst [worst_sink_slew $net]
    if {$worst <= $limit_ps} { continue }
    set inst [driver $net]
    if {$inst eq ""} { continue }
    # A leaf whose sinks lie apart is split, since its wire is the load
    set dbnet [[ord::get_db_block] findNet [get_full_name $net]]
    if {$dbnet ne "NULL" && [string match clknet_*leaf* [$dbnet getName]] \
        && [lindex [clock_split::sink_span $dbnet] 1] > $split_um} {
      set text [clock_split::split_net $dbnet]
      if {$text ne ""} {
        lappend changes [list [get_full_name $net] [$inst getName] split $text [format %.1f $worst]]
        continue
      }
    }
    set old [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $old -> base suffix]} { continue }
    set steps [expr {1 + ($worst > 1.4 * $limit_ps) + ($worst > 2.0 * $limit_ps)}]
    set size $base
    for {set step 0} {$step < $steps && [dict exists $next_size $size]} {incr step} {
      set size [dict get $next_size $size]
    }
    if {$size eq $base} { continue }
    set master [$db findMaster $size$suffix]
    if {$master eq "NULL"} { continue }
    $inst swapMaster $master
    lappend changes [list [get_full_name $net] [$inst getName] $old [$master getName] [format %.1f $worst]]
  }
  puts [format "clock_slew: %d clock nets split or resized for sink slew over %.0f ps" \
    [llength $changes] $limit_ps]
  return $changes
}

# Worst clock sink slew in ps over every clock net, and its net
proc clock_slew::worst {} {
  set worst 0.0
  set where ""
  foreach net [clock_nets] {
    set value [worst_sink_slew $net]
    if {$value > $worst} { set worst $value; set where [get_full_name $net] }
  }
  return [list $worst $where]
}
