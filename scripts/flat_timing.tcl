# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of top and partitions in sta
# -----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner_name [string toupper [setting CORNER SS]]
set mode       [setting MODE func]
set out_dir    [setting OUT build/flat/[string tolower $corner_name]_$mode]
set develop    [expr {[setting FLAT_DEV 0] eq "1"}]
set root       [file normalize [file join [file dirname [info script]] ..]]
set bank_count 8
set failures   {}

proc fail {message} {
  global failures
  puts "FAIL  $message"
  lappend failures $message
}
proc finish {} {
  global failures summary
  set verdict [expr {[llength $failures] ? "flat_timing: [llength $failures] failures" : "flat_timing: pass"}]
  puts $verdict
  if {[info exists summary]} {
    puts $summary $verdict
    close $summary
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
if {$corner_name ni {SS TT FF}} { fail "CORNER is '$corner_name', not SS, TT or FF" }
set sdc_file $root/constraints/xbar_tile_$mode.sdc
if {$mode ni {func shift}} { fail "MODE is '$mode', not func or shift" }

# The top's SPEF may be left out only in a development run, whose figures are
# then not flat timing with extracted parasitics.
set inputs [list TOP_V [setting TOP_V] BANK_V [setting BANK_V] BANK_SPEF [setting BANK_SPEF] SDC $sdc_file]
set top_spef [setting TOP_SPEF]
if {!$develop || $top_spef ne ""} { lappend inputs TOP_SPEF $top_spef }
foreach {name path} $inputs {
  if {$path eq "" || ![file readable $path]} { fail "$name '$path' cannot be read" }
}
if {[llength $failures]} { finish }

file mkdir $out_dir
set summary [open $out_dir/summary.rpt w]
proc line {text} {
  global summary
  puts $text
  puts $summary $text
}
line "flat timing of xbar_tile, corner $corner_name, mode $mode"
if {$develop && $top_spef eq ""} {
  line "DEVELOPMENT RUN: the top's nets have no parasitics, so these figures are not a flat-timing result"
}
foreach {name path} $inputs { line [format "%-10s %s" $name $path] }
line "setup is judged at SS, hold at SS, TT and FF"

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
source $root/flow/libs.tcl
foreach lib [set LIB_$corner_name] { read_liberty $lib }

# The partition goes in as a module, so no timing view of it is read.
read_verilog $::env(BANK_V)
read_verilog $::env(TOP_V)
if {![link_design xbar_tile]} {
  fail "xbar_tile does not link"
  finish
}
set banks {}
for {set i 0} {$i < $bank_count} {incr i} {
  set inst [sta::find_instance u_bank$i]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "xbar_tile has no instance u_bank$i"
  } elseif {[$inst is_leaf] || [[$inst cell] name] ne "xbar_bank"} {
    fail "u_bank$i is a leaf cell [[$inst cell] name], not the xbar_bank module"
  } else {
    lappend banks u_bank$i
  }
}
if {[llength $failures]} { finish }

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
set start [clock seconds]
if {$top_spef ne ""} { read_spef $top_spef }
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }
line "parasitics read in [expr {[clock seconds] - $start}] s"

# A driver counts only when its net has a load, since the flow's dummy clock
# loads and unused outputs have no net in the SPEF. Without the top's SPEF every
# net across a partition's edge is partly annotated, so a development run
# judges only the drivers inside the partitions that have no parasitics at all.
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return 1 }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach text [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $text -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partially annotated"}]
    continue
  }
  set name [string trim $text]
  if {$name eq "" || $section eq ""} { continue }
  if {$develop && $top_spef eq "" && ($section ne "unannotated" || ![regexp {^u_bank\d+/} $name])} { continue }
  if {[loaded $name]} { dict lappend unannotated $section $name }
}
set report [open $out_dir/annotation.rpt w]
puts $report $annotation
close $report
foreach section {unannotated "partially annotated"} {
  if {![dict exists $unannotated $section]} { continue }
  set names [dict get $unannotated $section]
  fail "[llength $names] loaded drivers $section, for example [lrange $names 0 4] (annotation.rpt)"
}
if {[dict size $unannotated]} { finish }
line "every loaded driver annotated"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Clocks are propagated through both trees, and port delays count from the
# mean arrival over the registers of both levels.
set ::clock_tree_built 1
read_sdc $sdc_file

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in shift. The tester clock passes every
# gate there, so SE is held at 0 instead and the enable is timed as well.
set gate_pins {}
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [[$inst cell] name]]} { lappend gate_pins [$inst find_pin SE] }
}
if {[llength $gate_pins]} { set_case_analysis 0 $gate_pins }
line "[llength $gate_pins] clock gates with SE held at 0"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Setup is signed off at SS and hold at SS, TT and FF.
line ""
foreach {check delay} {setup max hold min} {
  set start [clock seconds]
  set wns 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  set text [format "%-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %6d  (%d s)" \
    $check $wns $tns $failing [expr {[clock seconds] - $start}]]
  line $text
  if {$wns == 1e30} {
    fail "$check: no constrained path"
  } elseif {$wns < 0 && ($check eq "hold" || $corner_name eq "SS")} {
    fail "$check at $corner_name in $mode: $text"
  }

  set worst [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] 0 9]
  line "  10 worst $check paths:"
  foreach path $worst {
    line [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $out_dir/${check}_paths.rpt
}

# -----------------------------------------------------------------------------
# Clock arrival by level
# -----------------------------------------------------------------------------
# Register clock pins as sign-off counts them, SRAM clock pins left out
set latencies [::clock_arrival::latencies $MACROS]
set registers {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    set level [expr {[regexp {^u_bank\d+/} $name] ? "partition" : "top"}]
    dict set registers $name [list $clock $level [expr {1e12 * [lindex [dict values $corners] 0]}]]
  }
}

