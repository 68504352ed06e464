# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------

source flow/libs.tcl
source flow/stage_timing.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $LIB_SS { read_liberty -corner ss $lib }
foreach lib $LIB_FF { read_liberty -corner ff $lib }
if {[info exists ::env(BLOCK_LIBS_SS)]} {
  read_liberty -corner ss $::env(BLOCK_LIBS_SS)
  read_liberty -corner ff $::env(BLOCK_LIBS_FF)
}
read_db $run_dir/9_eco_route.odb
set block [ord::get_db_block]
set start [clock seconds]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $run_dir/9_eco_in.spef
read_spef -corner ss $run_dir/9_eco_in.spef
read_spef -corner ff $run_dir/9_eco_in.spef

set ::scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_wire_rc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $DONT_USE

set report [open $run_dir/9_eco.rpt w]
puts $report "$design ECO on the routed database, SS and FF, extracted parasitics"
puts $report ""
foreach text [clock_lines routed] { puts $report $text }
foreach text [timing_lines routed] { puts $report $text }

# -----------------------------------------------------------------------------
# Offset between the levels
# -----------------------------------------------------------------------------
# At the top, the offset left by the tree stage's early views is measured
# against the routed partition's views and reported.
set feed_line ""
if {[info exists ::env(BANK_INSERTION)] && [$block findInst clkbuf_part_root] ne "NULL"} {
  source flow/clock_feed.tcl
  set handle [open $::env(BANK_INSERTION)]
  set bank_insertion [dict get [read $handle] ss]
  close $handle
  set bank_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xbar_bank"} { lappend bank_pins [$inst findITerm clk] }
  }
  set count 0
  while {[$block findInst clkbuf_delay_$count] ne "NULL"} { incr count }
  set feed_line [format "%d delay buffers, partition insertion %.1f ps, offset %.1f ps at SS" \
    $count $bank_insertion [level_offset $bank_pins $bank_insertion]]
  puts "eco: $feed_line"
}

# The partitions' lead over the top's mean register arrival at FF: the view's
# insertion at FF on the partitions' clock pins, against the top's registers.
# Flat timing counts the top's clk inputs from the register nearest the mean
# over both levels, nearly all of which are the partitions', so its input
# delays start that much earlier than the top's own.
set flat_lead ""
if {[info exists bank_pins]} {
  if {![info exists ::env(BANK_INSERTION_FF)]} {
    error "eco: BANK_INSERTION_FF is not set, so the partitions' lead at FF cannot be measured"
  }
  set handle [open $::env(BANK_INSERTION_FF)]
  set bank_insertion_ff [dict get [read $handle] ff]
  close $handle
  lassign [partition_pin_arrival $bank_pins ff] pins_ff
  set flat_lead [expr {[register_arrival_ps ff] - $pins_ff - $bank_insertion_ff}]
}

# pclk register arrival against clk's mean, which shift mode times scan_in by
set pclk_line ""
if {[llength [get_ports -quiet pclk]]} {
  if {![llength [info procs clock_mean_ps]]} { source flow/clock_feed.tcl }
  set pclk_line [format "pclk mean %.1f ps, clk mean %.1f ps at SS" \
    [clock_mean_ps pclk ss] [clock_mean_ps clk ss]]
  puts "eco: $pclk_line"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup is repaired by Vt swaps alone. A cell of another Vt has the same size
# and pins, so placement and wires stay as routed and the extracted parasitics
# still hold. A repair that needs new cells goes back to the routing stages:
# the detailed router, given the new nets' guides, routed the whole design
# again over its old wires.
set masters {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] $x $y]
}

# The swaps are found here and applied by eco_apply.tcl in a session of its
# own. In this one the router is notified of every master swap: without its
# incremental mode a swap crashed in GlobalRouter::addDirtyNet, and with it the
# swapped cells' nets lost their wires.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_last_gasp

# Drivers of pins over their slew limit go to SLVT, which drives the same wire
# harder from the same footprint. In run r14 two NAND2x1 in the partition's
# west channel drove 38 and 45 um of wire to the east channel, 340 and 323 ps
# at SS against 320, where the router had taken their nets round the band.
source flow/eco_resize.tcl
proc slew_drivers {} { return [dict keys [eco_resize::slew_drivers]] }
set slew_swaps 0
foreach name [slew_drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} { continue }
  set fast_cell [lindex [get_lib_cells -quiet */$fast] 0]
  if {$fast_cell eq ""} { continue }
  replace_cell $cell $fast_cell
  puts "eco: $name $master -> $fast for slew"
  incr slew_swaps
}
set slew_left [llength [slew_drivers]]

