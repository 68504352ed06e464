# -----------------------------------------------------------------------------
# targets_damage.tcl : copy of a database that misses every target
# -----------------------------------------------------------------------------

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# Every other row removed, which doubles the utilization
set index 0
foreach row [$block getRows] {
  if {[incr index] % 2} { odb::dbRow_destroy $row }
}

# Every cell on its SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
  if {![regsub {_(R|L)$} [$master getName] {_SL} name]} { continue }
  set twin [$db findMaster $name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}

# One partition 2.16 um north, which widens the channel under it to 14.04 um
set bank [$block findInst u_bank2]
if {$bank ne "NULL"} {
  set status [$bank getPlacementStatus]
  $bank setPlacementStatus PLACED
  lassign [$bank getLocation] x y
  $bank setLocation $x [expr {$y + [ord::microns_to_dbu 2.16]}]
  $bank setPlacementStatus $status
}

puts "targets_damage: [llength [$block getRows]] rows left, $swapped cells on SLVT"
write_db $::env(OUT_DB)
