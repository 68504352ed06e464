# -----------------------------------------------------------------------------
# floorplan_bank.tcl : outline, macros, pins and taps of xbar_bank
# -----------------------------------------------------------------------------

source flow/libs.tcl
source flow/m3_window.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEF] { read_lef $lef }
foreach lib $LIB_SS { read_liberty $lib }
read_verilog $run_dir/1_synth.v
link_design xbar_bank

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set utilization   $::env(BANK_UTILIZATION)
set margin        0.54
set halo          1.08
set sram_channel  15.12
set row_height    0.27
set site_width    0.054

# The M5 strap pairs of the partition's grid (flow/pdn_bank.tcl, which checks
# these figures): the first VDD strap starts at 1.872 um, VSS follows 0.192 um
# further east, and the pairs repeat every 5.4 um. The middle of a pair lies
# 0.156 um east of its VDD strap's start.
set strap_first   1.872
set strap_pitch   5.4
set strap_middle  0.156

# Width steps of 0.432 um with a 0.216 um offset keep the M5 tracks and the
# sites on the top's grid in both orientations (R0 and MY).
set width_step    0.432
set width_offset  0.216
set track_m4      0.048

proc snap_up {value step {offset 0}} {
  expr {$offset + ceil(($value - $offset) / $step - 1e-9) * $step}
}
proc snap_down {value step {offset 0}} {
  expr {$offset + floor(($value - $offset) / $step + 1e-9) * $step}
}
proc snap_near {value step {offset 0}} {
  expr {$offset + round(($value - $offset) / $step) * $step}
}
proc um {value} { return [ord::dbu_to_microns $value] }

