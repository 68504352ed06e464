# -----------------------------------------------------------------------------
# targets.tcl : utilization, channel and SLVT targets of one level
# -----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level    [setting LEVEL ""]
set db_file  [setting DB ""]
set threads  [setting THREADS 4]
set failures 0

# Limits of the statement of work, Targets
set bank_utilization   [setting BANK_UTILIZATION 0.52]
set tile_utilization   [setting TILE_UTILIZATION 0.55]
set utilization_margin [setting UTILIZATION_MARGIN 0.15]
set channel_limit      [setting CHANNEL_LIMIT 12.0]
set slvt_limit         [setting SLVT_LIMIT 0.35]

# Gaps this wide or wider are logic areas (the spine, the strip), not channels.
# 40 um is the narrowest spine that the floorplan allows.
set area_width         [setting AREA_WIDTH 40.0]

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} { puts "PASS  $message" }
proc note {message} { puts "note  $message" }
proc um {value} { return [ord::dbu_to_microns $value] }
proc finish {} {
  global failures
  if {$failures} {
    puts "targets: $failures failures"
    exit 1
  }
  puts "targets: pass"
  exit 0
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
set_thread_count $threads
switch -- $level {
  bank    { set design xbar_bank }
  tile    { set design xbar_tile }
  default { fail "LEVEL is '$level', not bank or tile"; finish }
}
if {$db_file eq "" || ![file readable $db_file]} {
  fail "database '$db_file' cannot be read"
  finish
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  fail "$db_file holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $design"
  finish
}
puts "targets: $design from $db_file"

# Fill and decap (CORE_SPACER) are no logic and are left out of every count.
set cells     {}
set cell_area 0.0
set tap_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} { continue }
  lappend cells $inst
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
}
if {![llength $cells]} {
  fail "$design has no standard cells"
  finish
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area <= 0} {
  fail "$design has no rows"
  finish
}

# -----------------------------------------------------------------------------
# Partition utilization
# -----------------------------------------------------------------------------
# Cell area with taps over the rows that the macro halos leave. The target is a
# starting figure with no band for later stages, so only the ceiling that the
# floorplan check allows at placement (target plus 0.15) fails.
if {$level eq "bank"} {
  set measured [expr {$cell_area / $row_area}]
  set ceiling  [expr {$bank_utilization + $utilization_margin}]
  set line [format "partition utilization %.1f%% (%.1f um2 of cells, %.1f of them taps, over %.1f um2 of rows);\
target %.0f%% starting, no band specified, fails above %.0f%%" \
    [expr {100 * $measured}] $cell_area $tap_area $row_area [expr {100 * $bank_utilization}] [expr {100 * $ceiling}]]
  if {$measured > $ceiling} { fail $line } else { pass $line }
}

# -----------------------------------------------------------------------------
# Top logic utilization
# -----------------------------------------------------------------------------
# Rows are split into 5.4 um bins (20 rows). Each bin's utilization is weighted
# by its logic area, and bins whose logic fills under 15% of their rows are
# area without logic. Taps stand in every row and are no logic.
proc value_of {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}
}

