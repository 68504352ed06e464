# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# -----------------------------------------------------------------------------
# Usage: source flow/scan_stitch.tcl, in openroad on a globally placed block
# converted by scan_replace.tcl, before global_connect. The chain table goes to
# $SCAN_REPORT, else to $RUN_DIR/scan_chains.rpt.

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_is_buffer {master_name} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} $master_name]
}

# Clock port behind buffers and clock gates
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { break }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock of [$inst getName] ($master) is not traced to a port"
    }
  }
  return ""
}

proc scan_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Recursive cut of the flops into one region per chain. Chains are halved
# along the axis on which their exit pins spread most (the flops' own longer
# axis when the exits sit together), and the flops are cut at the same axis in
# proportion to the chains' sizes. Items are {name x y}, chains {id x y size}.
proc scan_partition {items chains} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0 0] $items]
  }
  set spread {}
  foreach {axis column} {x 1 y 2} {
    set values {}
    foreach chain $chains { lappend values [lindex $chain $column] }
    set values [lsort -integer $values]
    dict set spread $axis [expr {[lindex $values end] - [lindex $values 0]}]
  }
  # 10 um in database units of ASAP7 (1000 per um)
  if {max([dict get $spread x], [dict get $spread y]) < 10000} {
    set xs [lsort -integer -index 1 $items]
    set ys [lsort -integer -index 2 $items]
    set width  [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set column [expr {$width >= $height ? 1 : 2}]
  } else {
    set column [expr {[dict get $spread x] >= [dict get $spread y] ? 1 : 2}]
  }
  set chains [lsort -integer -index $column $chains]
  set half   [expr {[llength $chains] / 2}]
  set first  [lrange $chains 0 [expr {$half - 1}]]
  set second [lrange $chains $half end]
  set count 0
  foreach chain $first { incr count [lindex $chain 3] }
  set items [lsort -integer -index $column $items]
  return [concat \
    [scan_partition [lrange $items 0 [expr {$count - 1}]] $first] \
    [scan_partition [lrange $items $count end] $second]]
}

# Nearest-neighbour walk from a point, returned in reverse, so that the
# chain ends next to that point
proc scan_order_to {items point} {
  set order {}
  set here $point
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    set hx [lindex $here 0]
    set hy [lindex $here 1]
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $hx) + abs([lindex $item 2] - $hy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item  [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set here [lrange $item 1 2]
  }
  return [lreverse $order]
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# The first stage of sync_2ff is its register meta.
set sync_first_pattern {*.meta$*}

set flops    {}
set domain   [dict create]
set sync     [dict create]
set tie_nets [dict create]
set count    [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  # The tie net has a load on every flop, so its driver is looked up once.
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net ne "NULL" && ![dict exists $tie_nets [$si_net getName]]} {
    set driver [scan_driver $si_net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      dict set tie_nets [$si_net getName] $si_net
    } else {
      error "scan_stitch: SI of $name is not tied off, the block was stitched already"
    }
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "scan_stitch: clock of $name is not driven" }
  dict set domain $name $clock
  dict incr count $clock
  dict set sync $name [string match $sync_first_pattern $name]
  lappend flops [list $name {*}[scan_center [$inst getBBox]]]
}
if {![llength $flops]} { error "scan_stitch: no scan flops" }
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------
# Chain j runs from scan_in[j] to scan_out[j]. Where scan_in[j] reaches the
# scan_in pin of a hardened block through buffers only, the net is cut at that
# pin and the chain ends there, since the block's own chain leads on to
# scan_out[j]. The entry net feeds the first SI, and the sink (block pin, or
# the load of the tie that holds scan_out low) takes the last output.
set chains {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} { error "scan_stitch: scan_out\[$index\] missing" }

  set entry [$port getNet]
  if {$entry eq "NULL"} {
    set entry [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $entry
  }
  set start [scan_center [$port getBBox]]

  # Forward through buffers to a hardened block
  set net  $entry
  set exit ""
  while {$exit eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { break }
    set load   [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
      set exit $load
    } elseif {[scan_is_buffer [$master getName]]} {
      set net [[[$load getInst] findITerm Y] getNet]
      if {$net eq "NULL"} { break }
    } else {
      break
    }
  }

  if {$exit ne ""} {
    set kind  block
    set label "[[$exit getInst] getName]/[[$exit getMTerm] getName]"
    set entry [$exit getNet]
    set sink  $exit
    set end   [scan_center [$exit getBBox]]
  } else {
    # Back from scan_out through buffers to the tie that holds it low
    set kind  port
    set label "scan_out\[$index\]"
    set sink  $out_port
    set net   [$out_port getNet]
    while {1} {
      if {$net eq "NULL"} { error "scan_stitch: scan_out\[$index\] is not driven" }
      set driver [scan_driver $net]
      if {$driver eq "NULL"} { error "scan_stitch: scan_out\[$index\] is not driven" }
      set master [[$driver getInst] getMaster]
      if {[string match TIE* [$master getName]]} { break }
      if {![scan_is_buffer [$master getName]]} {
        error "scan_stitch: scan_out\[$index\] is driven by [[$driver getInst] getName], not by a tie"
      }
      set sink [[$driver getInst] findITerm A]
      set net  [$sink getNet]
    }
    dict set tie_nets [$net getName] $net
    set end [scan_center [$out_port getBBox]]
  }
  lappend chains [dict create index $index entry $entry sink $sink kind $kind label $label \
    start $start end $end]
  incr index
}
set chain_count [llength $chains]
if {$chain_count == 0} { error "scan_stitch: no scan_in ports" }

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
set total [llength $flops]
set targets {}
foreach chain $chains {
  set chain_index [dict get $chain index]
  set size [expr {$total / $chain_count + ($chain_index < $total % $chain_count ? 1 : 0)}]
  lappend targets [list $chain_index {*}[dict get $chain end] $size]
}
set regions [scan_partition $flops $targets]