proc masters_of_type {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# A first outline lets the scan replacement run on a floorplanned database, and
# the final outline is then sized from the scan netlist's own cell area.
initialize_floorplan -die_area {0 0 200 100} -core_area {1 1 199 99} -site asap7sc7p5t
source flow/scan_replace.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set cell_srams [masters_of_type $block fakeram_256x64]
set desc_srams [masters_of_type $block fakeram7_64x28]
if {[llength $cell_srams] != 4 || [llength $desc_srams] != 2} {
  error "floorplan_bank: expected 4 fakeram_256x64 and 2 fakeram7_64x28,\
    found [llength $cell_srams] and [llength $desc_srams]"
}
set cell_w [um [[[lindex $cell_srams 0] getMaster] getWidth]]
set cell_h [um [[[lindex $cell_srams 0] getMaster] getHeight]]
set desc_w [um [[[lindex $desc_srams 0] getMaster] getWidth]]
set desc_h [um [[[lindex $desc_srams 0] getMaster] getHeight]]

# The cell SRAMs and their two channels span the core from west to east along
# the north edge. Nothing can cross that row on M2 or M4, so all west to east
# wiring runs in the band south of it, and the height is what gives that band
# its tracks: at 52% the band comes out at about 24 um. The height is sized from
# the cell area, then corrected once by the row area that the macros, halos and
# taps actually leave.
set cell_row_w   [expr {4 * $cell_w + 2 * $sram_channel}]
set blocked_area [expr {(4 * $cell_w + 4 * $halo) * ($cell_h + $halo) \
                      + (2 * $desc_w + 2 * $halo) * ($desc_h + $halo)}]
set macro_area   [expr {4 * $cell_w * $cell_h + 2 * $desc_w * $desc_h}]
set std_area     [cell_area $block]

set die_w  [snap_up [expr {$cell_row_w + 2 * $margin}] $width_step $width_offset]
set core_w [expr {$die_w - 2 * $margin}]
set core_h [snap_near [expr {($std_area / $utilization + $blocked_area) / $core_w}] $row_height]

# -----------------------------------------------------------------------------
# Macros and taps
# -----------------------------------------------------------------------------
# As drawn, data enters on the west (inner) edge and leaves on the east (outer)
# edge. The cell SRAMs face each other in pairs across a channel that holds
# their address and data registers: MY (pins east), channel, R0 (pins west),
# back to back with the next pair. The outer two stand flush with the west and
# east core edges. Macro y positions sit on the M4 grid, which puts every macro
# pin on an M4 track. The descriptor SRAMs stand back to back on the south edge
# under the middle of the row, pins facing out to the queue logic on either
# side. Rows are cut by the macro halo, which is also the keep-out. Every row
# segment ends in a tap cell, so the 13 um channel rows get their taps.
proc lay_out {core_h} {
  global block margin halo sram_channel site_width track_m4 cell_w cell_h desc_w
  global cell_srams desc_srams cell_row_w die_w die_h core_x0 core_y0 core_x1 core_y1
  global strap_first strap_pitch strap_middle

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
  }
  foreach inst [concat $cell_srams $desc_srams] {
    $inst setPlacementStatus UNPLACED
  }
  set die_h [expr {$core_h + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
    -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set core    [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]

  set cell_y [snap_down [expr {$core_y1 - $cell_h}] $track_m4]
  set slots [list \
    [list 0                                        MY] \
    [list [expr {$cell_w + $sram_channel}]         R0] \
    [list [expr {2 * $cell_w + $sram_channel}]     MY] \
    [list [expr {3 * $cell_w + 2 * $sram_channel}] R0]]
  # A macro whose pin edge has its first open M3 track in the window moves in x
  # by the least that takes that track 0.034 um out (flow/m3_window.tcl); y
  # stays, and with it every pin's M4 track.
  m3_window::derive
  foreach inst $cell_srams slot $slots {
    lassign $slot offset orient
    set x [expr {$core_x0 + $offset}]
    set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
    set x [expr {$x + [m3_window::clearing_shift $x $cell_w $pin_side $core_x0 $core_x1]}]
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list $x $cell_y]
  }
  # Sign-off draws a descriptor SRAM's supply current at its centre, on each of
  # its M4 supply pins, which span the SRAM's width; the drop is then the M4
  # from the nearest strap to the centre plus that strap's via. Abutted, the two
  # centres lay 2.1 um and 0.5 um from a strap, and the drop there was 0.81% of
  # the supply against 0.5% (run r10). So each centre sits in the middle of a
  # strap pair, the two three pitches (16.2 um) apart, with a 1.57 um gap
  # between the SRAMs that their halos cover; the pair stays within half a
  # pitch of the row's middle. The rows beside them then end about 2.2 um from
  # a strap pair, where the west rows ended 4.4 um from one.
  set desc_gap [expr {3 * $strap_pitch - $desc_w}]
  set centre   [expr {$core_x0 + ($cell_row_w - $desc_gap) / 2.0 - $desc_w / 2.0}]
  set pair     [expr {round(($centre - $strap_first - $strap_middle) / $strap_pitch)}]
  set centre   [expr {$strap_first + $strap_middle + $pair * $strap_pitch}]
  set desc_x   [snap_near [expr {$centre - $desc_w / 2.0}] $site_width]
  set desc_y   [snap_up $core_y0 $track_m4]
  set desc1_x  [expr {$desc_x + 3 * $strap_pitch}]
  set desc_x   [expr {$desc_x + [m3_window::clearing_shift $desc_x $desc_w west $core_x0 $core_x1]}]
  set desc1_x  [expr {$desc1_x + [m3_window::clearing_shift $desc1_x $desc_w east $core_x0 $core_x1]}]
  place_macro -macro_name [[lindex $desc_srams 0] getName] -orientation R0 \
    -location [list $desc_x $desc_y]
  place_macro -macro_name [[lindex $desc_srams 1] getName] -orientation MY \
    -location [list $desc1_x $desc_y]
  foreach inst [concat $cell_srams $desc_srams] {
    $inst setPlacementStatus FIRM
    m3_window::check $inst
  }
  foreach first [concat $cell_srams $desc_srams] {
    foreach second [concat $cell_srams $desc_srams] {
      if {$first eq $second} { continue }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        error "floorplan_bank: [$first getName] overlaps [$second getName]"
      }
    }
  }

  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $halo \
    -halo_width_y   $halo

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $row_area
}

set row_area [lay_out $core_h]
set wanted   [expr {[cell_area $block] / $utilization}]
set core_h   [snap_near [expr {$core_h + ($wanted - $row_area) / ($core_x1 - $core_x0)}] $row_height]
set row_area [lay_out $core_h]
set band_top [expr {$core_y1 - $cell_h - $halo}]

# -----------------------------------------------------------------------------
# Partial placement blockage at the east channel's mouth
# -----------------------------------------------------------------------------
# Runs r08 and r10 left 81 and 211 router markers, nine in ten of them on M2 to
# M4 within 8 um west and 2 um east of the east channel's west edge and up to
# 11 um below the SRAM row, beside the strap via stacks there. The band was
# 75 to 85% full in that square against about 65% elsewhere, since the channel's
# registers and the east pins pull logic to it. The placer may fill it to half.
set mouth_x [expr {$core_x0 + 3 * $cell_w + $sram_channel}]
set mouth [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$mouth_x - 8.0}]] [ord::microns_to_dbu [expr {$band_top - 11.0}]] \
  [ord::microns_to_dbu [expr {$mouth_x + 2.5}]] [ord::microns_to_dbu [expr {$band_top + 1.0}]]]
