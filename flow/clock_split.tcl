# -----------------------------------------------------------------------------
# clock_split.tcl : wide clock leaves split in two
# -----------------------------------------------------------------------------
# The tree builder clusters sinks only on large trees. Below a clock gate of
# the transit buffer it drove seven registers spread over 30 by 45 um, from
# the band up into the east channel, and on the global routes those leaves
# reached 124 to 138 ps of slew at SS; sign-off had measured 128 ps at TT
# against 60 on the same branch (clocks, run r08). A larger driver did not
# help, since the wire itself is the load. Each leaf net whose sinks span more
# than the limit (half-perimeter of their box) is split at the median of its
# longer side: a copy of its buffer, fed from the same net, takes the far half,
# and each buffer stands at the centre of its half. The caller legalizes.

namespace eval clock_split {}

proc clock_split::leaf_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[string match clknet_*leaf* [$net getName]]} { lappend nets $net }
  }
  return $nets
}


# Split one leaf net at the median of its longer side. Returns a line for the
# report, or "" where the net has too few sinks or no buffer driver.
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

  # Halves along the longer side
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far  [lrange $sorted $half end]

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

# Split every leaf net of four sinks or more whose sinks span more than
# limit_um (half-perimeter), again on the halves while they still do.
proc clock_split::split {limit_um {passes 3}} {
  set block [ord::get_db_block]
  set lines {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set split_now 0
    foreach net [leaf_nets $block] {
      lassign [sink_span $net] count span
      if {$count < 4 || $span <= $limit_um} { continue }
      set text [split_net $net]
      if {$text ne ""} { lappend lines $text; incr split_now }
    }
    if {!$split_now} { break }
  }
  foreach text $lines { puts "clock_split: $text" }
  puts "clock_split: [llength $lines] leaf nets split at a half-perimeter of $limit_um um"
  return $lines
}
