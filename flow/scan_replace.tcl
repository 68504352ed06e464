# -----------------------------------------------------------------------------
# scan_replace.tcl : scan flops and clock-gate test enables by odb
# -----------------------------------------------------------------------------
# Usage: source flow/scan_replace.tcl, in openroad on the linked block right
# after floorplan creation. Every SI is tied low until chains are stitched.

# OpenROAD's scan_replace fails on ASAP7, and dbInst swapMaster needs equal
# pins, so each DFFHQNx<n> is rebuilt as SDFHx<n> of the same flavor under the
# same name. SDFH has QN only, with the polarity of DFFHQN, so D and QN keep
# their nets and only shift data is inverted from flop to flop.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_replace: port scan_en not found"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Shift data tie
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if {[$block findInst scan_tie_lo] ne "NULL"} {
  error "scan_replace: scan_tie_lo exists, the block was converted already"
}
set tie      [odb::dbInst_create $block $tie_master scan_tie_lo]
# The net has a name of its own: a net and an instance of one name make the
# written netlist and SPEF ambiguous.
set tie_net  [odb::dbNet_create $block scan_si_lo]
[$tie findITerm L] connect $tie_net

# Flops
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[string match ICG* $master_name]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_en
    incr gates
    continue
  }

  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan_replace: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }

  set name     [$inst getName]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan_replace: SDFHx${drive}_ASAP7_75t_$flavor not loaded"
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  [$scan_flop findITerm SI] connect $tie_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr flops
}

# Tie cells that fed only clock-gate enables
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst getName] eq "scan_tie_lo"} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr ties
  }
}

puts "scan_replace: $flops flops replaced, $gates clock-gate enables on scan_en, $ties idle tie cells removed"
