# -----------------------------------------------------------------------------
# route.tcl : global route, antenna repair and detailed route
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set step      $::env(ROUTE_STEP)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
if {$step eq "detail"} {
  read_db $run_dir/7_grt.odb
  set block [ord::get_db_block]
  set start [clock seconds]

  # The router stops at 40 iterations. On the partition of run r18 it had
  # stopped at 20 with 6 markers at the SRAM pin edges, one of them a short,
  # still falling (10, 9, 9, 6 in the last four). Taken further on the same
  # global route (trial r19), the count fell to 3 by the 22nd iteration and to 1
  # by the 30th (an M2 spacing between _00662_ and u_cell_sram0's edge), where it
  # stayed to the 57th; iterations 21 to 50 took about 5 minutes at 8 threads,
  # and the 58th alone 25, so the router is stopped well before that.
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set drc_report $run_dir/8_route_drc.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args

  # ASAP7's technology LEF has no antenna rules, so this normally finds nothing.
  set antennas [check_antennas -report_file $run_dir/8_route_antennas.rpt]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas -iterations 5
    detailed_route {*}$route_args
    set antennas [check_antennas -report_file $run_dir/8_route_antennas.rpt]
  }

  set markers 0
  set handle [open $drc_report]
  while {[gets $handle text] >= 0} {
    if {[string match "violation type*" $text]} { incr markers }
  }
  close $handle

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }

  set report [open $run_dir/8_route.rpt w]
  puts $report "$design detailed route, layers M2 to $top_layer, $::env(THREADS) threads"
  puts $report ""
  puts $report [format "%-26s %s" "run time (s)" [expr {[clock seconds] - $start}]]
  puts $report [format "%-26s %s" "DRC markers" $markers]
  puts $report [format "%-26s %s" "antenna violations" $antennas]
  puts $report [format "%-26s %s" "unrouted signal nets" $unrouted]
  close $report

  write_db $run_dir/8_route.odb
  if {$unrouted} { error "route: $unrouted signal nets have no wire" }
  exit
}

# -----------------------------------------------------------------------------
# Database, views and constraints
# -----------------------------------------------------------------------------
# The global-route stage runs in two sessions. The first repairs on the router's
# parasitics, then splits clock leaves and resizes clock drivers; the second
# routes that tree and repairs slew, setup and hold once more, so that the last
# hold repair sees the final tree. The clock changes are made outside the
# repair commands, which then stop in the same session (EST-0104, inconsistent
# parasitics state), so they close a session of their own.
source flow/stage_timing.tcl

define_corners ss ff
foreach lib $LIB_SS { read_liberty -corner ss $lib }
foreach lib $LIB_FF { read_liberty -corner ff $lib }
if {[info exists ::env(BLOCK_LIBS_SS)]} {
  read_liberty -corner ss $::env(BLOCK_LIBS_SS)
  read_liberty -corner ff $::env(BLOCK_LIBS_FF)
}
if {$step eq "global"} {
  read_db $run_dir/6_cts.odb
} else {
  read_db $run_dir/7_grt_clock.odb
}
set block [ord::get_db_block]

