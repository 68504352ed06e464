# -----------------------------------------------------------------------------
# handoff.tcl : hand-off abstract, timing views and constraints
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir $::env(RUN_DIR)
set design  $::env(DESIGN)
set view    $::env(VIEW)
set db_dir  $::env(DB_DIR)
set_thread_count $::env(THREADS)

proc um {value} { return [ord::dbu_to_microns $value] }

# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------
# Rectangles that cover a rectilinear outline: each band between two vertex
# heights is cut at the vertical edges that cross it, and a rectangle grows
# upward while the bands above keep its extent.
proc outline_rectangles {polygon} {
  set points [$polygon getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
  }
  if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
  set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]

  set rectangles {}
  set growing {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach a $corners b [concat [lrange $corners 1 end] [list [lindex $corners 0]]] {
      lassign $a ax ay
      lassign $b bx by
      if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} { lappend crossings $ax }
    }
    set extents [lmap {left right} [lsort -integer $crossings] { list $left $right }]
    dict for {extent bottom} $growing {
      if {$extent ni $extents} {
        lappend rectangles [list [lindex $extent 0] $bottom [lindex $extent 1] $low]
        dict unset growing $extent
      }
    }
    foreach extent $extents {
      if {![dict exists $growing $extent]} { dict set growing $extent $low }
    }
  }
  dict for {extent bottom} $growing {
    lappend rectangles [list [lindex $extent 0] $bottom [lindex $extent 1] [lindex $heights end]]
  }
  return $rectangles
}

if {$view eq "lef"} {
  read_db $db_dir/final.odb
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  # The grid gives each supply net only slivers at the die edge where its
  # straps end, so the straps on the supply layers become the pins, which
  # the chip's bumps and grid can land on anywhere along them.
  set supply_layers $::env(SUPPLY_PIN_LAYERS)
  foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    set net  [$block findNet $name]
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} { continue }
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
    if {$count == 0} { error "handoff: $name has no strap on $supply_layers" }
    $pin setPlacementStatus FIRM
    puts "supply pin     $name, $count straps on $supply_layers"
  }

  set raw $run_dir/$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # write_abstract_lef obstructs each occupied layer over the bounding box,
  # which would cover the notch, so every such rectangle is replaced by the
  # rectangles of the outline. Layers above the top supply layer carry
  # nothing of the level and stay free for the chip's bump vias.
  set die   [$block getDieArea]
  set whole [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { um $value }]
  set top_level [tcl::mathfunc::max {*}[lmap name $supply_layers { [$tech findLayer $name] getNumber }]]
  set pieces {}
  foreach rectangle [outline_rectangles [$block getDieAreaPolygon]] {
    lassign $rectangle x0 y0 x1 y1
    lappend pieces [format "     RECT  %.3f %.3f %.3f %.3f ;" [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  set input  [open $raw r]
  set output [open $run_dir/$design.lef w]
  set in_obstruction 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && [string trim $line] eq "END"} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
      set dropped [expr {[[$tech findLayer $layer_name] getNumber] > $top_level}]
      if {$dropped} { continue }
    }
    if {$in_obstruction && [regexp {^\s*RECT\s+(.*) ;} $line -> corners]} {
      foreach value $corners expected $whole {
        if {abs($value - $expected) > 1e-6} { error "handoff: obstruction other than the bounding box: $line" }
      }
      if {!$dropped} { puts $output [join $pieces \n] }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $raw
  puts "outline       [llength $pieces] rectangles"
  exit
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------
# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output. As for the partition's views, the SDC is read with
# set_driving_cell left out, which write_timing_model would add to every arc.
if {$view in {ss tt ff}} {
  set corner [string toupper $view]
  foreach lib [set LIB_$corner] { read_liberty $lib }
  if {[info exists ::env(BLOCK_LIBS_$corner)]} { read_liberty $::env(BLOCK_LIBS_$corner) }
  read_db $db_dir/final.odb
  set parasitics [list read_spef $db_dir/final.spef]
  {*}$parasitics

  rename set_driving_cell set_driving_cell_ignored
  proc set_driving_cell {args} {}
  set ::scan_free 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ${design}_$view -cell_name $design $run_dir/${design}_$view.lib
  # Constraints and arcs take the top's derates, partition views included.
  # The chip is taken to derate the tile's arcs by the 5% that the tile's own
  # sign-off applies to every cell.
  source flow/view_derate.tcl
  puts [view_derate::apply $run_dir/${design}_$view.lib [get_lib_cells -quiet {*/fakeregfile* */fakeram*}] {0.95 1.05} \
    [expr {$view eq "ss" ? "late" : "early"}] $parasitics]
  exit
}

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------
# The mode files take their port delays from the registers nearest the mean
# clock arrival, which signoff's sdc.tcl finds on the routed database. Each
# is read here as sign-off reads it, and written out again with those
# registers named, so that it reads without that file.
if {$view eq "sdc"} {
  define_corners ss ff
  foreach lib $LIB_SS { read_liberty -corner ss $lib }
  foreach lib $LIB_FF { read_liberty -corner ff $lib }
  if {[info exists ::env(BLOCK_LIBS_SS)]} {
    read_liberty -corner ss $::env(BLOCK_LIBS_SS)
    read_liberty -corner ff $::env(BLOCK_LIBS_FF)
  }
  read_db $db_dir/final.odb
  read_spef -corner ss $db_dir/final.spef
  read_spef -corner ff $db_dir/final.spef
  set ::clock_tree_built 1

  set mode $::env(MODE)
  read_sdc constraints/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 3 $run_dir/${design}_${mode}_resolved.sdc
  exit
}

error "handoff: unknown VIEW $view"
