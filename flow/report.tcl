# -----------------------------------------------------------------------------
# report.tcl : placed timing, size, congestion and picture
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

read_db $run_dir/5_place.odb

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
# The picture is taken in a GUI session of its own, which runs only this part.
if {[info exists ::env(PICTURE)]} {
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width 1600 $run_dir/placed.png
  exit
}

foreach lib $LIB_SS { read_liberty $lib }
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  read_liberty $lib
}
set ::scan_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block  [ord::get_db_block]
set report $run_dir/5_place.rpt
set out    [open $report w]
proc um {value} { return [ord::dbu_to_microns $value] }
proc line {label value} {
  global out
  puts $out [format "%-26s %s" $label $value]
}

puts $out "$design placed: SS corner, ideal clocks, placement parasitics,"
puts $out "derates and uncertainty from [file tail $::env(SDC_FILE)]"

# -----------------------------------------------------------------------------
# Cells and utilization
# -----------------------------------------------------------------------------
set counts {cells 0 flops 0 scan 0 clock_gates 0 buffers 0 taps 0 slvt 0 macros 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} { dict incr counts macros; continue }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr counts cells
  if {[string match TAPCELL* $name]} { dict incr counts taps }
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[string match SDF* $name]} { dict incr counts scan }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core [$block getCoreArea]
set die  [$block getDieArea]

