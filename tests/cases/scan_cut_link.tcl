# -----------------------------------------------------------------------------
# scan_cut_link.tcl : stitched bank with one scan link cut
# -----------------------------------------------------------------------------
# Chain 1 is followed from scan_in[1] through 600 flops, and the SI of the
# next flop is tied low. The flush must fail on chain 1 and pass chain 0.

read_db $::env(RUN_DIR)/5_scan.odb
set block [ord::get_db_block]

set net [[$block findBTerm "scan_in\[1\]"] getNet]
for {set link 0} {$link <= 600} {incr link} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
  }
  if {$next eq "NULL"} { error "scan_cut_link: chain 1 ends after $link flops" }
  if {$link < 600} { set net [[$next findITerm QN] getNet] }
}

set tie     [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_cut_tie]
set tie_net [odb::dbNet_create $block scan_cut_tie_lo]
[$tie findITerm L] connect $tie_net
[$next findITerm SI] disconnect
[$next findITerm SI] connect $tie_net
puts "scan_cut_link: SI of [$next getName] tied low"

write_verilog $::env(RUN_DIR)/$::env(DESIGN).v
