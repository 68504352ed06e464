# -----------------------------------------------------------------------------
# keepouts.tcl : cut-layer keep-outs beside edges that the router cannot clear
# -----------------------------------------------------------------------------
# Sourced by the global-route stage before the first route, so that the whole
# detailed route sees them (they are stored in the database), and by the
# routed-database ECO for its report. Each keep-out bars the vias of one cut
# layer only: wires of every layer still run over it.

namespace eval keepouts {
  variable added {}
}

proc keepouts::um {block value} { return [expr {round($value * [$block getDefUnits])}] }

proc keepouts::obstruct {block layer x0 y0 x1 y1} {
  variable added
  set tech [[ord::get_db] getTech]
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $block $x0] [um $block $y0] [um $block $x1] [um $block $y1]
  lappend added [format "%s (%.3f, %.3f) - (%.3f, %.3f)" $layer $x0 $y0 $x1 $y1]
}

# The notch's corner, from the row pins on its two edges: the west-most M4
# pin stands on the east edge and the lowest M5 pin on the north edge.
proc keepouts::notch_corner {block} {
  set notch_x ""
  set notch_y ""
  foreach bterm [$block getBTerms] {
    if {![string match row_* [$bterm getName]]} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        switch [[$box getTechLayer] getName] {
          M4 { if {$notch_x eq "" || [$box xMin] < $notch_x} { set notch_x [$box xMin] } }
          M5 { if {$notch_y eq "" || [$box yMin] < $notch_y} { set notch_y [$box yMin] } }
        }
      }
    }
  }
  if {$notch_x eq "" || $notch_y eq ""} { error "keepouts: no row pins on the notch's edges" }
  set dbu [$block getDefUnits]
  return [list [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]
}

# Top: row-port wires run along the notch's north edge on the first M6 track,
# and their VIA56 and VIA67 there reach to 11 nm from the edge, within spacing
# of the notch (3 router markers in runs r11, r13 and r14 each, on M5 and M7).
# The cuts V5 and above are kept out of a strip 0.13 um wide along that edge,
# over the notch's width, so that the vias step to the second track.
proc keepouts::notch {block top_layer} {
  lassign [notch_corner $block] notch_x notch_y
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer M5] getRoutingLevel]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set level [$layer getRoutingLevel]
    if {$level < $low || $level >= $top} { continue }
    obstruct $block [[$layer getUpperLayer] getName] 0 $notch_y $notch_x [expr {$notch_y + 0.13}]
  }
}

proc keepouts::add {block design top_layer} {
  variable added
  set added {}
  if {$design eq "xbar_tile"} { notch $block $top_layer }
  return $added
}