set untimed {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[$cell name] in $MACROS || [string match ICG* [$cell name]]} { continue }
  if {![dict exists $registers [get_full_name [$pin instance]]]} { lappend untimed [get_full_name $pin] }
}
if {[llength $untimed]} {
  fail "[llength $untimed] register clock pins without a clock arrival, for example [lrange $untimed 0 4]"
}

proc spread {label values} {
  if {![llength $values]} { return [format "  %-26s no registers" $label] }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "  %-26s mean %7.1f ps  min %7.1f ps  max %7.1f ps  skew %6.1f ps  registers %d" $label \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}] [llength $values]
}

proc arrivals {names clock level} {
  global registers
  set values {}
  foreach name $names {
    lassign [dict get $registers $name] own_clock own_level time
    if {$own_clock eq $clock && ($level eq "" || $level eq $own_level)} { lappend values $time }
  }
  return $values
}

line ""
line "clock arrival at the registers"
set clocks [lsort -unique [lmap {name entry} $registers {lindex $entry 0}]]
foreach clock $clocks {
  line "$clock"
  foreach level {top partition} {
    line [spread $level [arrivals [dict keys $registers] $clock $level]]
  }
  if {$clock eq "clk"} {
    foreach bank $banks {
      line [spread $bank [arrivals [lsearch -all -inline -glob [dict keys $registers] $bank/*] $clock ""]]
    }
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------
# Registers whose data input a top-level input reaches, or whose output reaches
# a top-level output, through wires and combinational cells only. Ports held by
# case analysis and clock ports start no trace.
proc trace {pin direction} {
  global registers
  set found {}
  set queue [$pin vertices]
  set seen {}
  while {[llength $queue]} {
    set vertex [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $vertex]} { continue }
    dict set seen $vertex 1
    set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {[$edge is_disabled_constant]} { continue }
      if {$direction eq "backward" && $role in {"Reg Clk to Q" "Latch En to Q"}} {
        set name [get_full_name [[$edge from_pin] instance]]
        if {[dict exists $registers $name]} { dict set found $name 1 }
        continue
      }
      if {$role ni {wire combinational}} { continue }
      if {$direction eq "forward"} {
        set next [$edge to_pin]
        set name [get_full_name [$next instance]]
        if {[dict exists $registers $name]} {
          dict set found $name 1
          continue
        }
        lappend queue [$edge to]
      } else {
        lappend queue [$edge from]
      }
    }
    $edges finish
  }
  return [dict keys $found]
}

set port_registers {}
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::is_clock $pin]} { continue }
  foreach name [trace $pin forward] { dict set port_registers $name 1 }
}
foreach port [all_outputs] {
  set pin [sta::find_pin [get_full_name $port]]
  foreach name [trace $pin backward] { dict set port_registers $name 1 }
}

line ""
line "port registers (skew is across both levels)"
foreach clock $clocks {
  set names [dict keys $port_registers]
  line "$clock"
  line [spread "both levels" [arrivals $names $clock ""]]
  foreach level {top partition} {
    line [spread $level [arrivals $names $clock $level]]
  }
}
set report [open $out_dir/port_registers.rpt w]
foreach name [lsort -dictionary [dict keys $port_registers]] {
  lassign [dict get $registers $name] clock level time
  puts $report [format "%-60s %-5s %-9s %7.1f" $name $clock $level $time]
}
close $report

finish
