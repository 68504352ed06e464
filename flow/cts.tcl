# -----------------------------------------------------------------------------
# cts.tcl : clock tree, timing repair at both corners
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

source flow/stage_timing.tcl

# -----------------------------------------------------------------------------
# Database, views and constraints
# -----------------------------------------------------------------------------
define_corners ss ff
foreach lib $LIB_SS { read_liberty -corner ss $lib }
foreach lib $LIB_FF { read_liberty -corner ff $lib }
read_db $run_dir/5_place.odb

set ::scan_free 1
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $DONT_USE

set block [ord::get_db_block]
set start [clock seconds]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers. The SRAM clock pins are taken off the clock net here and hung on
# the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      lappend sram_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# No double-spacing rule on the trunk: in the band south of the SRAM row the
# global router gave it up net by net, fifty iterations each, and did not finish.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pin, fed from the same net, so it is clocked with that leaf's registers.
# Gated branches are left out: only buffers reached from the port through
# buffers alone are candidates.
proc register_master {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

set leaves {}
set tree_nets {}
foreach {iterm net_name} $sram_clocks { dict set tree_nets $net_name 1 }
set queue [dict keys $tree_nets]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} { continue }
    lappend queue [$out getName]
    foreach sink [$out getITerms] {
      if {[$sink isInputSignal] && [register_master [$sink getInst]]} {
        lappend leaves [list $inst $net]
        break
      }
    }
  }
}
if {![llength $leaves]} { error "cts: no leaf buffer of the register tree found" }

set index 0
foreach {iterm net_name} $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set best 1e30
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} { set best $distance; set nearest $leaf }
  }
  lassign $nearest leaf_inst feed_net

  # New buffer just outside the macro edge that holds the pin
  set box [$sram getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s beside %s (%s), %.1f um away" [$sram getName] [$net getName] \
    [$leaf_inst getName] [$feed_net getName] [ord::dbu_to_microns $best]]
  incr index
}

set_placement_padding -global -left 0 -right 0
detailed_placement
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------
# Port delays are read again, now against the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set tree_time [expr {[clock seconds] - $start}]

set report [open $run_dir/6_cts.rpt w]
puts $report "$design clock tree, SS and FF, propagated clocks, placement parasitics"
puts $report ""
puts $report [format "%-26s %s" "tree build (s)" $tree_time]
foreach text [clock_lines tree] { puts $report $text }
foreach text [timing_lines tree] { puts $report $text }

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The SRAM inputs need about 50 ps of hold at every corner. The 15 ps margin
# covers the partition's hold seen worse in flat timing at the top.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
estimate_parasitics -placement

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|delaybuf)} $name]} { dict incr counts "clock buffers" }
  if {[string match clkload* $name]} { dict incr counts "clock dummy loads" }
  if {[string match hold* $name]} { dict incr counts "hold buffers" }
  dict incr counts cells
}
puts $report ""
dict for {key value} $counts { puts $report [format "%-26s %s" $key $value] }
foreach text [clock_lines cts] { puts $report $text }
foreach text [timing_lines cts] { puts $report $text }
close $report

set skew [open $run_dir/6_cts_skew.rpt w]
foreach scene {ss ff} {
  sta::redirect_string_begin
  report_clock_skew -setup -scenes $scene
  report_clock_skew -hold -scenes $scene
  report_clock_latency -scenes $scene
  puts $skew "Scene $scene\n[sta::redirect_string_end]"
}
close $skew
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $run_dir/6_cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $run_dir/6_cts_paths.rpt

write_db $run_dir/6_cts.odb
