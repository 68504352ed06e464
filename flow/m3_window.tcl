# -----------------------------------------------------------------------------
# m3_window.tcl : macro edges clear of the M3 tracks on which no V2 is legal
# -----------------------------------------------------------------------------
# A macro obstructs M2 and M3 up to its vertical edges. On an M3 track at a
# distance d outside such an edge, an M3 wire is legal once d reaches half the
# M3 width plus the M3 spacing, but a V2 on that track is legal only once d
# reaches the V2 cut's half width, plus the M2 enclosure of the cut along M2,
# plus the M2 spacing. Between the two the router is offered a track on which
# every V2 breaks M2 spacing against the macro, and a crowded pin edge makes it
# use one: the partition's one remaining router marker in runs r19 to r21 was
# such a V2, on the M3 track 29 nm east of u_cell_sram0's pin edge.
#
# Figures of the technology LEF and the platform's track grid (read again by
# m3_window::derive, which stops if they disagree with the layers it finds):
#   M3 tracks            x = 0.009 + k * 0.036 um
#   M3 width, spacing    0.018, 0.018 um     -> wire legal from d = 0.027 um
#   V2 cut width         0.018 um
#   VIA23's M2 shape     0.028 um along M2   -> M2 enclosure 0.005 um
#   M2 spacing           0.018 um            -> V2 legal from d = 0.032 um
# so a track at 0.027 <= d < 0.032 um beside an edge is the window.

namespace eval m3_window {
  variable figures {}
}

proc m3_window::um {value} { return [ord::dbu_to_microns $value] }

# Reads the window from the technology and the block's M3 track grid.
proc m3_window::derive {} {
  variable figures
  set tech  [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set v2 [$tech findLayer V2]
  set grid [$block findTrackGrid $m3]
  if {$grid eq "NULL" || $grid eq ""} {
    error "m3_window: the block has no M3 track grid (make_tracks first)"
  }
  set xs [$grid getGridX]
  if {[llength $xs] < 2} { error "m3_window: M3 track grid has no x tracks" }
  set offset [um [lindex $xs 0]]
  set pitch  [expr {[um [lindex $xs 1]] - $offset}]
  set offset [expr {fmod($offset, $pitch)}]

  set via [$tech findVia VIA23]
  if {$via eq "NULL" || $via eq ""} { error "m3_window: the technology has no VIA23" }
  set m2_half ""
  set cut_half ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} { continue }
    if {[$layer getName] eq "M2"} { set m2_half [expr {[um [$box getDX]] / 2.0}] }
    if {[$layer getName] eq "V2"} { set cut_half [expr {[um [$box getDX]] / 2.0}] }
  }
  if {$m2_half eq "" || $cut_half eq ""} { error "m3_window: VIA23 has no M2 or V2 shape" }
  set cut_width [um [$v2 getWidth]]
  if {abs(2 * $cut_half - $cut_width) > 1e-6} {
    error "m3_window: VIA23's cut ($cut_half x 2) differs from V2's width $cut_width"
  }
  set enclosure [expr {$m2_half - $cut_half}]
  set wire_from [expr {[um [$m3 getWidth]] / 2.0 + [um [$m3 getSpacing]]}]
  set via_from  [expr {$cut_half + $enclosure + [um [$m2 getSpacing]]}]
  set figures [dict create offset $offset pitch $pitch wire_from $wire_from via_from $via_from \
    cut_width $cut_width enclosure $enclosure]
  puts [format "m3 window      tracks %.3f + k x %.3f um; cut %.3f, M2 enclosure %.3f; wire legal from %.3f, V2 from %.3f um" \
    $offset $pitch $cut_width $enclosure $wire_from $via_from]
  if {$via_from <= $wire_from} {
    puts "m3 window      empty: every legal M3 track is open to V2"
  }
  return $figures
}

# Distance from an edge at x to the nearest M3 track on its open side
# ("east" when the macro lies west of the edge, "west" when it lies east).
proc m3_window::gap {x open_side} {
  variable figures
  set offset [dict get $figures offset]
  set pitch  [dict get $figures pitch]
  set phase  [expr {fmod(fmod($x - $offset, $pitch) + $pitch, $pitch)}]
  if {$open_side eq "east"} {
    set d [expr {fmod($pitch - $phase, $pitch)}]
  } else {
    set d $phase
  }
  # Tracks closer than the wire limit are closed; the first one that is not
  # is the one that decides.
  while {$d < [dict get $figures wire_from] - 1e-6} { set d [expr {$d + $pitch}] }
  return $d
}

# 1 if the first open M3 track beside the edge takes no V2.
proc m3_window::in_window {x open_side} {
  variable figures
  set d [gap $x $open_side]
  expr {$d < [dict get $figures via_from] - 1e-6}
}

# The least shift in x that leaves both vertical edges of a macro of the given
# width out of the window, with its pin edge's first open track 0.034 to
# 0.038 um out, and the macro within the span lo to hi. A macro whose edges are
# both out of the window already gets no shift: runs r19 to r21 routed such
# edges clean, and a trial with every pin edge at half a pitch (first open
# track 0.054 to 0.058 um out) left four markers at u_cell_sram2's pin edge.
proc m3_window::clearing_shift {x width pin_side lo hi} {
  variable figures
  set pitch  [dict get $figures pitch]
  set target [expr {[dict get $figures via_from] + 0.002}]
  set east_x [expr {$x + $width}]
  if {![in_window $x west] && ![in_window $east_x east]} { return 0.0 }
  set steps [expr {int(round($pitch * 1000.0))}]
  for {set step 1} {$step <= $steps} {incr step} {
    foreach shift [list [expr {$step / 1000.0}] [expr {-$step / 1000.0}]] {
      set west [expr {$x + $shift}]
      set east [expr {$east_x + $shift}]
      if {$west < $lo - 1e-6 || $east > $hi + 1e-6} { continue }
      if {[in_window $west west] || [in_window $east east]} { continue }
      set pin_gap [expr {$pin_side eq "east" ? [gap $east east] : [gap $west west]}]
      if {$pin_gap >= $target - 1e-6 && $pin_gap <= $target + 0.004 + 1e-6} { return $shift }
    }
  }
  error [format "m3_window: no shift clears the macro at %.3f to %.3f um within %.3f to %.3f um" \
    $x $east_x $lo $hi]
}

# Both vertical edges of a placed instance, as {x open_side} pairs.
proc m3_window::edges {inst} {
  set box [$inst getBBox]
  list [list [um [$box xMin]] west] [list [um [$box xMax]] east]
}

# Stops if either vertical edge of a placed macro lies in the window.
proc m3_window::check {inst} {
  foreach edge [edges $inst] {
    lassign $edge x side
    set d [gap $x $side]
    if {[in_window $x $side]} {
      error [format "m3_window: %s edge of %s at %.3f um has its first open M3 track %.3f um out, where no V2 is legal" \
        $side [$inst getName] $x $d]
    }
    puts [format "m3 window      %-28s %s edge %9.3f um, first open track %.3f um out" \
      [$inst getName] $side $x $d]
  }
}
