# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------

source flow/libs.tcl
source flow/stage_timing.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $LIB_SS { read_liberty -corner ss $lib }
foreach lib $LIB_FF { read_liberty -corner ff $lib }
if {[info exists ::env(BLOCK_LIBS_SS)]} {
  read_liberty -corner ss $::env(BLOCK_LIBS_SS)
  read_liberty -corner ff $::env(BLOCK_LIBS_FF)
}
read_db $run_dir/8_route.odb
set block [ord::get_db_block]
set start [clock seconds]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $run_dir/9_eco_in.spef
read_spef -corner ss $run_dir/9_eco_in.spef
read_spef -corner ff $run_dir/9_eco_in.spef

set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $DONT_USE

set report [open $run_dir/9_eco.rpt w]
puts $report "$design ECO on the routed database, SS and FF, extracted parasitics"
puts $report ""
foreach text [clock_lines routed] { puts $report $text }
foreach text [timing_lines routed] { puts $report $text }

# -----------------------------------------------------------------------------
# Connections before the repair
# -----------------------------------------------------------------------------
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set before [$net getName] [net_state $net]
}
set placed_before {}
foreach inst [$block getInsts] { dict set placed_before [$inst getName] 1 }

# -----------------------------------------------------------------------------
# Partition clock trunk
# -----------------------------------------------------------------------------
# The top's register tree delay is set again against the routed partition's
# insertion, since the tree stage may have been balanced against an earlier one.
set feed_change ""
if {[info exists ::env(BANK_INSERTION)] && [$block findInst clkbuf_part_root] ne "NULL"} {
  source flow/clock_feed.tcl
  set handle [open $::env(BANK_INSERTION)]
  set bank_insertion [dict get [read $handle] ss]
  close $handle
  set bank_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_bank"} { lappend bank_pins [$inst findITerm clk] }
  }
  set count 0
  while {[$block findInst clkbuf_delay_$count] ne "NULL"} { incr count }
  set offset [level_offset $bank_pins $bank_insertion]

  # One chain buffer's delay, from the arrivals at its input and output
  set per_buffer 0.0
  if {$count > 1} {
    set in  [sta::find_pin clkbuf_delay_1/A]
    set out [sta::find_pin clkbuf_delay_1/Y]
    set time_in  [dict get [::clock_arrival::at_vertex [lindex [$in vertices] 0] rise 1] clk ss]
    set time_out [dict get [::clock_arrival::at_vertex [lindex [$out vertices] 0] rise 1] clk ss]
    set per_buffer [expr {1e12 * ($time_out - $time_in)}]
  }
  set step 0
  if {$per_buffer > 0} { set step [expr {int(round($offset / $per_buffer))}] }
  if {$step != 0 && $count + $step >= 0} {
    set_register_delay [[$block findBTerm clk] getNet] [expr {$count + $step}]
  }
  set feed_change [format "%d delay buffers (%.1f ps each), offset %.1f ps at SS before, %+d buffers" \
    $count $per_buffer $offset $step]
  puts "eco: $feed_change"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
global_route -start_incremental
set_max_transition 70 [all_clocks] -clock_path
set_max_transition 280 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Rerouting
# -----------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} { continue }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr changed
}
global_route -end_incremental -congestion_report_file $run_dir/9_eco_congestion.rpt
puts "eco: $changed nets to route again"

set drc_report $run_dir/9_eco_drc.rpt
if {$changed} {
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
} else {
  close [open $drc_report w]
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

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Timing after the repair is read on the router's estimate of the new nets;
# the final stage extracts the whole layout again.
estimate_parasitics -global_routing
puts $report ""
if {$feed_change ne ""} { puts $report [format "%-26s %s" "register tree delay" $feed_change] }
puts $report [format "%-26s %s" "nets routed again" $changed]
puts $report [format "%-26s %s" "DRC markers" $markers]
puts $report [format "%-26s %s" "unrouted signal nets" $unrouted]
puts $report [format "%-26s %s" "cells" [llength [$block getInsts]]]
puts $report [format "%-26s %s" "run time (s)" [expr {[clock seconds] - $start}]]
close $report

write_db $run_dir/9_eco.odb
if {$unrouted} { error "eco: $unrouted signal nets have no wire" }