# Hold at FF is brought to a margin by swapping data-path cells to a slower Vt
# where setup at SS keeps its own margin. Flat timing across both levels read
# hold 4 to 6 ps worse than each level alone (run r14: -1.9 ps on a top input
# path that the top's own timing met by 3.7 ps), so each level keeps 10 ps.
set hold_margin  10.0
set setup_margin 20.0
proc slower_vt {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]} { return $slower }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} { return $slower }
  return ""
}
proc setup_slack_through {pin} {
  set ends [find_timing_paths -path_delay max -scenes ss -through $pin]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}
# A pin by its full name: the instance part is matched literally, and the pin
# by its port name, which may be a bus bit (an SRAM's raddr_in[0] at the top).
proc pin_named {name} {
  set slash [string last / $name]
  if {$slash < 0} { return [get_ports $name] }
  set cell [get_cells [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  set port [string range $name [expr {$slash + 1}] end]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} { return $pin }
  }
  error "eco: no pin $name"
}

# The top's clk data inputs keep the extra hold that the global-route repair
# gives them (early_input_hold in stage_timing.tcl) in this data-path pass only:
# in run r19 tin_data[58] into u_bank0 met the top's FF hold and missed flat
# timing's by 2.7 ps. The scan inputs count from the same reference and take
# the same margin here, and the margin grows to the partitions' lead at FF
# where that is larger. On run r25's routed top the lead was 26.4 ps, and
# scan_in[14] into u_xbar.u_plane1.out_data[361] SI, which had no margin, met
# the top's FF hold and missed flat timing's by 4.4 ps.
proc eco_input_hold {margin} {
  early_input_hold $margin
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports scan_in*]
}
set input_margin $::early_input_margin
if {$flat_lead ne "" && $flat_lead > $input_margin} { set input_margin $flat_lead }
if {$design eq "xbar_tile"} {
  eco_input_hold $input_margin
  puts [format "eco: clk and scan inputs taken %.1f ps early for hold" $input_margin]
}

# Paths are read whole before any swap, since a swap invalidates them.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max $hold_margin \
    -group_path_count 5000 -endpoint_path_count 1] {
  set outputs {}
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { lappend outputs [get_full_name $pin] }
  }
  lappend hold_ends [list [get_full_name [get_property $path_end endpoint]] $outputs]
}

