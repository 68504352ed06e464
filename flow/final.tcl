# -----------------------------------------------------------------------------
# final.tcl : fill, final views and extracted timing
# -----------------------------------------------------------------------------

source flow/libs.tcl
source flow/stage_timing.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $LIB_SS { read_liberty -corner ss $lib }
foreach lib $LIB_FF { read_liberty -corner ff $lib }
if {[info exists ::env(BLOCK_LIBS_SS)]} {
  read_liberty -corner ss $::env(BLOCK_LIBS_SS)
  read_liberty -corner ff $::env(BLOCK_LIBS_FF)
}
read_db $run_dir/9_eco.odb
set block [ord::get_db_block]
set start [clock seconds]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Fill of each Vt, since a gap takes the implant of the cells beside it
set fillers {}
foreach vt {R L SL} { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
filler_placement $fillers
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. The netlist
# has no supply pins and no fill.
write_db      $run_dir/final.odb
write_def     $run_dir/final.def
write_verilog -remove_cells $fillers $run_dir/final.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# One SPEF, read for each corner, so that both corners are annotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $run_dir/final.spef
read_spef -corner ss $run_dir/final.spef
read_spef -corner ff $run_dir/final.spef

set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Mean register arrival, which the top's partition trunk is balanced against
set insertion [open $run_dir/final.insertion w]
foreach scene {ss ff} { puts $insertion [format "%s %.1f" $scene [register_arrival_ps $scene]] }
close $insertion

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set counts {cells 0 fill 0 taps 0 macros 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { dict incr counts macros; continue }
  switch -glob [$master getName] {
    FILLER* { dict incr counts fill; continue }
    TAPCELL* { dict incr counts taps }
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]]}]
}

set report [open $run_dir/final.rpt w]
puts $report "$design final, SS and FF, parasitics extracted with the kit's rules"
puts $report ""
puts $report [format "%-26s %s" "cells (no fill)" [dict get $counts cells]]
puts $report [format "%-26s %s" "  taps" [dict get $counts taps]]
puts $report [format "%-26s %s" "fill cells" [dict get $counts fill]]
puts $report [format "%-26s %s" "macros" [dict get $counts macros]]
puts $report [format "%-26s %.1f" "cell area (um2)" $cell_area]
puts $report [format "%-26s %s" "run time (s)" [expr {[clock seconds] - $start}]]
foreach text [clock_lines final] { puts $report $text }
foreach text [timing_lines final] { puts $report $text }
close $report

report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $run_dir/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $run_dir/final_paths.rpt
