# -----------------------------------------------------------------------------
# eco_apply.tcl : Vt swaps of the ECO on the routed database
# -----------------------------------------------------------------------------

# A session with no router loaded, so that a master swap leaves every wire as
# it is. The swapped cells keep their size and pins.
source flow/libs.tcl
set run_dir $::env(RUN_DIR)
read_lef $TECH_LEF
read_db $run_dir/9_eco_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set wires 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wires } }

set count 0
set handle [open $run_dir/9_eco.swaps]
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "eco_apply: cannot swap $name to $master_name" }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco_apply: $master_name is not the size of [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
  incr count
}
close $handle

set after 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr after } }
if {$after != $wires} { error "eco_apply: $wires nets had wires before the swaps, $after after" }
puts "eco_apply: $count cells swapped, $after nets keep their wires"
write_db $run_dir/9_eco.odb