set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The top's clk data inputs are repaired for hold 25 ps beyond the margin of
# the other paths (early_input_hold in stage_timing.tcl), here and in the
# ECO's Vt pass (eco.tcl).
# Flat timing of run r16 read hold at FF -10.1 ps on 17 row_data and tin_data
# paths that the top's own timing met by 3.4 ps.
if {$design eq "xbar_tile"} {
  set early_count [early_input_hold $::early_input_margin]
  puts "route: $early_count clk inputs repaired for hold with a minimum delay of -$::early_input_margin ps"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_wire_rc
set_dont_use $DONT_USE

# -----------------------------------------------------------------------------
# Global route settings
# -----------------------------------------------------------------------------
# The SRAM row blocks M1 to M4, so every horizontal route and every net
# between the two SRAM channels runs in the band south of it. With the
# platform's 0.25 derate the band could not take those detours (2,597 overflow
# after 20 iterations, four fifths of it over the SRAMs); 0.10 routes with none
# on a mirrored placement.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.10
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
  */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

proc route_afresh {} {
  global run_dir
  global_route -congestion_report_file $run_dir/7_grt_congestion.rpt -verbose -allow_congestion
  estimate_parasitics -global_routing
}

# Slew, setup and hold on the global routes, then legal and mirrored again
proc repair_on_routes {slew_margin} {
  global delay_cells
  repair_design -slew_margin $slew_margin -cap_margin 10
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
  estimate_parasitics -global_routing
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 10
  set_dont_use $delay_cells
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect
}

# Clock leaves are split, or their drivers resized, where a sink's slew at SS
# exceeds 45 ps on the global routes. A leaf's slew comes from its wire, which
# is the same at every corner: a branch at 124 to 138 ps here measured 128 ps at
# TT after routing, against sign-off's limit of 60 ps (run r08). At a target of
# 55 ps, two sinks still measured 62.3 ps at TT after routing (run r10), so the
# routed wire can add about a fifth to the global route's estimate.
set clock_slew_ps 45
source flow/clock_split.tcl
source flow/clock_slew.tcl

# -----------------------------------------------------------------------------
# First session: repair on the router's parasitics, then the clock changes
# -----------------------------------------------------------------------------
# The placement parasitics cannot see the detours round the SRAM row: a flop
# that drove six pins across it had 530 ps of slew on the routed estimate and
# its path missed setup by 330 ps. The legalizer flips mirrored cells back, so
# the cells are mirrored again and the whole design is routed afresh, which is
# quicker and safer than an incremental route over every flipped net (GRT-0232).
if {$step eq "global"} {
  set start [clock seconds]
  route_afresh
  set first_lines [concat [clock_lines first] [timing_lines first]]
  repair_on_routes 10

  route_afresh
  set second_lines [concat [clock_lines second] [timing_lines second]]

  # A split leaf can still hold a far sink, so the nets are routed and judged
  # again, up to three times.
  set clock_changes {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changes [clock_slew::repair $clock_slew_ps]
    if {![llength $changes]} { break }
    set clock_changes [concat $clock_changes $changes]
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    route_afresh
  }

  set handle [open $run_dir/7_grt_clock.txt w]
  puts $handle [list [expr {[clock seconds] - $start}] $first_lines $second_lines $clock_changes]
  close $handle
  write_db $run_dir/7_grt_clock.odb
  exit
}

# -----------------------------------------------------------------------------
# Second session: the last repair on the final tree
# -----------------------------------------------------------------------------
# The fresh route takes some nets on other ways than the first: in run r08,
# 17 pins ended with 447 ps of slew at sign-off on nets that it had taken
# round the SRAM row. The second repair of data slew keeps a quarter of the
# limit in hand: after it had kept a tenth, five long two-pin nets between the
# channels measured up to 351.5 ps at SS after routing against the limit of 320
# (run r10), at least a fifth over the global route's estimate. The top keeps
# three tenths: on run r20's top, net7915 (BUFx5, 46 AO22 loads, 46.6 fF) read
# 245.4 ps at SS on the global routes of its 7_grt database and 324.0 ps after
# routing, about a third more, over the limit at 6 of its loads.
set handle [open $run_dir/7_grt_clock.txt]
lassign [read $handle] first_time first_lines second_lines clock_changes
close $handle
set start [clock seconds]

route_afresh
set tree_lines [concat [clock_lines clocks] [timing_lines clocks]]
repair_on_routes [expr {$design eq "xbar_tile" ? 30 : 25}]

utl::teeStringBegin
route_afresh
set route_log [utl::teeStringEnd]

set report [open $run_dir/7_grt.rpt w]
puts $report "$design global route, layers M2 to $top_layer (clock M4 to $top_layer), SS and FF"
puts $report ""
foreach text [split $route_log "\n"] {
  if {[regexp {^(Layer|---|M\d|Total)} $text]} { puts $report $text }
}
puts $report ""
puts $report "Before repair on the global routes"
foreach text $first_lines { puts $report $text }
puts $report ""
puts $report "After repair, routed again"
foreach text $second_lines { puts $report $text }
puts $report ""
puts $report "After the clock changes, routed again"
foreach text $tree_lines { puts $report $text }
puts $report ""
puts $report "After the last repair, routed for the last time"
foreach text [clock_lines route] { puts $report $text }
foreach text [timing_lines route] { puts $report $text }
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $run_dir/7_grt_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $run_dir/7_grt_paths.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
repair_antennas -iterations 5
check_placement -verbose
set antennas [check_antennas -report_file $run_dir/7_grt_antennas.rpt]
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts $report ""
puts $report [format "%-26s %s" "run time (s)" [expr {$first_time + [clock seconds] - $start}]]
puts $report [format "%-26s %s" "antenna violations" $antennas]
puts $report [format "%-26s %s" "cells" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "%-26s %s" "clock nets repaired" [llength $clock_changes]]
lassign [clock_slew::worst] worst_slew worst_net
puts $report [format "%-26s %.1f ps at SS on %s" "worst clock sink slew" $worst_slew $worst_net]
foreach change $clock_changes {
  lassign $change net inst old new worst
  if {$old eq "split"} {
    puts $report [format "  split %s (sink slew %s ps at SS)" $new $worst]
  } else {
    puts $report [format "  %-40s %s -> %s (sink slew %s ps at SS)" $inst $old $new $worst]
  }
}
close $report

write_db $run_dir/7_grt.odb
