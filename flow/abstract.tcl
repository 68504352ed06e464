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
  read_spef $db_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} elseif {$source eq "7_grt"} {
  # The guides are not kept in the database, so the route is made again with
  # the route stage's settings to give the clock wires their routed length.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.10
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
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
# The partition's derates in its input constraints
# -----------------------------------------------------------------------------
# write_timing_model leaves set_timing_derate out: a view written with every
# derate at 1.0 was the same file, byte for byte, as one written from the SDC.
# Each input's setup and hold constraint is then short by the derate on its
# paths inside the partition (late on the capturing clock, early on the data
# for hold, the reverse for setup): on run r20's routed partition at FF, 10.7 ps
# of hold on tin_data[58], which is how far the top's own timing of that input
# read better than flat timing did. Each input's worst setup and hold slack is
# taken from a zero input delay at the partition's clock port, with the SDC's
# derates and with every derate at 1.0; the difference goes onto that pin's
# constraints in the view, rise and fall alike. The clock-to-output arcs keep
# the model's one table, which serves the top's setup and hold alike; flat
# timing judges those paths with both levels' derates.
namespace eval view_derate {}
proc view_derate::port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set derated [view_derate::port_slacks $data_inputs]
foreach kind {-early -late} {
  foreach object {-cell_delay -net_delay} { set_timing_derate $kind 1.0 $object }
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeregfile* */fakeram*}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/fakeregfile* */fakeram*}]
set plain [view_derate::port_slacks $data_inputs]

# Correction in ps by pin and check: the plain slack less the derated one
set corrections {}
dict for {name pair} $derated {
  lassign $pair setup_derated hold_derated
  lassign [dict get $plain $name] setup_plain hold_plain
  foreach {check with without} [list setup $setup_derated $setup_plain hold $hold_derated $hold_plain] {
    if {[string is double -strict $with] && [string is double -strict $without] \
        && abs($with) < 1e20 && abs($without) < 1e20} {
      dict set corrections $name $check [expr {$without - $with}]
    }
  }
}

# The view's text, with the corrections added to each constraint's values
set handle [open $lib_file]
set lines [split [read $handle] "\n"]
close $handle
set out {}
set pin ""
set check ""
set changed 0
set largest {setup 0.0 hold 0.0}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising} $line -> check]} {
  } elseif {[regexp {timing_type\s*:} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    if {[dict exists $corrections $pin $check]} {
      set delta [dict get $corrections $pin $check]
      set values {}
      foreach value [split $numbers ,] {
        lappend values [format %.5f [expr {[string trim $value] + $delta}]]
      }
      set line "$head[join $values ,]$tail"
      incr changed
      if {$delta > [dict get $largest $check]} { dict set largest $check $delta }
    }
  }
  lappend out $line
}
if {!$changed} { error "abstract: no setup or hold constraint of the view took its derate" }
set handle [open $lib_file w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts [format "abstract: %d constraint tables of %d inputs take the partition's derates, largest %.1f ps setup and %.1f ps hold" \
  $changed [dict size $corrections] [dict get $largest setup] [dict get $largest hold]]
