# -----------------------------------------------------------------------------
# bumps.tcl : VDD and VSS bump plan of xbar_tile as feed points
# -----------------------------------------------------------------------------

# Each rail has bumps on a 50 um square grid, and the VSS grid is offset from
# the VDD grid by half a pitch in x and y. A bump is kept where its 16 um pad
# lies inside the die and clear of the notch. Each bump is written as feed
# points on the M9 straps of its net that run under the pad, one line a point:
#   bump,net,layer,x_um,y_um

proc strap_centers {net_name layer_name} {
  set centers {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} { continue }
      if {$layer_name eq "M9"} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} { set best $candidate }
  }
  return $best
}

# The die is a rectangle less its notch, whose inner corner is the only vertex
# that lies off the bounding box.
proc inside_die {x y clearance} {
  set block [ord::get_db_block]
  set reach [expr {int($clearance * [$block getDbUnitsPerMicron])}]
  set die   [$block getDieArea]
  if {$x - $reach < [$die xMin] || $x + $reach > [$die xMax] ||
      $y - $reach < [$die yMin] || $y + $reach > [$die yMax]} {
    return 0
  }
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set px [$point getX]
    set py [$point getY]
    if {$px > [$die xMin] && $px < [$die xMax] && $py > [$die yMin] && $py < [$die yMax]} {
      if {$x - $reach < $px && $y - $reach < $py} { return 0 }
    }
  }
  return 1
}

proc write_bumps {file_name mesh_pitch mesh_offset} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pitch [expr {int(50.0 * $dbu)}]
  set pad   [expr {int(8.0 * $dbu)}]
  set die   [$block getDieArea]

  set out [open $file_name w]
  puts $out "bump,net,layer,x_um,y_um"
  set count {VDD 0 VSS 0}
  foreach {net start} [list VDD [expr {$pitch / 2}] VSS $pitch] {
    set columns [strap_centers $net M9]
    set rows    [strap_centers $net M8]
    if {![llength $columns] || ![llength $rows]} {
      error "bumps: no M8 and M9 straps on $net"
    }
    for {set y $start} {$y < [$die yMax]} {incr y $pitch} {
      for {set x $start} {$x < [$die xMax]} {incr x $pitch} {
        set bump_x [nearest $x $columns]
        set bump_y [nearest $y $rows]
        if {![inside_die $bump_x $bump_y 8.0]} { continue }
        set name "${net}_[dict get $count $net]"
        dict incr count $net
        foreach column $columns {
          if {abs($column - $bump_x) <= $pad} {
            puts $out [format "%s,%s,M9,%.3f,%.3f" $name $net \
              [expr {double($column) / $dbu}] [expr {double($bump_y) / $dbu}]]
          }
        }
      }
    }
  }
  close $out
  puts "bumps: [dict get $count VDD] VDD and [dict get $count VSS] VSS bumps in $file_name"
}
