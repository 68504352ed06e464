# -----------------------------------------------------------------------------
# clock_feed.tcl : partition clock trunk and register tree delay
# -----------------------------------------------------------------------------

# The top drives each partition's clock pin early by the partition's own
# insertion delay, so that both levels share one mean register arrival. The
# partition pins hang on a trunk of their own from the clk port: a root buffer
# under the port, a centre buffer in the spine, one branch buffer for each pair
# of rows, one row buffer for each pair of partitions and a leaf buffer beside
# each pin. Every pin then sees the same wire and buffer count. The register
# tree starts behind a chain of buffers on the centre buffer's net, which it
# shares with the partitions down to there, and the chain's length sets the
# offset between the levels.

set feed_master  BUFx12f_ASAP7_75t_R
set delay_master BUFx4_ASAP7_75t_R

proc feed_um {value} { return [ord::dbu_to_microns $value] }
proc feed_dbu {value} { return [ord::microns_to_dbu $value] }

proc feed_buffer {name master net_in net_out x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  $inst setLocation [feed_dbu $x] [feed_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc feed_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# bank_pins: the partitions' clock pins, already off every net
proc build_partition_trunk {bank_pins port_net} {
  global feed_master
  set block [ord::get_db_block]

  set rows {}
  set xs {}
  foreach iterm $bank_pins {
    lassign [$iterm getAvgXY] found x y
    lappend xs [feed_um $x]
    dict lappend rows [feed_um $y] $iterm
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set row_ys [lsort -real [dict keys $rows]]
  if {[llength $row_ys] != 4} {
    error "clock_feed: expected four rows of partition clock pins, found [llength $row_ys]"
  }

  set port [lindex [$port_net getBTerms] 0]
  set box  [$port getBBox]
  set port_x [feed_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [feed_um [$box yMin]]

  set trunk  [feed_net clk_part_trunk]
  set middle [feed_net clk_part_centre]
  feed_buffer clkbuf_part_root $feed_master $port_net $trunk $port_x [expr {$port_y - 4.0}]
  set centre_y [expr {([lindex $row_ys 1] + [lindex $row_ys 2]) / 2.0}]
  feed_buffer clkbuf_part_centre $feed_master $trunk $middle $centre_x $centre_y

  foreach pair {{0 1} {2 3}} half {low high} {
    set branch_y [expr {([lindex $row_ys [lindex $pair 0]] + [lindex $row_ys [lindex $pair 1]]) / 2.0}]
    set branch [feed_net clk_part_$half]
    feed_buffer clkbuf_part_$half $feed_master $middle $branch $centre_x $branch_y
    foreach index $pair {
      set row_y [lindex $row_ys $index]
      set row [feed_net clk_part_row$index]
      feed_buffer clkbuf_part_row$index $feed_master $branch $row $centre_x $row_y
      foreach iterm [dict get $rows $row_y] {
        set bank [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set side [expr {[feed_um $pin_x] < $centre_x ? 2.0 : -2.0}]
        set leaf [feed_net clk_part_$bank]
        feed_buffer clkbuf_part_$bank $feed_master $row $leaf \
          [expr {[feed_um $pin_x] + $side}] [feed_um $pin_y]
        $iterm connect $leaf
      }
    }
  }
  puts [format "clock_feed: trunk from (%.1f, %.1f), centre (%.1f, %.1f), rows at %s" \
    $port_x $port_y $centre_x $centre_y [join [lmap y $row_ys {format %.1f $y}] " "]]
}

# -----------------------------------------------------------------------------
# Register tree delay
# -----------------------------------------------------------------------------
# Inputs of the register tree's roots: behind the chain if there is one, else
# on the port's net or the centre buffer's net beside the partition trunk
proc register_roots {port_net} {
  set block [ord::get_db_block]
  set roots {}
  set last ""
  for {set index 0} {[$block findInst clkbuf_delay_$index] ne "NULL"} {incr index} {
    set last [$block findInst clkbuf_delay_$index]
  }
  if {$last ne ""} {
    set nets [list [[$last findITerm Y] getNet]]
  } else {
    set nets [list $port_net [$block findNet clk_part_centre]]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkbuf_part_* [[$iterm getInst] getName]]} {
        lappend roots $iterm
      }
    }
  }
  if {![llength $roots]} { error "clock_feed: the register tree has no root" }
  return $roots
}

# The chain is built again at the new length each time
proc set_register_delay {port_net count} {
  global delay_master
  set block [ord::get_db_block]
  set roots [register_roots $port_net]
  foreach iterm $roots { $iterm disconnect }
  for {set index 0} {[set inst [$block findInst clkbuf_delay_$index]] ne "NULL"} {incr index} {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  lassign [[[lindex $roots 0] getInst] getLocation] x y
  set feed [$block findNet clk_part_centre]
  for {set index 0} {$index < $count} {incr index} {
    set net [feed_net clk_delay_$index]
    feed_buffer clkbuf_delay_$index $delay_master $feed $net \
      [feed_um $x] [expr {[feed_um $y] + 0.27 * ($index + 1)}]
    set feed $net
  }
  foreach iterm $roots { $iterm connect $feed }
  puts "clock_feed: register tree behind $count delay buffers ([llength $roots] roots)"
}

# -----------------------------------------------------------------------------
# Offset between the levels
# -----------------------------------------------------------------------------
# Mean arrival at the partition clock pins in ps
proc partition_pin_arrival {bank_pins scene} {
  sta::worst_slack_cmd max
  set values {}
  foreach iterm $bank_pins {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend values [expr {1e12 * [dict get $times clk $scene]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Offset at SS: partition pins plus the partition's insertion, less the
# top's mean register arrival. Positive means the partitions are late.
proc level_offset {bank_pins insertion} {
  lassign [partition_pin_arrival $bank_pins ss] pins
  return [expr {$pins + $insertion - [register_arrival_ps ss]}]
}

# The chain length comes from the offset with none and with two buffers
proc balance_levels {port_net bank_pins insertion} {
  set_register_delay $port_net 0
  estimate_parasitics -placement
  set bare [level_offset $bank_pins $insertion]
  set count 0
  if {$bare > 0} {
    set_register_delay $port_net 2
    estimate_parasitics -placement
    set per_buffer [expr {($bare - [level_offset $bank_pins $insertion]) / 2.0}]
    if {$per_buffer <= 0} { error "clock_feed: delay buffers do not delay the register tree" }
    set count [expr {int(round($bare / $per_buffer))}]
    set_register_delay $port_net $count
    estimate_parasitics -placement

    # The first buffers load the tree's root differently, so the slope is
    # taken again from the last two lengths until the count settles.
    set last_count 2
    set last_offset [expr {$bare - 2 * $per_buffer}]
    for {set round 0} {$round < 3} {incr round} {
      set offset [level_offset $bank_pins $insertion]
      if {$count == $last_count} { break }
      set per_buffer [expr {($last_offset - $offset) / double($count - $last_count)}]
      if {$per_buffer <= 0} { break }
      set next [expr {max(0, $count + int(round($offset / $per_buffer)))}]
      if {$next == $count} { break }
      set last_count $count
      set last_offset $offset
      set count $next
      set_register_delay $port_net $count
      estimate_parasitics -placement
    }
  }
  set offset [level_offset $bank_pins $insertion]
  puts [format "clock_feed: offset %.1f ps with no delay, %d delay buffers, %.1f ps left at SS" \
    $bare $count $offset]
  return [list $count $bare $offset]
}

# -----------------------------------------------------------------------------
# APB clock delay
# -----------------------------------------------------------------------------
# In shift mode the tester drives clk and pclk from one source, so pclk to clk
# paths are timed for hold. The pclk tree is far shorter than the clk register
# tree (about 180 ps against 580 at SS), so its registers get a delay chain at
# the port that brings their mean arrival to that of the clk registers.
proc clock_mean_ps {clock scene} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [expr {1e12 * [dict get $corners $scene]}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pclk_lag {} {
  sta::worst_slack_cmd max
  return [expr {[clock_mean_ps clk ss] - [clock_mean_ps pclk ss]}]
}

# A rebuilt chain takes new instance and net names: with the old names reused
# in one session, the timer kept stale arrivals and the delay alternated with
# the chain's parity.
set pclk_chain {}
set pclk_build 0

proc set_pclk_delay {port_net count} {
  global delay_master pclk_chain pclk_build
  set block [ord::get_db_block]
  set tail [expr {[llength $pclk_chain] ? [[[lindex $pclk_chain end] findITerm Y] getNet] : $port_net}]
  set roots [lmap iterm [$tail getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $roots]} { error "clock_feed: the pclk tree has no root" }
  foreach iterm $roots { $iterm disconnect }
  foreach inst $pclk_chain {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  # The chain stands beside the root nearest the port
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
  set best 1e30
  foreach iterm $roots {
    lassign [[$iterm getInst] getLocation] root_x root_y
    set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    if {$distance < $best} {
      set best $distance
      set x $root_x
      set y $root_y
    }
  }

  incr pclk_build
  set pclk_chain {}
  set feed $port_net
  for {set index 0} {$index < $count} {incr index} {
    set net [feed_net pclk_delay_${pclk_build}_$index]
    lappend pclk_chain [feed_buffer pclkbuf_delay_${pclk_build}_$index $delay_master $feed $net \
      [feed_um $x] [expr {[feed_um $y] + 0.27 * ($index + 1)}]]
    set feed $net
  }
  foreach iterm $roots { $iterm connect $feed }
}

proc balance_pclk {port_net} {
  estimate_parasitics -placement
  set bare [pclk_lag]
  set count 0
  if {$bare > 0} {
    set_pclk_delay $port_net 4
    estimate_parasitics -placement
    set lag_four [pclk_lag]
    set per_buffer [expr {($bare - $lag_four) / 4.0}]
    if {$per_buffer <= 0} { error "clock_feed: delay buffers do not delay the pclk tree" }
    set count [expr {int(round($bare / $per_buffer))}]
    set_pclk_delay $port_net $count
    estimate_parasitics -placement

    # The first buffers also free the port from the tree's load, so the slope
    # is taken again from the last two lengths until the count settles.
    set last_count 4
    set last_lag $lag_four
    for {set round 0} {$round < 3} {incr round} {
      set lag [pclk_lag]
      if {$count == $last_count} { break }
      set per_buffer [expr {($last_lag - $lag) / double($count - $last_count)}]
      if {$per_buffer <= 0} { break }
      set next [expr {max(0, $count + int(round($lag / $per_buffer)))}]
      if {$next == $count} { break }
      set last_count $count
      set last_lag $lag
      set count $next
      set_pclk_delay $port_net $count
      estimate_parasitics -placement
    }
  }
  set lag [pclk_lag]
  puts [format "clock_feed: pclk %.1f ps ahead of clk with no delay, %d delay buffers, %.1f ps left at SS" \
    $bare $count $lag]
  return [list $count $bare $lag]
}
