# -----------------------------------------------------------------------------
# ir_pins.tcl : supply grid and supply pins of the top
# -----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set db_file  [setting DB ""]
set out_file [setting OUT ""]
set nets     [setting NETS {VDD VSS}]
set_thread_count [setting THREADS 4]

if {$out_file eq ""} { error "ir_pins: OUT is not set" }
if {$db_file eq "" || ![file readable $db_file]} { error "ir_pins: database '$db_file' cannot be read" }
read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL" || [$block getName] ne "xbar_tile"} { error "ir_pins: $db_file holds no xbar_tile" }

set out [open $out_file w]
puts $out "dbu [$block getDbUnitsPerMicron]"

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# Routing layers carry ohm a square, cut layers ohm a cut.
foreach layer [$tech getLayers] {
  switch -- [$layer getType] {
    ROUTING { puts $out "layer [$layer getName] [$layer getResistance]" }
    CUT     {
      set lower [$layer getLowerLayer]
      set upper [$layer getUpperLayer]
      if {$lower eq "NULL" || $upper eq "NULL"} { continue }
      if {[$lower getType] ne "ROUTING" || [$upper getType] ne "ROUTING"} { continue }
      puts $out "cut [$layer getName] [$lower getName] [$upper getName] [$layer getResistance]"
    }
  }
}

# -----------------------------------------------------------------------------
# Special wires and vias
# -----------------------------------------------------------------------------
# A via is written as its array of cuts: the cuts' box, rows and columns.
proc via_cuts {definition} {
  global via_cache
  set name [$definition getName]
  if {[info exists via_cache($name)]} { return $via_cache($name) }
  set boxes {}
  set xs {}
  set ys {}
  set cut_layer ""
  foreach box [$definition getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} { continue }
    set cut_layer [$layer getName]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {$cut_layer eq ""} { error "ir_pins: via $name has no cut" }
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  set rows [llength [lsort -unique -integer $ys]]
  set cols [llength [lsort -unique -integer $xs]]
  if {$rows * $cols != [llength $boxes]} {
    error "ir_pins: via $name has [llength $boxes] cuts, not an array of $rows x $cols"
  }
  set via_cache($name) [list $cut_layer $x0 $y0 $x1 $y1 $rows $cols]
  return $via_cache($name)
}

foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "ir_pins: no net $net_name" }
  if {[$net getWire] ne "NULL"} { puts "note  $net_name has routed wires besides its special wires; they are left out" }
  set wires 0
  set vias  0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr wires
        continue
      }
      set definition [$box getBlockVia]
      if {$definition eq "NULL"} { set definition [$box getTechVia] }
      lassign [via_cuts $definition] cut_layer x0 y0 x1 y1 rows cols
      lassign [$box getViaXY] x y
      puts $out "via $net_name $cut_layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $rows $cols"
      incr vias
    }
  }
  puts "ir_pins: $net_name $wires wires, $vias vias"
}

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------
# A cell's supply pin is taken as its box, a block's as each of its shapes,
# placed by the instance's orientation.
proc place_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch -- [$inst getOrient] {
    R0    { }
    MY    { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    MX    { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    R180  {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { error "ir_pins: [$inst getName] is placed [$inst getOrient]" }
  }
  lassign [$inst getLocation] dx dy
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Fill draws no current
set counts {cell 0 block 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set kind [expr {[$master isBlock] ? "block" : "cell"}]
  set box [$inst getBBox]
  puts $out "inst [$inst getName] [$master getName] $kind [$inst getOrient]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  dict incr counts $kind
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $nets} { continue }
    if {$kind eq "cell"} {
      set box [$iterm getBBox]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      puts $out "pin [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} { continue }
        puts $out "pin [$net getName] [$layer getName] [join [place_box $inst $box]]"
      }
    }
  }
}
close $out
puts "ir_pins: [dict get $counts cell] cells and [dict get $counts block] blocks in $out_file"
