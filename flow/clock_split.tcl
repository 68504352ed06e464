# -----------------------------------------------------------------------------
# clock_split.tcl : wide clock leaves split in two
# -----------------------------------------------------------------------------
# The tree builder clusters sinks only on large trees. Below a clock gate of
# the transit buffer it drove seven registers spread over 30 by 45 um, from
# the band up into the east channel, and on the global routes those leaves
# reached 124 to 138 ps of slew at SS; sign-off had measured 128 ps at TT
# against 60 on the same branch (clocks, run r08). A larger driver did not
# help, since the wire itself is the load. Each leaf net whose sinks span more
# than the limit (half-perimeter of their box) is split in two groups of
# nearby sinks: a copy of its buffer, fed from the same net, takes the group
# farther from the buffer, and each buffer stands at the centre of its group.
# The caller legalizes.

namespace eval clock_split {}

proc clock_split::leaf_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[string match clknet_*leaf* [$net getName]]} { lappend nets $net }
  }
  return $nets
}


# Split one leaf net in two groups of sinks. Returns a line for the report, or
# "" where the net has too few sinks or no buffer driver.
proc clock_split::split_net {net} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} { return "" }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
  set feed [$input getNet]
  set xs {}; set ys {}
  foreach sink $sinks { lappend xs [lindex $sink 1]; lappend ys [lindex $sink 2] }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # Two groups round the two sinks farthest apart, each sink to the nearer
  # centre, a few rounds. A median cut failed where one register of six stood
  # in the other channel: it stayed with two of the five near the buffer.
  set seeds {0 0}
  set widest -1
  for {set i 0} {$i < [llength $sinks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $sinks]} {incr j} {
      lassign [lindex $sinks $i] - xi yi
      lassign [lindex $sinks $j] - xj yj
      set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$distance > $widest} { set widest $distance; set seeds [list $i $j] }
    }
  }
  set centres [list [lrange [lindex $sinks [lindex $seeds 0]] 1 2] [lrange [lindex $sinks [lindex $seeds 1]] 1 2]]
  for {set round 0} {$round < 5} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      lassign $sink - x y
      set side 0
      lassign [lindex $centres 0] cx0 cy0
      lassign [lindex $centres 1] cx1 cy1
      if {abs($x - $cx1) + abs($y - $cy1) < abs($x - $cx0) + abs($y - $cy0)} { set side 1 }
      lset groups $side [concat [lindex $groups $side] [list $sink]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} { return "" }
    set centres {}
    foreach group $groups {
      set sx 0.0; set sy 0.0
      foreach sink $group { set sx [expr {$sx + [lindex $sink 1]}]; set sy [expr {$sy + [lindex $sink 2]}] }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }

  # The buffer keeps the group nearer to it
  lassign [$inst getLocation] bx by
  lassign [lindex $centres 0] cx0 cy0
  lassign [lindex $centres 1] cx1 cy1
  if {abs($bx - $cx0) + abs($by - $cy0) <= abs($bx - $cx1) + abs($by - $cy1)} {
    lassign $groups near far
  } else {
    lassign $groups far near
  }

  set index 0
  while {[$block findInst clkbuf_split_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$index]
  set leaf   [odb::dbNet_create $block clknet_split_${index}_leaf]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach {group target} [list $near $inst $far $buffer] {
    set sx 0; set sy 0
    foreach sink $group { incr sx [lindex $sink 1]; incr sy [lindex $sink 2] }
    $target setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $target setPlacementStatus PLACED
  }
  return [format "%s: %d sinks over %.1f x %.1f um, %d moved to %s" \
    [$net getName] [llength $sinks] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
    [llength $far] [$leaf getName]]
}

# Sink count of a net and the half-perimeter in um of the box round its input
# pins (0 with fewer than two sinks)
proc clock_split::sink_span {net} {
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x; lappend ys $y
  }
  if {[llength $xs] < 2} { return [list [llength $xs] 0.0] }
  return [list [llength $xs] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
          / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Split every leaf net of two sinks or more whose sinks span more than
# limit_um (half-perimeter), again on the groups while they still do.
proc clock_split::split {limit_um {passes 3}} {
  set block [ord::get_db_block]
  set lines {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set split_now 0
    foreach net [leaf_nets $block] {
      lassign [sink_span $net] count span
      if {$count < 2 || $span <= $limit_um} { continue }
      set text [split_net $net]
      if {$text ne ""} { lappend lines $text; incr split_now }
    }
    if {!$split_now} { break }
  }
  foreach text $lines { puts "clock_split: $text" }
  puts "clock_split: [llength $lines] leaf nets split at a half-perimeter of $limit_um um"
  return $lines
}

# -----------------------------------------------------------------------------
# Far sinks on the tree's upper nets
# -----------------------------------------------------------------------------
# The tree builder hangs a few registers straight on its upper-level nets,
# beside the buffers of the next level. At the top of run r16, four such
# registers stood 28 to 62 um from the BUFx24 or BUFx12f that drove them
# (u_apb_regs.event_any[57] 62 um from clkbuf_5_17_0_clk_regs): on the global
# routes those nets reached 98.6 and 100.4 ps of sink slew at SS, a larger
# driver left them at 93 ps, and sign-off measured 78.9 ps at TT against 60 on
# two clock pins. The wide-leaf split passes these nets by, since they are no
# leaves. Each register or clock gate on an upper-level net (one that also
# drives clock buffers) that stands more than limit_um from the driver moves to
# a new leaf buffer at the centre of such sinks, fed from the same net; the
# wide-leaf split then treats that leaf like any other. The caller legalizes.
proc clock_split::is_tree_buffer {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(clkbuf|clkload|delaybuf)} $name] || [regexp {^(BUF|INV|HB|CKINV)} $master]}]
}

proc clock_split::shed_far_sinks {limit_um {master_name BUFx8_ASAP7_75t_R}} {
  set block  [ord::get_db_block]
  set limit  [ord::microns_to_dbu $limit_um]
  set master [[ord::get_db] findMaster $master_name]
  set lines  {}
  set index  0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [string match *leaf* $name]} { continue }
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal]} { continue }
      if {[is_tree_buffer [$iterm getInst]]} { incr buffers; continue }
      lappend sinks $iterm
    }
    if {$driver eq "" || !$buffers || ![llength $sinks]} { continue }
    if {![is_tree_buffer [$driver getInst]]} { continue }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far [list $iterm $x $y] }
    }
    if {![llength $far]} { continue }
    while {[$block findInst clkbuf_shed_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master clkbuf_shed_$index]
    set leaf   [odb::dbNet_create $block clknet_shed_${index}_leaf]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set sx 0; set sy 0; set worst 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $leaf
      incr sx $x; incr sy $y
      set worst [expr {max($worst, abs($x - $dx) + abs($y - $dy))}]
    }
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    lappend lines [format "%s: %d of %d sinks over %.0f um from %s (farthest %.1f um) moved to %s" \
      $name [llength $far] [expr {[llength $sinks] + $buffers}] $limit_um \
      [[$driver getInst] getName] [ord::dbu_to_microns $worst] [$leaf getName]]
    incr index
  }
  foreach text $lines { puts "clock_split: $text" }
  puts "clock_split: [llength $lines] upper-level nets shed far sinks past $limit_um um"
  return $lines
}
