# -----------------------------------------------------------------------------
# view_derate.tcl : a timing view's input constraints with the design's derates
# -----------------------------------------------------------------------------
# write_timing_model leaves set_timing_derate out: a partition view written
# with every derate at 1.0 was the same file, byte for byte, as one written from
# the SDC. Each input's setup and hold constraint is then short by the derate
# on its paths inside the design (late on the capturing clock and early on the
# data for hold, the reverse for setup). view_derate::apply takes each data
# input's worst setup and hold slack from a zero input delay at its own clock,
# with the SDC's derates and with every derate at 1.0, and adds the difference
# to that pin's constraints in the view, rise and fall alike. The
# clock-to-output arcs keep the model's one table; flat timing, or the
# integrator's own timing with the design's netlist and parasitics, judges
# those paths with their derates. The partition's views (abstract.tcl) take the
# same correction in the same steps, written there for the partition's one
# clock.
#
# Call it last in the session, after write_timing_model: it changes the input
# delays and derates of the session. Returns the report line.

namespace eval view_derate {}

proc view_derate::port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

proc view_derate::apply {lib_file macro_cells} {
  # Clock sources are left out; every other input takes a zero delay at the
  # clock that its paths start from.
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set sources [get_full_name $source] 1 }
  }
  set by_clock {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[dict exists $sources $name]} { continue }
    set clock ""
    foreach delay {min max} {
      set path [lindex [find_timing_paths -from $port -path_delay $delay -group_path_count 1] 0]
      if {$path ne ""} {
        set start_clock [get_property $path startpoint_clock]
        if {$start_clock ne ""} { set clock [get_name $start_clock]; break }
      }
    }
    if {$clock ne ""} { dict lappend by_clock $clock $port }
  }
  set data_inputs {}
  dict for {clock ports} $by_clock {
    set_input_delay 0 -clock [get_clocks $clock] $ports
    set data_inputs [concat $data_inputs $ports]
  }
  if {![llength $data_inputs]} { error "view_derate: no timed data input" }

  set derated [port_slacks $data_inputs]
  foreach kind {-early -late} {
    foreach object {-cell_delay -net_delay} { set_timing_derate $kind 1.0 $object }
    if {[llength $macro_cells]} { set_timing_derate $kind 1.0 -cell_delay $macro_cells }
  }
  set plain [port_slacks $data_inputs]

  # Correction in ps by pin and check: the plain slack less the derated one
  set corrections {}
  dict for {name pair} $derated {
    lassign $pair setup_derated hold_derated
    lassign [dict get $plain $name] setup_plain hold_plain
    foreach {check with without} [list setup $setup_derated $setup_plain hold $hold_derated $hold_plain] {
      if {[string is double -strict $with] && [string is double -strict $without] \
          && abs($with) < 1e20 && abs($without) < 1e20} {
        dict set corrections $name $check [expr {$without - $with}]
      }
    }
  }

  # The view's text, with the corrections added to each constraint's values
  set handle [open $lib_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set check ""
  set changed 0
  set largest {setup 0.0 hold 0.0}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising} $line -> check]} {
    } elseif {[regexp {timing_type\s*:} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      if {[dict exists $corrections $pin $check]} {
        set delta [dict get $corrections $pin $check]
        set values {}
        foreach value [split $numbers ,] {
          lappend values [format %.5f [expr {[string trim $value] + $delta}]]
        }
        set line "$head[join $values ,]$tail"
        incr changed
        if {$delta > [dict get $largest $check]} { dict set largest $check $delta }
      }
    }
    lappend out $line
  }
  if {!$changed} { error "view_derate: no setup or hold constraint of $lib_file took its derate" }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return [format "view_derate: %d constraint tables of %d inputs (%s) take the derates, largest %.1f ps setup and %.1f ps hold" \
    $changed [dict size $corrections] [join [lmap {clock ports} $by_clock {format "%s %d" $clock [llength $ports]}] ", "] \
    [dict get $largest setup] [dict get $largest hold]]
}