if {$level eq "tile"} {
  set bin [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
  set rows_in {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set by  [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x $end} {
      set column [expr {$x / $bin}]
      set end    [expr {min([$box xMax], ($column + 1) * $bin)}]
      set key    "$column $by"
      dict set rows_in $key [expr {[value_of $rows_in $key] + [um [expr {$end - $x}]] * [um [$box dy]]}]
    }
  }
  set logic_in {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    set key "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
    dict set logic_in $key [expr {[value_of $logic_in $key] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set logic_total 0.0
  set weighted    0.0
  set logic_rows  0.0
  dict for {key area} $rows_in {
    set logic [value_of $logic_in $key]
    set logic_total [expr {$logic_total + $logic}]
    set weighted    [expr {$weighted + $logic * $logic / $area}]
    if {$logic > 0.15 * $area} { set logic_rows [expr {$logic_rows + $area}] }
  }
  if {$logic_total <= 0} {
    fail "no placed logic in the rows of $design"
  } else {
    set measured [expr {$weighted / $logic_total}]
    set ceiling  [expr {$tile_utilization + $utilization_margin}]
    set line [format "top logic utilization %.1f%% where logic stands (%.0f um2 of logic, %.0f um2 of rows\
with logic, %.0f um2 without); target %.0f%% starting, no band specified, fails above %.0f%%" \
      [expr {100 * $measured}] $logic_total $logic_rows [expr {$row_area - $logic_rows}] \
      [expr {100 * $tile_utilization}] [expr {100 * $ceiling}]]
    if {$measured > $ceiling} { fail $line } else { pass $line }
  }
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# Each side of a partition is cut into spans by what faces it: another
# partition or an edge of the die outline, the notch included. Gaps between two
# partitions are listed once.
if {$level eq "tile"} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_bank"} { lappend banks $inst }
  }
  if {[llength $banks] != 8} {
    fail "[llength $banks] xbar_bank instances in $design, the floorplan places eight"
  }

  set points [[$block getDieAreaPolygon] getPoints]
  set die_edges {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    lappend die_edges [list [um [$a getX]] [um [$a getY]] [um [$b getX]] [um [$b getY]]]
  }
  if {[llength $die_edges] < 4} { fail "the die outline has [llength $die_edges] edges" }

  set boxes {}
  foreach inst $banks {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # Facing objects of one side: {name along_from along_to distance}
  proc facing {own side boxes die_edges} {
    lassign [dict get $boxes $own] x0 y0 x1 y1
    set found {}
    dict for {name box} $boxes {
      if {$name eq $own} { continue }
      lassign $box ox0 oy0 ox1 oy1
      switch $side {
        south { if {$oy1 <= $y0 + 1e-6} { lappend found [list $name $ox0 $ox1 [expr {$y0 - $oy1}]] } }
        north { if {$oy0 >= $y1 - 1e-6} { lappend found [list $name $ox0 $ox1 [expr {$oy0 - $y1}]] } }
        west  { if {$ox1 <= $x0 + 1e-6} { lappend found [list $name $oy0 $oy1 [expr {$x0 - $ox1}]] } }
        east  { if {$ox0 >= $x1 - 1e-6} { lappend found [list $name $oy0 $oy1 [expr {$ox0 - $x1}]] } }
      }
    }
    foreach edge $die_edges {
      lassign $edge ex0 ey0 ex1 ey1
      set horizontal [expr {abs($ey0 - $ey1) < 1e-6}]
      set low  [expr {$horizontal ? min($ex0, $ex1) : min($ey0, $ey1)}]
      set high [expr {$horizontal ? max($ex0, $ex1) : max($ey0, $ey1)}]
      switch $side {
        south { if {$horizontal && $ey0 <= $y0 + 1e-6} { lappend found [list "die edge" $low $high [expr {$y0 - $ey0}]] } }
        north { if {$horizontal && $ey0 >= $y1 - 1e-6} { lappend found [list "die edge" $low $high [expr {$ey0 - $y1}]] } }
        west  { if {!$horizontal && $ex0 <= $x0 + 1e-6} { lappend found [list "die edge" $low $high [expr {$x0 - $ex0}]] } }
        east  { if {!$horizontal && $ex0 >= $x1 - 1e-6} { lappend found [list "die edge" $low $high [expr {$ex0 - $x1}]] } }
      }
    }
    return $found
  }

  # Nearest facing object along each stretch of the side
  proc spans {own side boxes die_edges} {
    lassign [dict get $boxes $own] x0 y0 x1 y1
    set from [expr {$side in {south north} ? $x0 : $y0}]
    set to   [expr {$side in {south north} ? $x1 : $y1}]
    set objects [facing $own $side $boxes $die_edges]
    set cuts [list $from $to]
    foreach object $objects {
      foreach value [lrange $object 1 2] {
        if {$value > $from && $value < $to} { lappend cuts $value }
      }
    }
    set cuts [lsort -real -unique $cuts]
    set result {}
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      set low  [lindex $cuts [expr {$i - 1}]]
      set high [lindex $cuts $i]
      if {$high - $low < 1e-6} { continue }
      set middle [expr {($low + $high) / 2.0}]
      set nearest {}
      foreach object $objects {
        lassign $object name start end distance
        if {$start < $middle && $middle < $end && ($nearest eq {} || $distance < [lindex $nearest 1])} {
          set nearest [list $name $distance]
        }
      }
      if {$nearest eq {}} { continue }
      set last [lindex $result end]
      if {$last ne {} && [lindex $last 0] eq [lindex $nearest 0] \
          && abs([lindex $last 1] - [lindex $nearest 1]) < 1e-6 && abs([lindex $last 3] - $low) < 1e-6} {
        lset result end 3 $high
      } else {
        lappend result [list {*}$nearest $low $high]
      }
    }
    return $result
  }

  set listed {}
  set channels 0
  set widest 0.0
  foreach name [lsort -dictionary [dict keys $boxes]] {
    foreach side {south north west east} {
      foreach span [spans $name $side $boxes $die_edges] {
        lassign $span other gap low high
        set axis [expr {$side in {south north} ? "x" : "y"}]
        if {$other ne "die edge"} {
          set pair [lsort [list $name $other]]
          if {[dict exists $listed $pair]} { continue }
          dict set listed $pair 1
          set what "$name $side to $other"
        } else {
          set what "$name $side to the die edge"
        }
        set line [format "%-34s %7.2f um over %s %.2f to %.2f" $what $gap $axis $low $high]
        if {$gap >= $area_width} {
          note "$line, logic area (at least $area_width um), not a channel"
          continue
        }
        incr channels
        set widest [expr {max($widest, $gap)}]
        if {$gap > $channel_limit + 1e-6} {
          fail "channel $line, limit $channel_limit um"
        } else {
          pass "channel $line"
        }
      }
    }
  }
  if {!$channels} {
    fail "no channel found around the partitions"
  } else {
    puts [format "targets: %d channels, widest %.2f um (limit %.1f um)" $channels $widest $channel_limit]
  }
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
# Standard cells of this level only: fill, decap and taps are left out, and a
# partition's cells count in its own run.
set counted 0
set slvt    0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} { continue }
  incr counted
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$counted} {
  fail "no standard cells to count for SLVT"
} else {
  set share [expr {double($slvt) / $counted}]
  set line [format "SLVT %.1f%% (%d of %d cells of %s, without fill, decap and taps), limit %.0f%%" \
    [expr {100 * $share}] $slvt $counted $design [expr {100 * $slvt_limit}]]
  if {$share > $slvt_limit} { fail $line } else { pass $line }
}

finish
