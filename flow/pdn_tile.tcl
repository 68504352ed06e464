# -----------------------------------------------------------------------------
# pdn_tile.tcl : power grid of xbar_tile, M8 and M9 mesh from bumps
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)
read_db $run_dir/2_floorplan.odb

# The kit gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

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
# Rails on M1 and M2, M5 straps, and the M8 and M9 mesh. M6 and M7 carry only
# the via stacks between M5 and M8, so they stay free for the signals that cross
# the partitions. Each rail's mesh straps repeat every 6 um: at 10 um the drop
# at the input buffers was 3.4% on the placed top, at 6 um 2.1%.
set mesh_pitch  6.0
set mesh_width  1.6
set mesh_offset 5.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe  -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset $mesh_offset -extend_to_boundary
add_pdn_stripe  -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays on V6 and V8 break the deck's cut spacing, so
# those connections take an explicit cut pitch.
# A stack from M5 to M8 keeps to eight rows of cuts (0.6 um), because the deck
# allows no M6 taller than 0.64 um (M6.W.2), and a stack as tall as the 1.6 um
# strap also left its end cuts on V7 without M7 enclosure (V7.M7.EN.1).
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# A partition's supply pins are its M5 straps, 0.12 um wide and 3.9 ohm a um,
# which end 0.52 um inside its outline. With only the mesh's M8 over them, a
# stack every 6 um of each rail, the drop at those pins was 6.36% on VDD (run
# r22's top, own analysis at the pins), most of it along the strap ends over
# the descriptor SRAMs, whose first stack stood about 5 um up. The partition
# therefore takes its own M8 straps, each rail every 1.2 um from 0.85 um up,
# which puts a stack within 1.2 um of any point of a pin: 1.93% on VDD and
# 2.11% on VSS in the same analysis. They stay under 0.5 um wide, where M8
# needs only 0.04 um of spacing (0.5 um from 0.5 um wide). M6 and M7, which
# the stacks cross, carried 1.9% and 0.6% of their capacity in run r22's
# global route.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells xbar_bank \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe  -grid bank -layer M8 -width 0.48 -pitch 1.2 -spacing 0.12 -offset 0.85
add_pdn_connect -grid bank -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid bank -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------
# The 64x64 register files are 8.36 um wide, narrower than the core grid's M5
# pitch, so each gets M5 straps of its own across its M4 supply pins.
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe  -grid buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
source flow/bumps.tcl
write_bumps $run_dir/bumps.csv $mesh_pitch $mesh_offset

write_db $run_dir/3_pdn.odb