puts $out ""
line "standard cells"         [dict get $counts cells]
line "  flops (scan)"         "[dict get $counts flops] ([dict get $counts scan])"
line "  clock gates"          [dict get $counts clock_gates]
line "  buffers"              [dict get $counts buffers]
line "  taps"                 [dict get $counts taps]
line "  SLVT share (%)"       [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
line "macros"                 [dict get $counts macros]
line "die (um)"               [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
line "core area (um2)"        [format %.1f [expr {[um [$core dx]] * [um [$core dy]]}]]
line "row area (um2)"         [format %.1f $row_area]
line "cell area (um2)"        [format %.1f $cell_area]
line "utilization (rows)"     [format %.3f [expr {$cell_area / $row_area}]]

# Utilization where logic is placed: the utilization of 5.4 um bins (20 rows)
# averaged with the logic area of each bin as weight, which is the utilization
# that the average cell sees. Bins whose logic fills under 15% of their rows
# count as area without logic.
proc value_of {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}
}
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
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set box  [$inst getBBox]
  set key  "[expr {(([$box xMin] + [$box xMax]) / 2) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]"
  dict set logic_in $key [expr {[value_of $logic_in $key] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set logic_total 0.0
set weighted    0.0
set used_rows   0.0
dict for {key area} $rows_in {
  set logic [value_of $logic_in $key]
  set logic_total [expr {$logic_total + $logic}]
  set weighted    [expr {$weighted + $logic * $logic / $area}]
  if {$logic > 0.15 * $area} { set used_rows [expr {$used_rows + $area}] }
}
line "rows holding logic (um2)" [format %.1f $used_rows]
line "rows without logic (um2)" [format %.1f [expr {max(0.0, $row_area - $used_rows)}]]
line "utilization (logic)"    [format %.3f [expr {$logic_total > 0 ? $weighted / $logic_total : 0}]]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# The flow's constraints leave scan_en and test_mode free, so that shift paths
# are repaired for hold too, and so they also time scan_en at the functional
# period. The functional mode holds both at 0, as sign-off does.
package require json

# Startpoint, logic depth and the split of cell and wire delay of the worst
# path to a pin. Clocks are ideal, so clock-to-output counts from the edge at
# the clock port.
proc path_summary {pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -format json -to $pin
  set data   [json::json2dict [sta::redirect_string_end]]
  set check  [lindex [dict get $data checks] 0]
  set points [dict get $check source_path]
  set first  [lindex $points 0]
  set time   [dict get $first arrival]
  set inst   [dict get $first instance]
  set cell_delay 0.0
  set wire_delay 0.0
  if {$inst ne "" && [dict exists $check source_clock_path]} {
    set cell_delay [expr {$time - [dict get [lindex [dict get $check source_clock_path] 0] arrival]}]
  }
  set stages {}
  foreach point [lrange $points 1 end] {
    set delta [expr {[dict get $point arrival] - $time}]
    if {[dict get $point instance] eq $inst} {
      set cell_delay [expr {$cell_delay + $delta}]
    } else {
      set wire_delay [expr {$wire_delay + $delta}]
    }
    set time [dict get $point arrival]
    set inst [dict get $point instance]
    if {$inst ne ""} { dict set stages $inst 1 }
  }
  set levels [expr {max(0, [dict size $stages] - 1)}]
  return [list [dict get $check startpoint] $levels [expr {1e12 * $cell_delay}] [expr {1e12 * $wire_delay}]]
}

# The first name of the flat instance path is the RTL unit; cells that
# synthesis named by number belong to the level's own glue logic.
proc unit_of {name} {
  set unit [lindex [split $name "./"] 0]
  regsub {\[.*$} $unit "" unit
  if {[string match _* $unit]} { set unit "(glue)" }
  return $unit
}

proc timing_view {title} {
  global out
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set failing [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  puts $out ""
  puts $out $title
  line "setup WNS (ps)"         [format %.1f [expr {min(0.0, $wns)}]]
  line "setup worst slack (ps)" [format %.1f $wns]
  line "setup TNS (ps)"         [format %.1f [expr {min(0.0, $tns)}]]
  line "failing endpoints"      [llength $failing]
  if {![llength $failing]} { return }

  set units {}
  foreach path_end $failing {
    set pin  [get_full_name [$path_end pin]]
    set unit [unit_of $pin]
    if {![dict exists $units $unit]} {
      dict set units $unit [list 0 $pin [$path_end slack]]
    }
    dict set units $unit [lreplace [dict get $units $unit] 0 0 [expr {[lindex [dict get $units $unit] 0] + 1}]]
  }
  puts $out ""
  puts $out "Failing endpoints by unit, with the worst path of each"
  puts $out [format "%-16s %9s %9s %6s %8s %8s  %-12s %s" \
    unit endpoints "slack ps" levels "cell ps" "wire ps" from to]
  dict for {unit entry} $units {
    lassign $entry count pin slack
    lassign [path_summary $pin] start levels cell_delay wire_delay
    puts $out [format "%-16s %9d %9.1f %6d %8.1f %8.1f  %-12s %s" \
      $unit $count [expr {1e12 * $slack}] $levels $cell_delay $wire_delay $start $pin]
  }
}

timing_view "Timing with the flow constraints (scan_en and test_mode free)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $run_dir/5_place_paths.rpt

set_case_analysis 0 [get_ports {scan_en test_mode}]
timing_view "Timing in functional mode (scan_en and test_mode at 0)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $run_dir/5_place_paths.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
close $out

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------
# Global routing runs last, since its routes would change the parasitics that
# the timing above is reported with.
set out [open $report a]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
file delete $run_dir/5_place_congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $run_dir/5_place_congestion.rpt
set route_log [utl::teeStringEnd]
puts $out ""
puts $out "Global route (congestion estimate, layers M2 to $top_layer)"
foreach text [split $route_log "\n"] {
  if {[regexp {^(Layer|---|M\d|Total)} $text] || [regexp {overflow} $text]} {
    puts $out $text
  }
}

# Overflow-prone regions: congested global-route cells counted in 10 um bins
# (global_route writes no congestion file when nothing overflows)
set bins {}
if {[file exists $run_dir/5_place_congestion.rpt]} {
  set handle [open $run_dir/5_place_congestion.rpt]
  while {[gets $handle text] >= 0} {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $text -> x y]} {
      dict incr bins [format "%d %d" [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
    }
  }
  close $handle
}
puts $out ""
puts $out "Overflow-prone regions (10 um bins with the most congested global-route cells)"
puts $out [format "%-20s %s" "bin (x, y um)" "congested cells"]
foreach {bin count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $bins] 0 19] {
  puts $out [format "%-20s %d" "([join $bin {, }])" $count]
}
close $out
