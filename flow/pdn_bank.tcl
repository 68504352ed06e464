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
# -----------------------------------------------------------------------------
# Strap pairs at the channels' outer row ends
# -----------------------------------------------------------------------------
# The channel rows between facing SRAMs start 66.906 um (east) and 18.360 um
# (west) from the core's west side, where the nearest strap pair of the regular
# grid lies over the SRAM halo, outside the rows, and the next one 5 um in. The
# cells at that row end drew their current over 5 um of 18 nm M1 and M2 rail:
# in run r15 the partition's worst static drop, 0.59% of VDD against 0.5%, was
# at a clock buffer there (67.5, 33.21 um), 5.1 um from the strap that reaches
# its rail. One more VSS and VDD pair, in the regular pair's width and spacing,
# stands just inside each such row end, with the via stacks of the regular pair
# 4.608 um east copied onto it. The shift is a whole number of 0.144 um steps,
# the common pitch of M3 (0.036) and M5 (0.048), so that the copied vias keep
# the regular stacks' place on the tracks; it puts the pair 0.31 to 0.37 um in
# from the row end. The pair leaves out the channel's first 2.7 um above the
# band: a first pair 90 nm from the row end and off the track grid, over the
# whole channel, left 17 router markers (shorts and spacing on M3 against its
# via stacks) in the west channel's mouth beside SRAM0's pins.
proc channel_straps {block} {
  set rows {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    dict lappend rows [list [$b xMin] [$b xMax]] [$b yMin] [$b yMax]
  }
  set added 0
  dict for {span ys} $rows {
    lassign $span x0 x1
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    # Channel segments only: those that neither start at the core's west edge
    # nor run under the SRAM row.
    if {[llength $ys] < 200 || $x0 <= 1000} { continue }
    # Regular pair that reaches this row segment first (its VSS strap inside it)
    set ref {}
    foreach net {VSS VDD} {
      foreach sw [[$block findNet $net] getSWires] {
        foreach box [$sw getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == 120
              && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
            dict lappend ref $net [$box xMin]
            set strap_top [$box yMax]
          }
        }
      }
    }
    set ref_vss [tcl::mathfunc::min {*}[dict get $ref VSS]]
    set ref_vdd [tcl::mathfunc::min {*}[dict get $ref VDD]]
    if {$ref_vss - $x0 < 3000} { continue }
    set step    144
    set shift   [expr {-(($ref_vss - $x0 - 300) / $step) * $step}]
    set y_from  [expr {$y0 + 2700}]
    foreach net {VSS VDD} ref_x [list $ref_vss $ref_vdd] {
      set dbnet [$block findNet $net]
      set copies {}
      foreach sw [$dbnet getSWires] {
        foreach box [$sw getWires] {
          if {[$box isVia] && [$box xMin] >= $ref_x && [$box xMax] <= $ref_x + 120
              && [$box yMin] >= $y_from - 100 && [$box yMax] <= $y1 + 100} {
            set xy [$box getViaXY]
            lappend copies [list [$box getBlockVia] [lindex $xy 0] [lindex $xy 1] [$box getWireShapeType]]
          }
        }
      }
      if {[llength $copies] == 0} { error "channel_straps: no vias on the $net strap at $ref_x" }
      set sw [odb::dbSWire_create $dbnet ROUTED]
      # From below the lowest copied via's pads to the regular straps' top end
      odb::dbSBox_create $sw [[$block getTech] findLayer M5] [expr {$ref_x + $shift}] [expr {$y_from - 60}] \
        [expr {$ref_x + $shift + 120}] $strap_top STRIPE
      foreach c $copies {
        lassign $c via x y type
        odb::dbSBox_create $sw $via [expr {$x + $shift}] $y $type
      }
      puts [format "channel strap %s at %.3f um, %.3f to %.3f um, %d vias" $net \
        [expr {($ref_x + $shift) / 1000.0}] [expr {$y_from / 1000.0}] [expr {$y1 / 1000.0}] [llength $copies]]
      incr added
    }
  }
  return $added
}

set added [channel_straps [ord::get_db_block]]
if {$added != 4} {
  error "pdn_bank: $added channel straps added, the floorplan gives two channels (4)"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $run_dir/3_pdn.odb
