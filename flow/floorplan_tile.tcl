# -----------------------------------------------------------------------------
# floorplan_tile.tcl : notched outline, partitions, buffers and pins of xbar_tile
# -----------------------------------------------------------------------------

source flow/libs.tcl
source flow/m3_window.tcl
set run_dir $::env(RUN_DIR)
set_thread_count $::env(THREADS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEF [list $::env(BANK_LEF)]] { read_lef $lef }
foreach lib [concat $LIB_SS $::env(BLOCK_LIBS)] { read_liberty $lib }
read_verilog $run_dir/1_synth.v
link_design xbar_tile

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set margin        0.54
set halo          1.08
set edge_gap      4.32
set channel_max   12.0
set spine_min     40.0
set track_m4      0.048
set track_m5      0.048
set pin_length    0.192

# Partition origins step by 0.432 um in x and 2.16 um in y, so that both
# orientations keep the partition's rows, sites, M4 pins and M5 straps on the
# top's grid. The die width keeps the right column on that step too.
set x_step        0.432
set y_step        2.16
set width_offset  0.216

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

proc masters_of_type {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  return $found
}

# The first number in an instance name is its bank or port (u_bank3, g_port[3])
proc index_of {inst} {
  if {![regexp {\d+} [$inst getName] index]} {
    error "floorplan_tile: no index in [$inst getName]"
  }
  return $index
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 400 400} -core_area {1 1 399 399} -site asap7sc7p5t
source flow/scan_replace.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Four rows of partitions and five channels (one under the first row, three
# between rows, one over the last) stand above the notch, which is a fifth of
# the height, so that height fixes the outline at 1.2 times as tall as wide.
# The spine takes what the width leaves between the two columns; if that is
# under its minimum, the outline grows to it.
set banks [masters_of_type xbar_bank]
set buffers [masters_of_type fakeregfile_64x64]
if {[llength $banks] != 8 || [llength $buffers] != 8} {
  error "floorplan_tile: expected 8 xbar_bank and 8 fakeregfile_64x64"
}
set bank_w [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_h [um [[[lindex $banks 0] getMaster] getHeight]]
# The row pitch leaves a channel at least one step under the limit, so that the
# channels under the first row and over the last, which share what the snapped
# outline leaves, stay within it too: at a full 11.88 um between rows, a
# 68.04 um partition left 12.96 um under the first row.
set pitch  [snap_down [expr {$bank_h + $channel_max - $y_step}] $y_step]
set channel [expr {$pitch - $bank_h}]

set above   [expr {4 * $pitch + $channel}]
set tile_h  [expr {$above / 0.8}]
set tile_w  [expr {$tile_h / 1.2}]
set spine_w [expr {$tile_w - 2 * ($edge_gap + $bank_w)}]
if {$spine_w < $spine_min} {
  set tile_w [expr {2 * ($edge_gap + $bank_w) + $spine_min}]
  set tile_h [expr {1.2 * $tile_w}]
}
set tile_w  [snap_up $tile_w $x_step $width_offset]
set tile_h  [snap_up $tile_h $y_step]
set notch_w [snap_near [expr {$tile_w / 5.0}] $x_step]
set notch_h [snap_near [expr {$tile_h / 5.0}] $y_step]
set row_y0  [snap_down [expr {$notch_h + $channel}] $y_step]
if {$row_y0 + 3 * $pitch + $bank_h > $tile_h - $channel + 1e-6} {
  set tile_h [snap_up [expr {$row_y0 + 3 * $pitch + $bank_h + $channel}] $y_step]
}
# The rows stand in the middle of the height that the outline leaves them, so
# that the channels under the first row and over the last share the rest and
# neither exceeds the channel limit (at the bottom the notch's snapped height
# alone had left 12.15 um over the last row, run r09).
set free_h  [expr {$tile_h - $notch_h - 3 * $pitch - $bank_h}]
set row_y0  [expr {$notch_h + [snap_near [expr {$free_h / 2.0}] $y_step]}]
foreach {name gap} [list "under the first row" [expr {$row_y0 - $notch_h}] \
                         "over the last row" [expr {$tile_h - $row_y0 - 3 * $pitch - $bank_h}]] {
  if {$gap > $channel_max + 1e-6} {
    error [format "floorplan_tile: channel %s %.2f um exceeds %.2f um" $name $gap $channel_max]
  }
}
set left_x  $edge_gap
set right_x [expr {$tile_w - $edge_gap - $bank_w}]
set spine_x0 [expr {$left_x + $bank_w}]
set spine_x1 $right_x

set die_polygon [list $notch_w 0  $tile_w 0  $tile_w $tile_h  0 $tile_h  0 $notch_h  $notch_w $notch_h]
set core_polygon [list \
  [expr {$notch_w + $margin}] $margin \
  [expr {$tile_w - $margin}]  $margin \
  [expr {$tile_w - $margin}]  [expr {$tile_h - $margin}] \
  $margin                     [expr {$tile_h - $margin}] \
  $margin                     [expr {$notch_h + $margin}] \
  [expr {$notch_w + $margin}] [expr {$notch_h + $margin}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "tile outline   %.3f x %.3f um, notch %.3f x %.3f um" $tile_w $tile_h $notch_w $notch_h]
puts [format "partition      %.3f x %.3f um, row pitch %.2f um, channel %.2f um" \
  $bank_w $bank_h $pitch $channel]
puts [format "spine          %.3f um between columns" [expr {$spine_x1 - $spine_x0}]]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Row r from the bottom holds bank 2r in the left column (flipped MY) and bank
# 2r+1 in the right column, so the crossbar's outputs leave the spine foot in
# order and each spine row tap serves one even and one odd bank.
foreach inst $banks {
  set index [index_of $inst]
  set row   [expr {$index / 2}]
  set y     [expr {$row_y0 + $row * $pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $left_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $right_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}
# The partitions' vertical edges against the M3 window of flow/m3_window.tcl.
# Their origins stay on the 0.432 um step, a whole number of M3 pitches, so
# every such edge lies 27 nm from an M3 track, where an M3 wire is legal and a
# V2 is not, and no move that keeps the sites and M5 straps on the top's grid
# changes that. The edges are listed here, and the top's route is judged by its
# router markers beside them.
m3_window::derive
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  foreach edge [m3_window::edges $inst] {
    lassign $edge x side
    puts [format "m3 window      %-10s %s edge %9.3f um, first open track %.3f um out%s" \
      [$inst getName] $side $x [m3_window::gap $x $side] \
      [expr {[m3_window::in_window $x $side] ? ", in the window (on the partition grid)" : ""}]]
  }
}

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------
# The eight 64x64 buffers are spread along the strip east of the notch, one per
# bump cell, in two staggered rows: even ports low, odd ports high. Each faces
# its pins towards the foot of the spine, where the crossbar reads it.
set buffer_w   [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_h   [um [[[lindex $buffers 0] getMaster] getHeight]]
set strip_x0   [expr {$notch_w + $margin + $halo}]
set strip_x1   [expr {$tile_w - $margin - $halo}]
set slot_w     [expr {($strip_x1 - $strip_x0) / 8.0}]
set low_y      [snap_up [expr {0.15 * $notch_h}] $track_m4]
set high_y     [snap_down [expr {$row_y0 - $channel - $buffer_h - 0.05 * $notch_h}] $track_m4]
set foot_x     [expr {($spine_x0 + $spine_x1) / 2.0}]
foreach inst $buffers {
  set port [index_of $inst]
  set x [snap_near [expr {$strip_x0 + ($port + 0.5) * $slot_w - $buffer_w / 2.0}] 0.054]
  set y [expr {$port % 2 == 0 ? $low_y : $high_y}]
  set orient [expr {$x + $buffer_w / 2.0 < $foot_x ? "MY" : "R0"}]
  # Pin edge out of the M3 window (flow/m3_window.tcl)
  set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
  set x [expr {$x + [m3_window::clearing_shift $x $buffer_w $pin_side $strip_x0 $strip_x1]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  m3_window::check $inst
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc bus_bits {pattern} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} { lappend bits [$term getName] }
  }
  return [lsort -dictionary $bits]
}

proc bit_of {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}

# Pins on a horizontal edge go on M5, pins on a vertical edge on M4, spread at
# a whole number of tracks over the span and centred in it.
proc place_row {pins layer edge_at inside low high {length ""}} {
  global pin_length track_m4
  if {$length eq ""} { set length $pin_length }
  set count [llength $pins]
  set step  [expr {max(2, int(floor(($high - $low) / $track_m4 / max(1, $count - 1))))}]
  set span  [expr {($count - 1) * $step * $track_m4}]
  set first [snap_up [expr {($low + $high - $span) / 2.0}] $track_m4 0.012]
  set depth [expr {$inside * $length / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $step * $track_m4}]
    if {$layer eq "M4"} {
      place_pin -pin_name $pin -layer M4 -location [list [expr {$edge_at + $depth}] $along] \
        -pin_size [list $length 0.024]
    } else {
      place_pin -pin_name $pin -layer M5 -location [list $along [expr {$edge_at + $depth}]] \
        -pin_size [list 0.024 $length]
    }
    incr index
  }
}

# Column links: each pin at the height of the partition pin that it feeds, on
# the die edge beside that partition.
foreach term [$block getBTerms] {
  if {![regexp {^(tin|cout|nack)_} [$term getName]]} { continue }
  set target ""
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "xbar_bank"} { set target $iterm }
  }
  if {$target eq ""} { error "floorplan_tile: [$term getName] reaches no partition" }
  set box [$target getBBox]
  set y   [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {[[$target getInst] getOrient] eq "MY"} {
    set x [expr {$pin_length / 2.0}]
  } else {
    set x [expr {$tile_w - $pin_length / 2.0}]
  }
  place_pin -pin_name [$term getName] -layer M4 -location [list $x $y] \
    -pin_size [list $pin_length 0.024]
}

# Row ports: ports 0 to 3 on the notch's east edge, 4 to 7 on its north edge.
# Both rows stop 3 um short of the notch's inner corner: with 1 um, the router
# left an M5 spacing marker between the last north pin's wire and the die's
# edge there (run r11).
set east_pins  {}
set north_pins {}
for {set port 0} {$port < 8} {incr port} {
  set group {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend group "row_data\[[expr {64 * $port + $bit}]\]"
  }
  lappend group "row_valid\[$port\]" "row_soc\[$port\]" "row_credit\[$port\]"
  if {$port < 4} {
    lappend east_pins {*}$group
  } else {
    lappend north_pins {*}$group
  }
}
place_row $east_pins  M4 $notch_w 1 [expr {$margin + 1.0}] [expr {$notch_h - 3.0}]
# The north pins are twice as long. At 0.192 um their centre stood on the M6
# track 96 nm from the edge, and the router took that track for the pin's
# VIA56 and VIA67, whose M5 and M7 pads then came within spacing of the notch
# (3 markers in runs r11, r13 and r14 each; barring the cuts along the edge
# made 9, as the pin access ignored the bar, run r15). At 0.384 um the centre
# stands at 192 nm, where a via's pad keeps over 130 nm from the edge.
place_row $north_pins M5 $notch_h 1 [expr {$margin + 1.0}] [expr {$notch_w - 3.0}] \
  [expr {2 * $pin_length}]

# The first M6 track above the notch's north edge (y = 80.016 um) puts a VIA56
# or VIA67 pad 69 nm from the edge, where the M5 and M7 spacing to the region
# outside the die is 72 nm (the wide-metal row of the layers' spacing tables).
# Pin access takes the pins by planar M5 access at their ends, and the detailed
# router then chose that first track for the step up (5 markers in run r15
# with the pins above). An M6 routing obstruction 70 nm deep along the edge
# takes that track from the router: a wire on it would stand 10 nm from the
# obstruction, and one on the next track (80.080 um) stands 74 nm from it, over
# the 72 nm that the obstruction's width asks for.
set guard_h 0.070
odb::dbObstruction_create $block [[$block getTech] findLayer M6] 0 [expr {round($notch_h * 1000)}] \
  [expr {round($notch_w * 1000)}] [expr {round(($notch_h + $guard_h) * 1000)}]
puts [format "notch guard    M6 %.3f to %.3f um over x 0 to %.3f um" $notch_h \
  [expr {$notch_h + $guard_h}] $notch_w]

# Clocks, resets, APB and scan on the north edge over the spine, clocks in the middle
set apb_in  [concat presetn psel penable pwrite [bus_bits paddr*] [bus_bits pwdata*]]
set apb_out [concat [bus_bits prdata*] pready pslverr]
set north [concat [bus_bits scan_in*] scan_en test_mode $apb_in pclk clk rst_n $apb_out \
  [bus_bits scan_out*]]
place_row $north M5 $tile_h -1 [expr {$spine_x0 + $halo + 1.0}] [expr {$spine_x1 - $halo - 1.0}]

set placed [concat $east_pins $north_pins $north]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  set name [$term getName]
  if {[regexp {^(tin|cout|nack)_} $name]} { continue }
  if {$name ni $placed} {
    error "floorplan_tile: pin $name has no place in the pin plan"
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

write_db $run_dir/2_floorplan.odb
