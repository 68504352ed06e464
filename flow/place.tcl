# -----------------------------------------------------------------------------
# place.tcl : global placement, repair and detailed placement
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir   $::env(RUN_DIR)
set step      $::env(PLACE_STEP)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Database, views and constraints
# -----------------------------------------------------------------------------
if {$step eq "global"} {
  read_db $run_dir/3_pdn.odb
} else {
  read_db $run_dir/4_gpl.odb
}
foreach lib $LIB_SS { read_liberty $lib }
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
  read_liberty $lib
}

# A constraint that matches nothing is an error here, not a warning.
set ::scan_free 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|no valid objects).*$} $sdc_log line]} {
  error "place: $::env(SDC_FILE) names an object that does not exist: $line"
}

# -----------------------------------------------------------------------------
# Parasitics and layers
# -----------------------------------------------------------------------------
# Layer and wire values are the kit's. Clock nets are estimated on M5 rather
# than with the kit's mean clock wire (51 ohm/um), which is about three times
# the resistance of the layer the tree uses.
source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_wire_rc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use $DONT_USE

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
if {$step eq "global"} {
  buffer_ports
  global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

  # Scan chains by location, now that the flops have places
  source flow/scan_stitch.tcl
  global_connect
  estimate_parasitics -placement

  # Scan outputs stay unconstrained until the chains are stitched, since the
  # partition's scan_out is tied low and its timing view has no arc to it.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set setup_log [utl::teeStringEnd]
  if {[regexp {unclocked|combinational loop} $setup_log]} {
    error "place: check_setup found unclocked registers or a loop"
  }
  set unconstrained {}
  set listing 0
  foreach text [split $setup_log "\n"] {
    if {[regexp {unconstrained endpoints} $text]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $text -> endpoint]} {
      if {![string match scan_out* $endpoint]} { lappend unconstrained $endpoint }
    } else {
      set listing 0
    }
  }
  if {[llength $unconstrained]} {
    error "place: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }

  # Every supply pin on a net
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "place: $open supply pins are not connected" }

  # Partial blockages (the partition's band and channel mouth) steer global placement
  # only: the detailed placer takes every blockage as a hard one and would
  # empty it, so partial blockages end here.
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
      odb::dbBlockage_destroy $blockage
      puts "place: partial blockage removed after global placement"
    }
  }

  report_worst_slack -max -digits 1
  report_tns -digits 1
  write_db $run_dir/4_gpl.odb
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Synthesis shares one tie cell among every constant pin of a module, which at
# the top left one TIEHI driving 76 pins at 5 ns of slew.
repair_tie_fanout -separation 1.0 [lindex $TIE_HI 0]/[lindex $TIE_HI 1]
repair_tie_fanout -separation 1.0 [lindex $TIE_LO 0]/[lindex $TIE_LO 1]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1

repair_timing -setup -repair_tns 100 -max_passes 10
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
write_db $run_dir/5_place.odb