$mouth setMaxDensity 50.0
puts [format "mouth blockage %.2f %.2f %.2f %.2f um, at most 50%% full" \
  [expr {$mouth_x - 8.0}] [expr {$band_top - 11.0}] [expr {$mouth_x + 2.5}] [expr {$band_top + 1.0}]]

# -----------------------------------------------------------------------------
# Partial placement blockage over the band between the channels
# -----------------------------------------------------------------------------
# The band between the channels holds the transit buffer. Its scan inputs each
# take a hold buffer, and the upper levels of the gated branches' trees stand at
# its centre, so the tree stage added 27 um2 to the 10 um square west of the
# mouth blockage (57% full after placement, 85% after the tree, over 100% after
# repair), where run r12 left all 73 router markers. The global placer scales a
# blockage's density by about its own target (0.56): at 45% the band came out
# 26% full after global placement. 80% holds it near 47%, about its mean in
# run r12, and takes off the peaks. The blockage covers the band west of the
# mouth blockage and the strip under it, without overlap.
set band_x0 [expr {$core_x0 + $cell_w + $sram_channel}]
set band_x1 [expr {$core_x0 + 3 * $cell_w + $sram_channel}]
set band_y0 [expr {$core_y0 + $desc_h + $halo}]
foreach {x0 y0 x1 y1} [list \
    $band_x0 $band_y0 [expr {$mouth_x - 8.0}] [expr {$band_top + 1.0}] \
    [expr {$mouth_x - 8.0}] $band_y0 $band_x1 [expr {$band_top - 11.0}]] {
  set band [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $band setMaxDensity 80.0
  puts [format "band blockage  %.2f %.2f %.2f %.2f um, at most 80%% full" $x0 $y0 $x1 $y1]
}

puts [format "bank outline   %.3f x %.3f um, core %.3f x %.3f um" \
  $die_w $die_h [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "cell area      %.1f um2, macros %.1f um2, row area %.1f um2" \
  [cell_area $block] $macro_area $row_area]
puts [format "utilization    %.3f" [expr {[cell_area $block] / $row_area}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# One pin order serves both orientations: pins sit on the west and east edges
# on M4 tracks, whose y positions do not change under MY. They stay within the
# band south of the cell SRAMs, where their wires can run east.
proc bus_bits {pattern} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend bits [$term getName] }
  }
  return [lsort -dictionary $bits]
}

proc interleave {a b} {
  set merged {}
  foreach x $a y $b { lappend merged {*}[concat $x $y] }
  return $merged
}

proc place_edge {pins edge y_low y_high} {
  global die_w track_m4
  set count  [llength $pins]
  set step   [expr {max(2, int(floor(($y_high - $y_low) / $track_m4 / max(1, $count - 1))))}]
  set span   [expr {($count - 1) * $step * $track_m4}]
  set first  [snap_up [expr {($y_low + $y_high - $span) / 2.0}] $track_m4 0.012]
  set length 0.192
  set x [expr {$edge eq "west" ? $length / 2.0 : $die_w - $length / 2.0}]
  set index 0
  foreach pin $pins {
    set y [expr {$first + $index * $step * $track_m4}]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list $length 0.024]
    incr index
  }
}

set inner_pins [concat \
  [bus_bits scan_in*] [bus_bits scan_out*] scan_en test_mode \
  [bus_bits cfg_*] [bus_bits ev_*] acc_hi acc_lo rst_n clk wr_tick \
  wr0_valid wr0_soc wr1_valid wr1_soc \
  [interleave [bus_bits wr0_data*] [bus_bits wr1_data*]]]
set outer_pins [concat \
  nack_out nack_in tin_valid tin_soc cout_valid cout_soc \
  [interleave [bus_bits tin_data*] [bus_bits cout_data*]]]

set placed [concat $inner_pins $outer_pins]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  if {[$term getName] ni $placed} {
    error "floorplan_bank: pin [$term getName] has no place in the pin plan"
  }
}
place_edge $inner_pins west [expr {$core_y0 + 0.5}] [expr {$band_top - 0.5}]
place_edge $outer_pins east [expr {$core_y0 + 0.5}] [expr {$band_top - 0.5}]

write_db $run_dir/2_floorplan.odb
