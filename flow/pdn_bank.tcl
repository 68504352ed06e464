# -----------------------------------------------------------------------------
# pdn_bank.tcl : power grid of xbar_bank on M1 to M5
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)
read_db $run_dir/2_floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The partition ends on M5, so its M5 straps are its supply pins. The top
# reaches them from its own grid above the partition.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps repeat every 5.4 um. At 2.7 um the via stacks down to the M2
# rails crowded M2 to M4 round every strap, where the router's markers
# gathered (over 1,400 left after eight iterations), while the drop at 5.4 um
# was 0.88% of VDD against the partition's 0.5%.
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The SRAM supply pins run horizontally on M4 across the whole macro, so the M5
# straps cross every SRAM and drop vias onto them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The floorplan places the descriptor SRAMs' centres midway between the VDD and
# VSS straps of a pair (flow/floorplan_bank.tcl), and assumes the pairs that
# this grid gives: the first VDD strap starting at 1.872 um, every 5.4 um.
set strap_starts {}
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == 120} {
      lappend strap_starts [$box xMin]
    }
  }
}
set strap_starts [lsort -integer -unique $strap_starts]
if {[lindex $strap_starts 0] != 1872 || [lindex $strap_starts 1] - [lindex $strap_starts 0] != 5400} {
  error "pdn_bank: VDD straps start at [lrange $strap_starts 0 1] (dbu), the floorplan assumes 1872 and 7272"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run_dir/3_pdn.odb
