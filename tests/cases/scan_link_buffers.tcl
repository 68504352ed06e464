# -----------------------------------------------------------------------------
# scan_link_buffers.tcl : partition with buffered scan links
# -----------------------------------------------------------------------------
# Hold repair after the clock tree can put buffers on scan links. The SI pins
# of flops 100, 200 and 300 of chain 0 get a buffer, a hold buffer and an
# inverter pair. The flush must still pass.

read_db $::env(RUN_DIR)/input.odb
set block [ord::get_db_block]
set db    [ord::get_db]

proc insert_before {block db si masters tag} {
  set net [$si getNet]
  $si disconnect
  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "scan_link_buffers: $master_name not loaded" }
    set cell [odb::dbInst_create $block $master "scan_link_${tag}_$index"]
    set location [[$si getInst] getLocation]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "scan_link_${tag}_${index}_y"]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out_net
    set net $out_net
    incr index
  }
  $si connect $net
}

# Flops of chain 0 in the order of the chain table, which is kept as text
# because the names hold backslashes.
set channel [open $::env(RUN_DIR)/scan_chains.rpt]
set order {}
foreach line [split [read $channel] "\n"] {
  if {[string match "order 0 *" $line]} { set order [lrange [split [string trim $line] " "] 2 end] }
}
close $channel
if {[llength $order] < 301} { error "scan_link_buffers: chain 0 has [llength $order] cells" }

set edits [dict create 100 {BUFx2_ASAP7_75t_R} 200 {HB1xp67_ASAP7_75t_R} 300 {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R}]
dict for {position masters} $edits {
  set flop [$block findInst [lindex $order $position]]
  if {$flop eq "NULL"} { error "scan_link_buffers: [lindex $order $position] not found" }
  insert_before $block $db [$flop findITerm SI] $masters $position
  puts "scan_link_buffers: $masters before SI of [$flop getName]"
}

write_verilog $::env(RUN_DIR)/$::env(DESIGN).v
