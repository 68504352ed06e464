# -----------------------------------------------------------------------------
# eco_route.tcl : wiring fixes on the routed database
# -----------------------------------------------------------------------------

source flow/libs.tcl
set run_dir   $::env(RUN_DIR)
set design    $::env(DESIGN)
set top_layer $::env(TOP_LAYER)
set_thread_count $::env(THREADS)

read_db $run_dir/8_route.odb
set block [ord::get_db_block]
set start [clock seconds]

# Nets whose wires are routed again
set reroute {}
proc reroute_net {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::reroute [$net getName] 1 }
}

# -----------------------------------------------------------------------------
# Drivers over the slew limit
# -----------------------------------------------------------------------------
# The ECO's Vt swap to SLVT left one pin of the partition at 326.5 ps at SS
# against 320 in run r16 (a NAND2x1 driving a two-pin net from the west channel
# to the east one, which the router took round the band), and the global-route
# repair cannot see the router's detours. The session before this one
# (eco_resize.tcl) extracted the routed wires and chose, for the driver of each
# pin over its limit at SS, the next drive strength of its function and Vt;
# the swaps are made here. Only the resized cells may move when the placement is
# legalized; their nets lose their wires and are routed again below, in the
# guides of the route stage, with the nets of the markers.
source flow/eco_resize.tcl
set resized [eco_resize::apply $run_dir]
foreach name [lindex $resized 1] { reroute_net [$block findNet $name] }

# -----------------------------------------------------------------------------
# Markers of the detailed route
# -----------------------------------------------------------------------------
# Each marker as {layer x0 y0 x1 y1 sources}
set markers {}
set handle [open $run_dir/8_route_drc.rpt]
set sources {}
while {[gets $handle text] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $text -> list]} {
    set sources [regexp -all -inline {\S+:\S*} $list]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
      $text -> x0 y0 x1 y1 layer]} {
    lappend markers [list $layer $x0 $y0 $x1 $y1 $sources]
  } elseif {[string match "violation type*" $text] || [string trim $text] eq ""} {
    continue
  } else {
    error "eco_route: unread marker line: $text"
  }
}
close $handle
puts "eco_route: [llength $markers] markers from the detailed route"

# -----------------------------------------------------------------------------
# Nets named by the markers
# -----------------------------------------------------------------------------
# A marker left by the full route is cleared, where it can be, by routing the
# nets that it names again while every other wire stays.
foreach marker $markers {
  foreach source [lindex $marker 5] {
    lassign [split $source :] kind name
    if {$kind eq "net"} { reroute_net [$block findNet $name] }
  }
}

# -----------------------------------------------------------------------------
# Global and detailed route of the changed nets
# -----------------------------------------------------------------------------
# The router routes every net that has guides and keeps the wires of the rest
# as they are, so only the nets to be routed again keep the guides of the
# route stage, and their old wires are removed.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set count [dict size $reroute]
puts "eco_route: $count nets to route again: [lsort [dict keys $reroute]]"
# Where there is something to route again, the guides of every net are kept
# aside, so that a net that the router later names can be given its own back.
set guides {}
if {$count} {
  foreach net [$block getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[llength $boxes]} { dict set guides [$net getName] $boxes }
  }
}
foreach net [$block getNets] {
  if {[dict exists $reroute [$net getName]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength [$net getGuides]]} { error "eco_route: [$net getName] has no guides" }
  } else {
    $net clearGuides
  }
}

set drc_report $run_dir/9_eco_route_drc.rpt
set route_error ""
set attempts 0
if {$count} {
  # Ten iterations bound the stage's time; the full route's markers stand if
  # the reroute does not lower their count (below). Past ten the count rose:
  # on trial r19's partition (one marker and five resized drivers' nets) it went
  # 351, 20, 13, 9, 6, 6, 1, 1, 1, 1 in the first ten, then 2, 8, 18, 131 and
  # 760 by the 40th. The router can stop on a pin that it finds no access to (DRT-1231, on nets that were not touched:
  # the top in run r15, the partition in run r16). The net of that pin then
  # loses its wires too and gets its guides back, and the route starts again,
  # up to three times; after that the routed database is passed on.
  while {1} {
    incr attempts
    # The router's messages are copied into a string as they are printed, since
    # the error that it raises names only the message number.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} route_error]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set route_error ""
      break
    }
    puts "eco_route: the reroute stopped: $route_error"
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    set added 0
    foreach {match name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $name]] }
      if {$iterm eq "NULL"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $reroute [$net getName]] || ![dict exists $guides [$net getName]]} { continue }
      dict set reroute [$net getName] 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      foreach box [dict get $guides [$net getName]] {
        lassign $box layer via_layer rect congested
        if {$via_layer eq "NULL"} { set via_layer $layer }
        odb::dbGuide_create $net $layer $via_layer $rect $congested
      }
      incr added
      puts "eco_route: [$net getName] (pin $name) routed again too"
    }
    if {!$added || $attempts >= 3} {
      set handle [open $drc_report w]
      close $handle
      break
    }
  }
  set count [dict size $reroute]
} else {
  file copy -force $run_dir/8_route_drc.rpt $drc_report
}

set left 0
set handle [open $drc_report]
while {[gets $handle text] >= 0} {
  if {[string match "violation type*" $text]} { incr left }
}
close $handle

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

# -----------------------------------------------------------------------------
# Database and report
# -----------------------------------------------------------------------------
# A reroute that leaves as many markers or more, or an unrouted net, is not
# kept: the stage then passes the routed database on unchanged. With resized
# drivers, a reroute that leaves no more markers than before is kept.
set resize_count [lindex $resized 2]
set fewer [expr {$resize_count ? $left <= [llength $markers] : $left < [llength $markers]}]
set kept [expr {$count == 0 || ($route_error eq "" && $fewer && $unrouted == 0)}]
if {$kept} {
  write_db $run_dir/9_eco_route.odb
} else {
  file copy -force $run_dir/8_route.odb $run_dir/9_eco_route.odb
  file copy -force $run_dir/9_eco_route_drc.rpt $run_dir/9_eco_route_drc_trial.rpt
  file copy -force $run_dir/8_route_drc.rpt $run_dir/9_eco_route_drc.rpt
}

set report [open $run_dir/9_eco_route.rpt w]
puts $report "$design wiring fixes on the routed database, $::env(THREADS) threads"
puts $report ""
# Without the reroute the resized cells are not in the database passed on.
if {$kept} {
  puts $report [format "%-26s %s" "slew drivers resized" $resize_count]
} else {
  puts $report [format "%-26s %s" "slew drivers resized" "0 ($resize_count swaps dropped with the reroute)"]
}
foreach line [lindex $resized 0] { puts $report "  $line" }
puts $report [format "%-26s %s" "markers before" [llength $markers]]
puts $report [format "%-26s %s" "nets routed again" $count]
puts $report [format "%-26s %s" "route attempts" $attempts]
if {$route_error ne ""} { puts $report [format "%-26s %s" "reroute stopped" $route_error] }
puts $report [format "%-26s %s" "markers after reroute" $left]
puts $report [format "%-26s %s" "unrouted after reroute" $unrouted]
puts $report [format "%-26s %s" "reroute kept" [expr {$kept ? "yes" : "no, routed database passed on"}]]
puts $report [format "%-26s %s" "run time (s)" [expr {[clock seconds] - $start}]]
close $report
