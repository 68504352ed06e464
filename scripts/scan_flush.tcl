# -----------------------------------------------------------------------------
# scan_flush.tcl : stitched copy of a placed block and its netlist
# -----------------------------------------------------------------------------

set run_dir $::env(RUN_DIR)
set design  $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $run_dir/5_place.odb

# The flow stitches the chains during placement. A database stitched there
# keeps its chain table beside it, and only an unstitched one is stitched here.
set tie [[ord::get_db_block] findNet scan_si_lo]
if {$tie ne "NULL" && [llength [$tie getITerms]] > 1} {
  source flow/scan_stitch.tcl
} elseif {![file exists $run_dir/scan_chains.rpt]} {
  error "scan_flush: $run_dir/5_place.odb is stitched but has no scan_chains.rpt beside it"
} else {
  puts "scan_stitch: chains stitched during placement, chain table taken from there"
}

# Lockup latches need supplies and a legal site, as the flow gives them later
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

write_db $run_dir/5_scan.odb
write_verilog $run_dir/$design.v
