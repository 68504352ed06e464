# -----------------------------------------------------------------------------
# scan_flush.tcl : stitched copy of a placed block and its netlist
# -----------------------------------------------------------------------------

set run_dir $::env(RUN_DIR)
set design  $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $run_dir/5_place.odb
source flow/scan_stitch.tcl

# Lockup latches need supplies and a legal site, as the flow gives them later
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

write_db $run_dir/5_scan.odb
write_verilog $run_dir/$design.v
