# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

set level        $::env(LEVEL)
set stage        $::env(CHECK_STAGE)
set design       [expr {$level eq "bank" ? "xbar_bank" : "xbar_tile"}]
set utilization  $::env(UTILIZATION)
set top_layer    $::env(TOP_LAYER)
set supply_layer $::env(SUPPLY_LAYER)
set halo         $::env(MACRO_HALO)
set scan_share   $::env(SCAN_MIN_SHARE)
set limits_file  signoff/$design.limits.toml

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc um {value} { return [ord::dbu_to_microns $value] }
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} { puts "ok    $message" }
proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
proc on_grid {value step {offset 0}} {
  set steps [expr {($value - $offset) / $step}]
  expr {abs($steps - round($steps)) < 1e-6}
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
if {![file readable $limits_file]} {
  fail "$limits_file cannot be read"
} else {
  set handle [open $limits_file]
  set text [read $handle]
  close $handle
  foreach {key setting} [list top_layer $top_layer top_supply_layer $supply_layer] {
    if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $text -> limit]} {
      fail "$limits_file has no $key"
    } elseif {$limit ne $setting} {
      fail "flow setting $key is $setting, the limits say $limit"
    } else {
      pass "flow setting $key is $setting"
    }
  }
}

set top_level    [layer_level $top_layer]
set supply_level [layer_level $supply_layer]
set highest_pin  0
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of_box [[$box getTechLayer] getRoutingLevel]
      if {!$supply && $level_of_box > $top_level} {
        fail "pin [$term getName] on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} { incr above }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
if {$above} {
  fail "$above wires above the layer limits"
} else {
  pass "no pin or wire above $top_layer (signal) and $supply_layer (supply)"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Standard-cell area over the row area. Rows are cut by the macro halos, so the
# row area is the core less macros and halos.
set cell_area 0.0
set row_area  0.0
set cells     0
set flops     0
set scan      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
  if {[string match SDF* $name]} { incr scan }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
# The top's strip and spine hold more area than its logic needs, so there the
# utilization is that of 5.4 um bins (20 rows) averaged with the logic area of
# each bin as weight: the utilization that the average cell sees. Bins whose
# logic fills under 15% of their rows count as area without logic.
proc value_of {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}
}

proc logic_utilization {block} {
  set bin [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
  set rows_in {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set by [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $end} {
      set column [expr {$x / $bin}]
      set end    [expr {min([$box xMax], ($column + 1) * $bin)}]
      set key    "$column $by"
      dict set rows_in $key [expr {[value_of $rows_in $key] + [um [expr {$end - $x}]] * [um [$box dy]]}]
    }
  }
  set logic_in {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
    dict set logic_in $key [expr {[value_of $logic_in $key] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set logic_total 0.0
  set weighted    0.0
  set used_rows   0.0
  set all_rows    0.0
  dict for {key area} $rows_in {
    set logic [value_of $logic_in $key]
    set logic_total [expr {$logic_total + $logic}]
    set weighted    [expr {$weighted + $logic * $logic / $area}]
    set all_rows    [expr {$all_rows + $area}]
    if {$logic > 0.15 * $area} { set used_rows [expr {$used_rows + $area}] }
  }
  return [list [expr {$logic_total > 0 ? $weighted / $logic_total : 0}] $used_rows \
    [expr {$all_rows - $used_rows}]]
}

if {$level eq "tile"} {
  lassign [logic_utilization $block] measured logic_area free_area
  set where [format "where logic is placed (%.0f um2; %.0f um2 of rows without logic)" $logic_area $free_area]
} else {
  set measured [expr {$row_area > 0 ? $cell_area / $row_area : 0}]
  set where "over the rows"
}
if {$level eq "tile"} {
  set low  [expr {$utilization - 0.08}]
  set high [expr {$utilization + 0.15}]
} elseif {$stage eq "placed"} {
  set low  [expr {$utilization - 0.02}]
  set high [expr {$utilization + 0.15}]
} else {
  set low  [expr {$utilization - 0.02}]
  set high [expr {$utilization + 0.03}]
}
set line [format "utilization %.3f %s at %s (target %.2f, allowed %.2f to %.2f), %d cells" \
  $measured $where $stage $utilization $low $high $cells]
if {$measured < $low || $measured > $high} { fail $line } else { pass $line }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set share [expr {$flops ? double($scan) / $flops : 0.0}]
set line [format "scan flops %d of %d (%.1f%%, at least %.1f%%)" \
  $scan $flops [expr {100 * $share}] [expr {100 * $scan_share}]]
if {$flops == 0 || $share < $scan_share} { fail $line } else { pass $line }

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Side of the macro on which its signal pins lie, after orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Legal
  if {$status ni {FIRM LOCKED COVER}} { fail "$name is $status, not fixed" }
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    fail "$name lies outside the core"
  }
  if {![on_grid $y0 0.048]} { fail "$name at y $y0, off the M4 pitch, so its pins miss the tracks" }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }

  if {$master eq "xbar_bank"} { continue }

  # Orientation: the supply pins are horizontal M4 stripes, so only R0 and MY
  # keep them crossing the vertical straps above.
  if {$orient ni {R0 MY}} { fail "$name is $orient, not R0 or MY" }
  set side [pin_side $inst]
  set room [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
                        south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
  if {[dict get $room $side] < $halo + 1.0} {
    fail "$name has its pins on the $side, against the core edge"
  }

  # Flush with the core edge, in the partition
  if {$level eq "bank"} {
    set gap [lindex [lsort -real [dict values $room]] 0]
    if {$gap > 0.3} { fail "$name stands $gap um from the core edge, not flush" }
  }

  # Keep-out: no row and no cell inside the halo
  set keep [list [expr {$x0 - $halo + 1e-3}] [expr {$y0 - $halo + 1e-3}] \
                 [expr {$x1 + $halo - 1e-3}] [expr {$y1 + $halo - 1e-3}]]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[um [$r xMin]] < [lindex $keep 2] && [lindex $keep 0] < [um [$r xMax]] &&
        [um [$r yMin]] < [lindex $keep 3] && [lindex $keep 1] < [um [$r yMax]]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
pass "[llength $macros] macros checked for legality, orientation, pin side and keep-out"

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set b [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$b xMin] < [$m xMax] && [$m xMin] < [$b xMax] && [$b yMin] < [$m yMax] && [$m yMin] < [$b yMax]} {
      incr intruders
    }
  }
}
if {$intruders && $stage eq "placed"} {
  fail "$intruders cells overlap a macro"
} else {
  pass "no legalized cell overlaps a macro"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set die    [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

proc pin_box {term} {
  set bpin [lindex [$term getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [[$box getTechLayer] getName]]
}

# The partition that a port net reaches, directly or through its port buffer
proc bank_behind {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "xbar_bank"} { return $inst }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net || [$next getSigType] ne "SIGNAL"} { continue }
      foreach far [$next getITerms] {
        if {[[[$far getInst] getMaster] getName] eq "xbar_bank"} { return [$far getInst] }
      }
    }
  }
  return "NULL"
}

