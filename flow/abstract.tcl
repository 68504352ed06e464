# -----------------------------------------------------------------------------
# abstract.tcl : LEF abstract and timing views of the bank
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir $::env(RUN_DIR)
set view    $::env(VIEW)
set source  [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "5_place"}]
set db_dir  [expr {[info exists ::env(DB_DIR)] ? $::env(DB_DIR) : $run_dir}]
set_thread_count $::env(THREADS)
read_db $db_dir/$source.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
# Every layer up to the partition's top layer is obstructed over the whole
# outline, so the top crosses the partition on M6 and M7 only, whatever the
# partition's own wiring holds at this stage.
if {$view eq "lef"} {
  set tech [[ord::get_db] getTech]
  set die  [$block getDieArea]
  set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $run_dir/xbar_bank.lef
  exit
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------
set corner [string toupper $view]
foreach lib [set LIB_$corner] { read_liberty $lib }

# write_timing_model adds the driving cell of the clock port to every arc, so
# the view is written from the SDC with set_driving_cell left out.
# The routed views carry the partition's own clock tree and extracted wires,
# so the top sees its insertion delay in every arc. The early views, from the
# globally routed partition with placement parasitics, let the top build its
# tree before the partition is routed; the top's ECO stage balances the levels
# again against the routed views.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::scan_free 1
if {$source eq "final"} {
  set parasitics [list read_spef $db_dir/final.spef]
  {*}$parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} elseif {$source eq "7_grt"} {
  # The guides are not kept in the database, so the route is made again with
  # the route stage's settings to give the clock wires their routed length.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.10
  global_route -allow_congestion
  set parasitics {estimate_parasitics -global_routing}
  {*}$parasitics
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set parasitics {estimate_parasitics -placement}
  {*}$parasitics
}
set_clock_latency -source 0 [all_clocks]

# Mean register arrival of this corner, which the top's trunk is balanced against
if {$source ne "5_place"} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend values [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  set handle [open $run_dir/xbar_bank_[string tolower $corner].insertion w]
  puts $handle [format "%s %.1f" [string tolower $corner] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  close $handle
}

set lib_file $run_dir/xbar_bank_[string tolower $corner].lib
write_timing_model -library_name xbar_bank_[string tolower $corner] -cell_name xbar_bank $lib_file

# -----------------------------------------------------------------------------
# The partition's derates in its constraints and arcs
# -----------------------------------------------------------------------------
# The top's own cell derate of 5% applies to each arc of the view as to one
# data arc (run r22's placed view in sta and openroad: acc_hi read 1.05 and
# 0.95 times its table), so the arcs are corrected for that reader.
source flow/view_derate.tcl
puts [view_derate::apply $lib_file [get_lib_cells {*/fakeregfile* */fakeram*}] {0.95 1.05} \
  [expr {$corner eq "SS" ? "late" : "early"}] $parasitics]