set hold_swaps 0
foreach hold_end $hold_ends {
  lassign $hold_end endpoint outputs
  foreach output $outputs {
    set pin    [pin_named $output]
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set slower [slower_vt $master]
    if {$slower eq "" || [set slow_cell [lindex [get_lib_cells -quiet */$slower] 0]] eq ""} { continue }
    replace_cell $cell $slow_cell
    if {[setup_slack_through $pin] < $setup_margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr hold_swaps
    puts "eco: [get_full_name $cell] $master -> $slower for hold at $endpoint"
    set ends [find_timing_paths -path_delay min -scenes ff -to [pin_named $endpoint]]
    if {[llength $ends] && [get_property [lindex $ends 0] slack] >= $hold_margin} { break }
  }
}

if {$design eq "xbar_tile"} { eco_input_hold 0 }

# A hold miss that no data-path swap clears is a capture clock that comes late:
# in run r15 a scan path into the far sink of a split leaf (clkbuf_split_13,
# fed over 50 um of its parent's wire, 102 ps of delay at FF) missed by 16.5 ps
# behind the largest delay cell. The buffer that clocks the endpoint is then
# swapped to a faster Vt, which takes its sinks' clock earlier, and kept only
# if the worst hold slack at FF rises and the worst setup slack at SS stays at
# or above the lower of its value before and the setup margin. It changes no
# wire, so the routing stands.
proc worst_slack_of {delay scene} {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $ends]} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}
proc faster_vt {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} { return $faster }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} { return $faster }
  return ""
}
set clock_swaps {}
set miss_ends {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max 0 \
    -group_path_count 100 -endpoint_path_count 1] {
  lappend miss_ends [get_full_name [get_property $path_end endpoint]]
}
# Where the buffer at the endpoint has no faster Vt left, the clock buffers and
# the clock gate above it are tried the same way, up to four levels (run r16:
# the split buffer went from R to SL and left -14.7 ps; its input slew comes
# from its parent's 49 fF of load; its parent and grandparent left -2.9 ps).
proc clock_driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![string match clkbuf_* [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}
# At the top a faster clock buffer also moves port registers away from the
# mean, so a swap that takes them more than 40 ps from it (8 ps inside the
# limit of 5% of the period) is undone.
set port_pins {}
set port_worst 0.0
set port_bar 40.0
if {[info exists ::env(PORT_SKEW_MARGIN)]} {
  source flow/port_skew.tcl
  set port_pins [port_skew::clock_pins]
  set port_worst [port_skew::worst clk ss $port_pins]
  puts $report [port_skew::line routed clk ss $port_pins]
}
proc port_skew_grows {} {
  if {![dict size $::port_pins]} { return 0 }
  set worst [port_skew::worst clk ss $::port_pins]
  if {$worst > max($::port_worst, $::port_bar)} { return 1 }
  set ::port_worst $worst
  return 0
}
foreach endpoint $miss_ends {
  if {[string first / $endpoint] < 0} { continue }
  set cell [get_cells -of_objects [pin_named $endpoint]]
  set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] 0]
  if {$clock_pin eq ""} { continue }
  set buffer [clock_driver_of $clock_pin]
  set hold_before  [worst_slack_of min ff]
  set setup_before [worst_slack_of max ss]
  for {set level 0} {$level < 4 && $buffer ne "" && $hold_before < 0} {incr level} {
    while {1} {
      set master [get_property $buffer ref_name]
      set faster [faster_vt $master]
      if {$faster eq "" || [set fast_cell [lindex [get_lib_cells -quiet */$faster] 0]] eq ""} { break }
      replace_cell $buffer $fast_cell
      set hold_after  [worst_slack_of min ff]
      set setup_after [worst_slack_of max ss]
      if {$hold_after <= $hold_before || $setup_after < min($setup_before, $setup_margin) || [port_skew_grows]} {
        replace_cell $buffer [lindex [get_lib_cells */$master] 0]
        break
      }
      lappend clock_swaps [format "%s %s -> %s (hold at FF %.1f -> %.1f ps, setup at SS %.1f -> %.1f ps)" \
        [get_full_name $buffer] $master $faster $hold_before $hold_after $setup_before $setup_after]
      puts "eco: [lindex $clock_swaps end]"
      set hold_before  $hold_after
      set setup_before $setup_after
      if {$hold_after >= 0} { break }
    }
    set buffer [clock_driver_of [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]]
  }
}

set hold_left [llength [find_timing_paths -path_delay min -scenes ff -slack_max $hold_margin \
  -group_path_count 5000 -endpoint_path_count 1]]

set swapped 0
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco: $name was added by the repair" }
  lassign [dict get $masters $name] master width x y
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getWidth] != $width || $now_x != $x || $now_y != $y} {
    error "eco: $name changed size or place"
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend swaps $name [[$inst getMaster] getName]
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "eco: the repair removed cells" }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts $report ""
if {$feed_line ne ""} { puts $report [format "%-26s %s" "clock feed" $feed_line] }
if {$pclk_line ne ""} { puts $report [format "%-26s %s" "APB clock" $pclk_line] }
if {$flat_lead ne ""} {
  puts $report [format "%-26s %.1f ps at FF; clk and scan inputs taken %.1f ps early for hold" \
    "partitions' lead" $flat_lead $input_margin]
}
puts $report [format "%-26s %s" "cells swapped to another Vt" $swapped]
puts $report [format "%-26s %s" "  of them drivers for slew" $slew_swaps]
puts $report [format "%-26s %s" "  of them for hold" $hold_swaps]
puts $report [format "%-26s %s" "clock buffers for hold" [llength $clock_swaps]]
foreach text $clock_swaps { puts $report "  $text" }
puts $report [format "%-26s %s" "drivers still over slew" $slew_left]
puts $report [format "%-26s %s" "endpoints under hold margin" $hold_left]
puts $report [format "%-26s %s" "run time (s)" [expr {[clock seconds] - $start}]]
if {[dict size $port_pins]} { puts $report [port_skew::line eco clk ss $port_pins] }
foreach text [timing_lines eco] { puts $report $text }
close $report

set handle [open $run_dir/9_eco.swaps w]
foreach {name master} $swaps { puts $handle "$name $master" }
close $handle