set misplaced 0
if {$level eq "bank"} {
  if {![on_grid $die_x1 0.432 0.216]} { fail "bank width $die_x1 is off the 0.432 um step at 0.216" }
  if {![on_grid $die_y1 0.27]} { fail "bank height $die_y1 is off the row height" }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { continue }
    set name [$term getName]
    lassign [pin_box $term] x0 y0 x1 y1 layer
    set side [expr {[string match tin_* $name] || [string match cout_* $name] || [string match nack_* $name] ? "east" : "west"}]
    set at_edge [expr {$side eq "west" ? $x0 < 1e-6 : abs($x1 - $die_x1) < 1e-6}]
    if {!$at_edge || $layer ne "M4" || ![on_grid [expr {($y0 + $y1) / 2.0}] 0.048 0.012]} {
      fail "pin $name at ($x0, $y0) on $layer, not on an M4 track of the $side edge"
      incr misplaced
    }
  }
} else {
  set points [[$block getDieAreaPolygon] getPoints]
  set notch_x 0
  set notch_y 0
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set px [um [$point getX]]
    set py [um [$point getY]]
    if {$px > 0 && $px < $die_x1 && $py > 0 && $py < $die_y1} {
      set notch_x $px
      set notch_y $py
    }
  }
  if {$notch_x == 0} {
    fail "the die has no notch"
  }
  set spine_x0 $die_x1
  set spine_x1 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "xbar_bank"} { continue }
    set b [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set spine_x0 [expr {min($spine_x0, [um [$b xMax]])}]
    } else {
      set spine_x1 [expr {max($spine_x1, [um [$b xMin]])}]
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { continue }
    set name [$term getName]
    lassign [pin_box $term] x0 y0 x1 y1 layer
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {[regexp {^(tin|cout|nack)_} $name]} {
      set bank [bank_behind [$term getNet]]
      if {$bank eq "NULL"} {
        fail "pin $name reaches no partition"
        incr misplaced
        continue
      }
      set b [$bank getBBox]
      set west [expr {[$bank getOrient] eq "MY"}]
      set at_edge [expr {$west ? $x0 < 1e-6 : abs($x1 - $die_x1) < 1e-6}]
      set beside [expr {$cy >= [um [$b yMin]] && $cy <= [um [$b yMax]]}]
      set ok [expr {$at_edge && $beside}]
    } elseif {[string match row_* $name]} {
      set north [expr {abs($y0 - $notch_y) < 1e-6 && $cx < $notch_x}]
      set east  [expr {abs($x0 - $notch_x) < 1e-6 && $cy < $notch_y}]
      set ok [expr {$north || $east}]
    } else {
      set ok [expr {abs($y1 - $die_y1) < 1e-6 && $cx > $spine_x0 && $cx < $spine_x1}]
    }
    if {!$ok} {
      fail "pin $name at ($x0, $y0) is not on its edge"
      incr misplaced
    }
  }

  # Partition rows: left column MY, right column R0, channels of 12 um at most
  set columns {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "xbar_bank"} { continue }
    set b [$inst getBBox]
    if {![on_grid [um [$b xMin]] 0.432] || ![on_grid [um [$b yMin]] 2.16]} {
      fail "[$inst getName] at ([um [$b xMin]], [um [$b yMin]]) is off the partition grid"
    }
    if {[um [$b yMin]] < $notch_y} { fail "[$inst getName] starts below the notch" }
    dict lappend columns [$inst getOrient] [list [um [$b yMin]] [um [$b yMax]]]
  }
  foreach {orient spans} $columns {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set channel [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
      if {$channel > 12.0 + 1e-6} { fail "channel of [format %.2f $channel] um in the $orient column" }
    }
  }
  if {[dict size $columns] != 2 || [lsort [dict keys $columns]] ne {MY R0}} {
    fail "partitions are not in an MY column and an R0 column"
  }
}
if {!$misplaced} { pass "every pin on its edge" }

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
