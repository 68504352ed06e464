# -----------------------------------------------------------------------------
# eco_resize.tcl : drivers over the slew limit resized on the routed database
# -----------------------------------------------------------------------------
# Run as a session of its own on the routed database (9_eco_resize), this
# script extracts the routed wires and times them at SS; the driver of each
# pin over its slew limit takes the next drive strength of the same function
# and Vt (NAND2x1 -> NAND2x1p5 or NAND2x2, with the same pins), written to
# 9_eco_resize.swaps. The extraction stays out of the reroute's session, since
# it rewrites the routed wires' order: after it, the detailed router found 1,878
# nets broken and 245,550 violations. eco_route.tcl sources this file for
# eco_resize::apply, which makes the swaps, and eco.tcl for the list of slew
# violators' drivers. Every other cell is locked while the placement is
# legalized, so only the resized cells move, by a fraction of a micron. The
# nets on the resized cells' pins lose their wires and keep the guides of the
# route stage, which still cover the moved pins; the caller routes them again
# in detail. An incremental global route here, in a session that had not
# routed globally, left the detailed router 650,163 violations to start from.

namespace eval eco_resize {}

# Drive strength in the cell name: xp33 0.33, x1 1, x1p5 1.5, x12f 12
proc eco_resize::drive_of {name} {
  if {![regexp {^(.+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive variant vt]} {
    return ""
  }
  if {[string index $drive 0] eq "p"} { set drive "0$drive" }
  return [list $base [string map {p .} $drive] $vt]
}

proc eco_resize::pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend names [$mterm getName] }
  }
  return [lsort $names]
}

# The larger masters of the same function, Vt and pins, smallest drive first
proc eco_resize::larger_drives {master} {
  set own [drive_of [$master getName]]
  if {$own eq ""} { return {} }
  lassign $own base drive vt
  set pins [pin_names $master]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [drive_of [$candidate getName]]
      if {$other eq ""} { continue }
      lassign $other other_base other_drive other_vt
      if {$other_base ne $base || $other_vt ne $vt || $other_drive <= $drive} { continue }
      if {[pin_names $candidate] ne $pins} { continue }
      lappend found [list $other_drive $candidate]
    }
  }
  set masters {}
  foreach pair [lsort -real -index 0 $found] { lappend masters [lindex $pair 1] }
  return $masters
}

# Pins over a slew or capacitance limit: {pin slew_or_cap limit kind}
proc eco_resize::violators {} {
  set found {}
  foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $option -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> name limit value]} {
        lappend found [list $name $value $limit $kind]
      }
    }
  }
  return $found
}

# Drivers of the pins over their slew limit, as a dict from the driving
# instance's full name to {pin slew limit}. The ECO's Vt swap (eco.tcl) and the
# drive resize both read the violators from here.
proc eco_resize::slew_drivers {} {
  set drivers {}
  foreach violator [violators] {
    lassign $violator name value limit kind
    if {$kind ne "slew"} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [list $name $value $limit]
    }
  }
  return $drivers
}

# Output capacitance limit of one cell in its SS view, in fF, or "" where the
# view gives none. Only the Liberty files of the cells asked for are read, each
# once; the limit is the first max_capacitance in the cell's group, its output
# pin's.
proc eco_resize::cap_limit {cell_name} {
  variable lib_text
  set lib_cell [lindex [get_lib_cells -quiet */$cell_name] 0]
  if {$lib_cell eq ""} { return "" }
  set file [get_property [get_property $lib_cell library] filename]
  if {![info exists lib_text($file)]} {
    if {[string match *.gz $file]} {
      set lib_text($file) [exec zcat $file]
    } else {
      set handle [open $file]
      set lib_text($file) [read $handle]
      close $handle
    }
  }
  set text $lib_text($file)
  set name [string map {. \\.} $cell_name]
  if {![regexp -indices "cell\\s*\\(\\s*\"?${name}\"?\\s*\\)" $text found]} {
    error "eco_resize: $cell_name not found in $file"
  }
  set from [lindex $found 1]
  set rest [string range $text $from end]
  if {[regexp -indices {\n\s*cell\s*\(} $rest next]} {
    set rest [string range $rest 0 [lindex $next 0]]
  }
  if {![regexp {max_capacitance\s*:\s*([\d.]+)} $rest -> value]} { return "" }
  return $value
}

# Largest total capacitance of a net in fF, as report_net gives it
proc eco_resize::net_load {net_name} {
  sta::redirect_string_begin
  report_net $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*[\d.]+-([\d.]+)} $text -> load]} {
    error "eco_resize: no total capacitance for $net_name"
  }
  return $load
}

# Whether any violator lies on a pin of the net
proc eco_resize::net_clear {net_pins} {
  foreach violator [violators] {
    if {[lindex $violator 0] in $net_pins} { return 0 }
  }
  return 1
}