# Each minority clock goes into the chain that holds most of its flops, at its
# head, and a lockup latch follows them. The main clock's flops are then cut
# again around it.
set head  [dict create]
set minor {}
foreach item $flops {
  if {[dict get $domain [lindex $item 0]] ne $main_clock} { lappend minor $item }
}
if {[llength $minor]} {
  set major {}
  foreach item $flops {
    if {[dict get $domain [lindex $item 0]] eq $main_clock} { lappend major $item }
  }
  foreach clock [dict keys $count] {
    if {$clock eq $main_clock} { continue }
    set best -1
    set best_count -1
    foreach {chain items} $regions {
      set hits 0
      foreach item $items {
        if {[dict get $domain [lindex $item 0]] eq $clock} { incr hits }
      }
      if {$hits > $best_count} {
        set best $chain
        set best_count $hits
      }
    }
    foreach item $minor {
      if {[dict get $domain [lindex $item 0]] eq $clock} { dict lappend head $best $item }
    }
  }
  set retargets {}
  foreach target $targets {
    set chain [lindex $target 0]
    set size  [lindex $target 3]
    if {[dict exists $head $chain]} { incr size -[llength [dict get $head $chain]] }
    if {$size < 1} { error "scan_stitch: chain $chain cannot hold the minority clock flops" }
    lappend retargets [lreplace $target 3 3 $size]
  }
  set regions [scan_partition $major $retargets]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# A segment is a run of flops on one clock. Its last flop is never a
# synchronizer's first stage, since a clock change or a port follows it.
proc scan_last_not_sync {segment sync} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict get $sync [lindex $segment $index 0]]} { break }
  }
  if {$index < 0} { error "scan_stitch: segment of [llength $segment] synchronizer first stages only" }
  if {$index != $last} {
    set item    [lindex $segment $index]
    set segment [lreplace $segment $index $index [lindex $segment $last]]
    set segment [lreplace $segment $last $last $item]
  }
  return $segment
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$lockup_master eq "NULL"} { error "scan_stitch: DLLx1_ASAP7_75t_R not loaded" }

