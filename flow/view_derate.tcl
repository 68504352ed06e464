# -----------------------------------------------------------------------------
# view_derate.tcl : a timing view's constraints and arcs with the derates
# -----------------------------------------------------------------------------
# write_timing_model leaves set_timing_derate out: a partition view written
# with every derate at 1.0 was the same file, byte for byte, as one written from
# the SDC. Each input's setup and hold constraint is then short by the derate
# on its paths inside the design (late on the capturing clock and early on the
# data for hold, the reverse for setup). view_derate::apply takes each data
# input's worst setup and hold slack from a zero input delay at its own clock,
# with the SDC's derates and with every derate at 1.0, and adds the difference
# to that pin's constraints in the view, rise and fall alike.
#
# The design that reads the view derates each clock-to-output arc as one data
# arc of one cell, by its own set_timing_derate -cell_delay, so the arc's one
# table must serve its late and its early reading. The model's tables are
# taken at zero clock slew only, so each arc becomes a table of clock slew by
# load. Each output's late and early arrival, with this design's derates, is
# taken at clock slews of 0 to 80 ps and at every load of the model's table,
# rise and fall apart. Each value is then moved, the least distance, to where
# the reader's late reading is no earlier than the late arrival and its early
# reading no later than the early arrival. Where no value serves both, the
# bound named by keep is kept: late in the slow view, so that setup at the
# reader stays safe where it binds, and early in the typical and fast views,
# so that hold does. The other check then reads the shortfall on the safe side
# of its own margin, which the report line gives.
#
# Call it last in the session, after write_timing_model: it changes the port
# delays, loads and derates of the session. reader holds the reader's early
# and late cell derates, keep the bound that wins (early or late), and
# parasitics the command that annotates the session's parasitics. Returns the
# report line.

namespace eval view_derate {}

proc view_derate::port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# -----------------------------------------------------------------------------
# Tables of the view
# -----------------------------------------------------------------------------
# One entry a table to correct: its line, pin, related pin, kind (setup, hold,
# rise or fall), loads, values and the text around the values. Each pin's
# capacitance goes to view_derate::capacitances.
proc view_derate::tables {lines} {
  variable capacitances
  set capacitances {}
  set tables {}
  set pin ""
  set type ""
  set related ""
  set table ""
  set loads {}
  set header ""
  set index ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set type ""
      set related ""
      set table ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set type ""
      set related ""
      set table ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([^;\s]+)\s*;} $line -> capacitance]} {
      if {![string is double -strict $capacitance]} { error "view_derate: $pin has capacitance '$capacitance'" }
      dict set capacitances $pin $capacitance
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {$type in {setup_falling hold_falling falling_edge}} {
        error "view_derate: $pin has a $type arc, which is not corrected"
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table]} {
      set loads {}
      set header $number
      set index ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)\s*;\s*$} $line -> numbers]} {
      set loads [lmap value [split $numbers ,] { string trim $value }]
      set index $number
    } elseif {[regexp {^\s*index_[23]\s*\(} $line] && $type eq "rising_edge"} {
      error "view_derate: the $table table of $pin has more than one index"
    } elseif {[regexp {^\s*values\(} $line]} {
      set kind ""
      if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
        set kind [string map {_rising ""} $type]
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set kind [string map {cell_ ""} $table]
      }
      if {$kind ne ""} {
        if {![regexp {^(\s*values\(")([^"]*)("\)\s*;\s*)$} $line -> head numbers tail]} {
          error "view_derate: the $table table of $pin cannot be read: [string trim $line]"
        }
        set values [lmap value [split $numbers ,] { string trim $value }]
        foreach value [concat $values $loads] {
          if {![string is double -strict $value]} {
            error "view_derate: the $table table of $pin holds '$value'"
          }
        }
        if {$kind in {rise fall} && ($related eq "" || $index eq "" || [llength $loads] != [llength $values])} {
          error "view_derate: the $table table of $pin has [llength $values] values for [llength $loads] loads, related pin '$related'"
        }
        lappend tables [dict create line $number header $header index $index pin $pin related $related kind $kind \
          loads $loads values $values head $head tail $tail]
      }
    }
    incr number
  }
  return $tables
}

# Each output port loaded so that its pin capacitance in the view and the
# port's load add up to load
proc view_derate::load_ports {load ports} {
  variable capacitances
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $capacitances $name]} { error "view_derate: output $name has no capacitance in the view" }
    set_load [expr {max(0.0, $load - [dict get $capacitances $name])}] $port
  }
}