# Standalone session: find the swaps
if {[info exists ::env(ECO_RESIZE_FIND)]} {
  source flow/libs.tcl
  set run_dir $::env(RUN_DIR)
  read_db $run_dir/8_route.odb
  set block [ord::get_db_block]
  define_corners ss
  foreach lib $LIB_SS { read_liberty -corner ss $lib }
  if {[info exists ::env(BLOCK_LIBS_SS)]} { read_liberty -corner ss $::env(BLOCK_LIBS_SS) }
  set ::scan_free 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $run_dir/9_eco_resize.spef
  read_spef -corner ss $run_dir/9_eco_resize.spef

  # Pins over their slew limit, as the ECO reads them
  set drivers {}
  dict for {name where} [eco_resize::slew_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict set drivers [$inst getName] $where }
  }
  if {![dict size $drivers]} {
    puts "eco_resize: no pin over its slew limit at SS"
  }

  # Each driver takes the smallest larger drive that leaves no pin of its net
  # over a slew or capacitance limit: NAND2x1p5, the next after NAND2x1, allows
  # 23.04 fF where NAND2x1 allows 46.08, and took the slew pin of run r16 over
  # that limit instead (25.4 fF).
  set swaps {}
  set lines {}
  dict for {name where} $drivers {
    set inst [$block findInst $name]
    set old  [$inst getMaster]
    set cell [get_cells $name]
    lassign $where pin slew limit
    set net_pins {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
        lappend net_pins [get_full_name $net_pin]
      }
    }
    # The rerouted net's wire can come out longer, so the load must stay within
    # nine tenths of the new cell's limit.
    set out_net [get_full_name [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]]
    set load [eco_resize::net_load $out_net]
    set chosen ""
    foreach candidate [eco_resize::larger_drives $old] {
      set lib_cell [lindex [get_lib_cells -quiet */[$candidate getName]] 0]
      if {$lib_cell eq ""} { continue }
      set cap_limit [eco_resize::cap_limit [$candidate getName]]
      if {$cap_limit eq "" || $load > 0.9 * $cap_limit} { continue }
      replace_cell $cell $lib_cell
      if {[eco_resize::net_clear $net_pins]} { set chosen $candidate; break }
    }
    if {$chosen eq ""} {
      replace_cell $cell [lindex [get_lib_cells */[$old getName]] 0]
      lappend lines [format "%s (%s): no larger drive clears %s at %.1f ps against %.1f" $name [$old getName] $pin $slew $limit]
      continue
    }
    lappend swaps [list $inst $old $chosen $pin $slew $limit]
    lappend lines [format "%s: load %.1f fF, %s allows %.1f" $name $load [$chosen getName] \
      [eco_resize::cap_limit [$chosen getName]]]
  }

  set handle [open $run_dir/9_eco_resize.swaps w]
  foreach swap $swaps {
    lassign $swap inst old new pin slew limit
    puts $handle [list [$inst getName] [$old getName] [$new getName] $pin $slew $limit]
  }
  close $handle
  set handle [open $run_dir/9_eco_resize.rpt w]
  foreach line $lines { puts $handle $line }
  close $handle
  puts "eco_resize: [llength $swaps] drivers to resize"
  exit
}

# Apply the swaps in the reroute's session. Returns {report_lines net_names
# resized_count instance_names}.
proc eco_resize::apply {run_dir} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  set lines {}
  set handle [open $run_dir/9_eco_resize.rpt]
  while {[gets $handle line] >= 0} { lappend lines $line }
  close $handle
  set handle [open $run_dir/9_eco_resize.swaps]
  while {[gets $handle line] >= 0} {
    lassign $line name old_name new_name pin slew limit
    set inst [$block findInst $name]
    set new [$db findMaster $new_name]
    if {$inst eq "NULL" || $new eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
      error "eco_resize: cannot swap $name from $old_name to $new_name"
    }
    lappend swaps [list $inst [$inst getMaster] $new $pin $slew $limit]
  }
  close $handle
  if {![llength $swaps]} { return [list $lines {} 0 {}] }

  # Every cell but the resized ones is locked while the placement is made legal
  set statuses {}
  set moving {}
  foreach swap $swaps { dict set moving [[lindex $swap 0] getName] 1 }
  # The legalizer turns mirrored cells back to their row's orientation, locked
  # or not (with it, the detailed router met 245,550 violations half-way), so
  # every other cell's place and orientation are put back after it; a mirror
  # keeps a cell's box, so the placement stays legal.
  set places {}
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]]} { continue }
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  foreach swap $swaps {
    lassign $swap inst old new
    $inst swapMaster $new
  }
  detailed_placement
  foreach name [dict keys $statuses] { [$block findInst $name] setPlacementStatus PLACED }
  set restored 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    lassign $place location orient
    if {[$inst getOrient] ne $orient || [$inst getLocation] ne $location} {
      set status [$inst getPlacementStatus]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      incr restored
    }
  }
  puts "eco_resize: $restored cells put back to their place and orientation after the legalizer"
  check_placement

  set nets {}
  foreach swap $swaps {
    lassign $swap inst old new pin slew limit
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set nets [$net getName] 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    lappend lines [format "%s %s -> %s for %s at %.1f ps against %.1f (SS, extracted)" \
      [$inst getName] [$old getName] [$new getName] $pin $slew $limit]
  }
  global_connect
  foreach line $lines { puts "eco_resize: $line" }
  set names {}
  foreach swap $swaps { lappend names [[lindex $swap 0] getName] }
  return [list $lines [dict keys $nets] [llength $swaps] $names]
}