set report {}
set lockups 0
set lengths {}
foreach chain $chains {
  set chain_index [dict get $chain index]
  set tail [scan_order_to [dict get $regions $chain_index] [dict get $chain end]]
  set tail [scan_last_not_sync $tail $sync]
  set segments {}
  if {[dict exists $head $chain_index]} {
    set clocks {}
    foreach item [dict get $head $chain_index] {
      dict lappend clocks [dict get $domain [lindex $item 0]] $item
    }
    set point [lrange [lindex $tail 0] 1 2]
    foreach clock [lreverse [dict keys $clocks]] {
      set segment [scan_order_to [dict get $clocks $clock] $point]
      set segments [linsert $segments 0 [scan_last_not_sync $segment $sync]]
      set point [lrange [lindex $segment 0] 1 2]
    }
  }
  lappend segments $tail

  # Stitch. A lockup latch shares the clock net of the flop before it and
  # holds that flop's old value through the high phase, which gives the next
  # domain half a period of hold margin.
  set previous_net [dict get $chain entry]
  set previous_xy  [dict get $chain start]
  set wire 0
  set flop_count 0
  set latch_count 0
  set names {}
  set segment_index 0
  foreach segment $segments {
    if {$segment_index > 0} {
      set last_flop [$block findInst [lindex $names end]]
      set latch_name "scan_lockup_${chain_index}_$segment_index"
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      set location [$last_flop getLocation]
      $latch setLocation [lindex $location 0] [lindex $location 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm D]   connect $previous_net
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $previous_net
      lappend names $latch_name
      incr latch_count
      incr lockups
    }
    foreach item $segment {
      set name [lindex $item 0]
      set flop [$block findInst $name]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set qn [$flop findITerm QN]
      set previous_net [$qn getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain_${chain_index}_$flop_count"]
        $qn connect $previous_net
      }
      set wire [expr {$wire + [scan_distance $previous_xy [lrange $item 1 2]]}]
      set previous_xy [lrange $item 1 2]
      lappend names $name
      incr flop_count
    }
    incr segment_index
  }
  set sink [dict get $chain sink]
  $sink disconnect
  $sink connect $previous_net
  set wire [expr {$wire + [scan_distance $previous_xy [dict get $chain end]]}]

  set clock_list {}
  foreach segment $segments { lappend clock_list [dict get $domain [lindex $segment 0 0]] }
  lappend lengths $flop_count
  lappend report [list $chain_index "scan_in\[$chain_index\]" [dict get $chain label] \
    $flop_count $latch_count [join $clock_list ,] [expr {$wire / 1000.0}] $names]
}

# -----------------------------------------------------------------------------
# Ties left without a load
# -----------------------------------------------------------------------------
set ties_removed 0
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads} { continue }
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
  incr ties_removed
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} else {
  set report_file [file join $::env(RUN_DIR) scan_chains.rpt]
}
set total 0
foreach length $lengths { incr total $length }
if {$total != [llength $flops]} {
  error "scan_stitch: $total of [llength $flops] scan flops are on a chain"
}
set channel [open $report_file w]
puts $channel "design [$block getName]"
puts $channel [format "flops %d, chains %d, lockup latches %d, main clock %s" \
  $total $chain_count $lockups $main_clock]
puts $channel ""
puts $channel [format "%-6s %-13s %-22s %6s %8s %-10s %10s" \
  chain from to flops latches clocks wire_um]
foreach line $report {
  lassign $line chain_index from to flop_count latch_count clocks wire
  puts $channel [format "%-6d %-13s %-22s %6d %8d %-10s %10.1f" \
    $chain_index $from $to $flop_count $latch_count $clocks $wire]
}
puts $channel ""
foreach line $report {
  puts $channel "order [lindex $line 0] [join [lindex $line end] { }]"
}
close $channel

set lengths [lsort -integer $lengths]
puts [format "scan_stitch: %d flops in %d chains (%d to %d), %d lockup latches, %d ties removed, %s" \
  $total $chain_count [lindex $lengths 0] [lindex $lengths end] $lockups $ties_removed $report_file]
