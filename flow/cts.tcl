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
if {[info exists ::env(BLOCK_LIBS_SS)]} {
  read_liberty -corner ss $::env(BLOCK_LIBS_SS)
  read_liberty -corner ff $::env(BLOCK_LIBS_FF)
}
read_db $run_dir/5_place.odb

set ::scan_free 1
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_wire_rc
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
# At the top the partitions' clock pins come off as well, for a trunk of their own.
set sram_clocks {}
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      if {[[$inst getMaster] getName] eq "xbar_bank"} {
        lappend bank_pins $iterm
      } else {
        lappend sram_clocks $iterm [[$iterm getNet] getName]
      }
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"
puts "partition clock pins taken off the tree: [llength $bank_pins]"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Synthesis maps every gate to ICGx1, which cannot drive the root of its gated
# tree: on routed wires its output slew reached 117 ps and its branch came up
# to 90 ps late. Each gate that feeds more than a few registers is resized
# before the tree is built, so that the tree sees the final driver.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized_gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [$gated getITermCount] <= 8} { continue }
  $inst swapMaster $gate_master
  incr resized_gates
}
puts "clock gates resized to ICGx4: $resized_gates"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# No double-spacing rule on the trunk: in the band south of the SRAM row the
# global router gave it up net by net, fifty iterations each, and did not finish.
# Sign-off allows 60 ps of slew at the clock pins at the typical corner, which
# is about 80 ps at the slow one. The tree is built and repaired against 70 ps
# at SS, with leaf clusters kept small enough for one buffer to meet it.
set_max_transition 70 [all_clocks] -clock_path
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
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

  # New buffer just outside the macro edge that holds the pin, fed from the
  # leaf's own feed net. A pin over 50 um from every leaf is reached by a chain
  # of repeaters from beside the leaf, at most 40 um apart: a single strong buffer
  # beside the leaf, driving the whole way, gave input-buffer SRAMs 110 um away
  # 295 ps of clock slew at SS on the global routes (run r11).
  set box [$sram getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set master [$leaf_inst getMaster]
  set source $feed_net
  set distance [ord::dbu_to_microns $best]
  set repeaters [expr {$distance > 50.0 ? int(ceil($distance / 40.0)) - 1 : 0}]
  if {$repeaters > 0} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    for {set k 1} {$k <= $repeaters} {incr k} {
      set f [expr {double($k) / ($repeaters + 1)}]
      set repeater [odb::dbInst_create $block $master clkbuf_sram_${index}_r$k]
      set hop      [odb::dbNet_create $block clknet_sram_${index}_r$k]
      $hop setSigType CLOCK
      [$repeater findITerm A] connect $source
      [$repeater findITerm Y] connect $hop
      $repeater setLocation [expr {round($leaf_x + $f * ($x - $leaf_x))}] \
        [expr {round($leaf_y + $f * ($pin_y - $leaf_y))}]
      $repeater setPlacementStatus PLACED
      set source $hop
    }
  }
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s beside %s (%s), %.1f um away, %d repeaters" [$sram getName] \
    [$net getName] [$leaf_inst getName] [$feed_net getName] $distance $repeaters]
  incr index
}

# -----------------------------------------------------------------------------
# Wide leaves
# -----------------------------------------------------------------------------
# A leaf whose registers stand in both channels runs its wire round the SRAM
# row: with the partition's band held near 47%, three such leaves of three to
# six sinks over 36 to 41 um reached 128 to 298 ps of slew at SS on the global
# routes. Leaves of two sinks or more are split past 40 um. Registers that the
# tree builder hung on its upper-level nets more than 25 um from the driver go
# to a leaf of their own first (clock_split.tcl, shed_far_sinks).
source flow/clock_split.tcl
set shed_lines  [clock_split::shed_far_sinks 25]
set split_lines [clock_split::split 40]

# -----------------------------------------------------------------------------
# Partition clock trunk
# -----------------------------------------------------------------------------
set feed {}
if {[llength $bank_pins]} {
  source flow/clock_feed.tcl
  set port_net [[$block findBTerm clk] getNet]
  build_partition_trunk $bank_pins $port_net
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set handle [open $::env(BANK_INSERTION)]
  set bank_insertion [dict get [read $handle] ss]
  close $handle
  set feed [balance_levels $port_net $bank_pins $bank_insertion]
  set apb_feed [balance_pclk [[$block findBTerm pclk] getNet]]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
set port_lines {}
if {[info exists ::env(PORT_SKEW_MARGIN)]} {
  source flow/port_skew.tcl
  set port_lines [port_skew::balance clk ss $::env(PORT_SKEW_MARGIN) 3]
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
puts $report [format "%-26s %s" "far sinks shed" [llength $shed_lines]]
foreach text $shed_lines { puts $report "  $text" }
puts $report [format "%-26s %s" "wide leaves split" [llength $split_lines]]
foreach text $split_lines { puts $report "  $text" }
foreach text [clock_lines tree] { puts $report $text }
foreach text $port_lines { puts $report $text }
foreach text [timing_lines tree] { puts $report $text }
if {[llength $feed]} {
  lassign $feed count bare offset
  puts $report [format "%-26s %s" "partition insertion (ps)" $bank_insertion]
  puts $report [format "%-26s %.1f ps with no delay, %d delay buffers, %.1f ps left" \
    "level offset at SS" $bare $count $offset]
  lassign $apb_feed count bare lag
  puts $report [format "%-26s %.1f ps with no delay, %d delay buffers, %.1f ps left" \
    "pclk lead on clk at SS" $bare $count $lag]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Data slew is repaired 40 ps inside the Liberty limit of 320 ps at SS, since
# detailed routing adds to what placement parasitics show. Wires are split at
# 80 um: the router takes the nets to the far SRAM pins round the channel
# mouths, and a 200 um wire reached 380 ps of slew on its parasitics.
set_max_transition 280 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 80
repair_clock_nets
estimate_parasitics -placement

# The setup margin covers the change from placement to router parasitics: on
# the partition, the long wires to the SRAM data pins lost 70 ps between the
# two. Hold keeps a smaller margin, since the route stage repairs hold again
# on its own parasitics, and at 25 ps nearly every scan link took a delay cell.
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 10
estimate_parasitics -placement

# The SRAM inputs need about 50 ps of hold at every corner. The HB delay cells
# are allowed for hold repair alone, since one of them replaces a string of
# BUFx2 at the crowded SRAM pin edges. Hold repair keeps the setup margin, or
# it puts its delay cells on the start of the paths to the SRAM data pins.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R \
  */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -setup_margin 25 -max_buffer_percent 30
set_dont_use $delay_cells
estimate_parasitics -placement

# Mirroring comes after the last legalization, since every detailed_placement
# flips mirrored cells back. No later stage legalizes again.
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

# Mean register arrival, which the top's partition trunk is balanced against
set insertion [open $run_dir/6_cts.insertion w]
foreach scene {ss ff} { puts $insertion [format "%s %.1f" $scene [register_arrival_ps $scene]] }
close $insertion

write_db $run_dir/6_cts.odb