# -----------------------------------------------------------------------------
# Correction
# -----------------------------------------------------------------------------
proc view_derate::apply {lib_file macro_cells reader keep parasitics} {
  lassign $reader reader_early reader_late
  if {$keep ni {early late}} { error "view_derate: keep is '$keep', not early or late" }

  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    error "view_derate: $lib_file is not in ps and fF"
  }
  set lines [split $text "\n"]
  set tables [tables $lines]

  # Clock of each clock port
  set clocks {}
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
      dict lappend clocks [get_full_name $source] [get_name $clock]
    }
  }

  # Clock-to-output arcs by clock
  set outputs {}
  set loads {}
  foreach table $tables {
    if {[dict get $table kind] ni {rise fall}} { continue }
    set related [dict get $table related]
    if {![dict exists $clocks $related]} { error "view_derate: [dict get $table pin] is related to $related, which carries no clock" }
    if {[llength [dict get $clocks $related]] != 1} { error "view_derate: $related carries clocks [dict get $clocks $related]" }
    dict set outputs [lindex [dict get $clocks $related] 0] [dict get $table pin] 1
    foreach load [dict get $table loads] { dict set loads $load 1 }
  }
  if {![dict size $outputs]} { error "view_derate: $lib_file has no clock-to-output arc" }
  set ports [get_ports -filter "direction == output"]
  set arced [concat {*}[lmap clock [dict keys $outputs] { dict keys [dict get $outputs $clock] }]]
  foreach port $ports {
    if {[get_full_name $port] ni $arced} { error "view_derate: output [get_full_name $port] has no clock-to-output arc in $lib_file" }
  }

  # Output arrivals with the design's derates, at every clock slew and load of
  # the new tables. A zero output delay at the clock leaves every path to a pin
  # one required time, so the worst slack is the latest or earliest arrival.
  # A reader looks an arc up at the output pin's own capacitance in the view
  # plus its load, so each table load is measured as that much less load on
  # the port (on run r22's routed partition at SS, 2.2 fF on cout_data[53]).
  # The parasitics are read again after each change of load, since a load set
  # after them was not seen, or only in part (run r22's routed partition at
  # SS read scan_out[1] at 454.6 ps with 8 fF and with 1.44 fF, and 453.9 ps
  # with 8 fF set after a read with 1.44 fF). The clock ports go back to zero
  # slew after, as write_timing_model saw them with set_driving_cell left out.
  set slews {0 20 40 80}
  unset_output_delay $ports
  dict for {clock names} $outputs {
    set_output_delay 0 -clock [get_clocks $clock] -add_delay [get_ports [dict keys $names]]
  }
  set clock_ports [get_ports [dict keys $clocks]]
  set loads [lsort -real [dict keys $loads]]
  set arrivals {}
  foreach load $loads {
    load_ports $load $ports
    uplevel #0 $parasitics
    foreach slew $slews {
      set_input_transition $slew $clock_ports
      dict for {clock names} $outputs {
        set targets [get_ports [dict keys $names]]
        foreach transition {rise fall} {
          foreach delay {max min} {
            foreach path [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to $targets -path_delay $delay \
                -group_path_count [expr {2 * [llength $targets]}] -endpoint_path_count 1] {
              set point [lindex [get_property $path points] end]
              dict set arrivals [get_full_name [get_property $path endpoint]] $transition $delay $slew $load \
                [get_property $point arrival]
            }
          }
        }
        foreach name [dict keys $names] {
          foreach transition {rise fall} {
            foreach delay {max min} {
              if {![dict exists $arrivals $name $transition $delay $slew $load]} {
                error "view_derate: output $name has no $delay $transition path from $clock"
              }
            }
          }
        }
      }
    }
  }
  set_input_transition 0 $clock_ports

  # Inputs: a zero delay at the clock that its paths start from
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
  dict for {clock inputs} $by_clock {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    set data_inputs [concat $data_inputs $inputs]
  }
  if {![llength $data_inputs]} { error "view_derate: no timed data input" }

  set derated [port_slacks $data_inputs]
  foreach kind {-early -late} {
    foreach object {-cell_delay -net_delay} { set_timing_derate $kind 1.0 $object }
    if {[llength $macro_cells]} { set_timing_derate $kind 1.0 -cell_delay $macro_cells }
  }
  set plain [port_slacks $data_inputs]

  # Input correction in ps by pin and check: the plain slack less the derated one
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

  # New values of each table. The arcs become tables of clock slew by load,
  # whose loads and rows are the model's.
  set constraints 0
  set arcs 0
  set largest {setup 0.0 hold 0.0 later 0.0 earlier 0.0 short 0.0}
  set conflicts 0
  set template clock_slew_by_load
  foreach table $tables {
    set pin  [dict get $table pin]
    set kind [dict get $table kind]
    if {$kind in {setup hold}} {
      if {![dict exists $corrections $pin $kind]} { continue }
      set delta [dict get $corrections $pin $kind]
      set values [lmap value [dict get $table values] { format %.5f [expr {$value + $delta}] }]
      lset lines [dict get $table line] "[dict get $table head][join $values ,][dict get $table tail]"
      incr constraints
      if {$delta > [dict get $largest $kind]} { dict set largest $kind $delta }
      continue
    }

    set changed 0
    set rows {}
    foreach slew $slews {
      set row {}
      foreach value [dict get $table values] load [dict get $table loads] {
        set late  [dict get $arrivals $pin $kind max $slew $load]
        set early [dict get $arrivals $pin $kind min $slew $load]
        set late_bound  [expr {$late / $reader_late}]
        set early_bound [expr {$early / $reader_early}]
        if {$keep eq "early"} {
          set new [expr {min(max($value, $late_bound), $early_bound)}]
        } else {
          set new [expr {max(min($value, $early_bound), $late_bound)}]
        }
        if {$early_bound < $late_bound} {
          incr conflicts
          if {$keep eq "early"} {
            set short [expr {$late - $reader_late * $new}]
          } else {
            set short [expr {$reader_early * $new - $early}]
          }
          dict set largest short [expr {max([dict get $largest short], $short)}]
        }
        if {$slew == 0} {
          dict set largest later   [expr {max([dict get $largest later], $new - $value)}]
          dict set largest earlier [expr {max([dict get $largest earlier], $value - $new)}]
        }
        if {[format %.5f $new] ne [format %.5f $value]} { set changed 1 }
        lappend row [format %.5f $new]
      }
      lappend rows "\"[join $row ,]\""
    }
    incr arcs $changed

    set indent [lindex [regexp -inline {^\s*} [lindex $lines [dict get $table index]]] 0]
    set header [lindex $lines [dict get $table header]]
    lset lines [dict get $table header] [regsub {\(\s*\w+\s*\)} $header "($template)"]
    lset lines [dict get $table index] \
      "${indent}index_1(\"[join [lmap slew $slews { format %.5f $slew }] {, }]\");\n${indent}index_2(\"[join [dict get $table loads] {, }]\");"
    lset lines [dict get $table line] "${indent}values([join $rows ", \\\n$indent       "]);"
  }
  if {!$constraints} { error "view_derate: no setup or hold constraint of $lib_file took its derate" }
  if {!$arcs} { error "view_derate: no clock-to-output table of $lib_file changed" }

  # Template of the new arc tables, ahead of the cell
  set cell [lsearch -regexp $lines {^\s*cell\s*\(}]
  if {$cell < 0} { error "view_derate: $lib_file has no cell" }
  set lines [linsert $lines $cell \
    "  lu_table_template($template) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[join [lmap slew $slews { format %.5f $slew }] {, }]\");" \
    "    index_2(\"[join $loads {, }]\");" \
    "  \}"]

  set handle [open $lib_file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  set output_count [llength $arced]
  return [format "view_derate: %d constraint tables of %d inputs (%s) take the derates, largest %.1f ps setup and %.1f ps hold\nview_derate: %d clock-to-output tables of %d outputs changed for a reader's derate of %.2f early and %.2f late, largest %.1f ps later and %.1f ps earlier; %d values kept at the %s bound, %s read up to %.1f ps %s" \
    $constraints [dict size $corrections] [join [lmap {clock inputs} $by_clock {format "%s %d" $clock [llength $inputs]}] ", "] \
    [dict get $largest setup] [dict get $largest hold] \
    $arcs $output_count $reader_early $reader_late [dict get $largest later] [dict get $largest earlier] \
    $conflicts $keep [expr {$keep eq "early" ? "setup" : "hold"}] [dict get $largest short] \
    [expr {$keep eq "early" ? "early" : "late"}]]
}
