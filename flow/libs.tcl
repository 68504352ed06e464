# -----------------------------------------------------------------------------
# libs.tcl : ASAP7 views by corner for Yosys and OpenROAD
# -----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set PLATFORM_DIR $::env(PLATFORM_DIR)
} else {
  set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $PLATFORM_DIR/lib/NLDM
set lef_dir $PLATFORM_DIR/lef

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
set TECH_LEF  $lef_dir/asap7_tech_1x_201209.lef
set SC_LEF    [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set MACROS    {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64}
set MACRO_LEF {}
set MACRO_LIB {}
foreach macro $MACROS {
  lappend MACRO_LEF $lef_dir/$macro.lef
  lappend MACRO_LIB $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# Standard cells come first in every list, so that OpenSTA takes its units
# (ps, fF) from them rather than from the SRAM views (ns, pF). The SRAMs have
# only a typical view, which every corner reuses under a 10% derate.
set VT_FLAVORS {RVT LVT SLVT}
set cell_groups {
  AO     211120
  INVBUF 220122
  OA     211120
  SIMPLE 211120
  SEQ    220123
}
foreach corner {SS FF TT} {
  set libs {}
  foreach vt $VT_FLAVORS {
    foreach {group date} $cell_groups {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      if {[file exists $lib_dir/$name.gz]} {
        lappend libs $lib_dir/$name.gz
      } elseif {[file exists $lib_dir/$name]} {
        lappend libs $lib_dir/$name
      } else {
        error "libs.tcl: $name not found in $lib_dir"
      }
    }
  }
  set LIB_$corner [concat $libs $MACRO_LIB]
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------
# Only DFFHQNx1..x3 have a scan twin (SDFHx1..x3), so every other flop stays
# out of synthesis and repair. Fractional drives are barred as in the platform
# to ease congestion. Scan flops and clock gates are placed by their own steps.
set DONT_USE {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQNx1*
  DHLx*
  DLLx*
}

set TIE_HI    {TIEHIx1_ASAP7_75t_R H}
set TIE_LO    {TIELOx1_ASAP7_75t_R L}
set CLOCK_GATE ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Wire RC
# -----------------------------------------------------------------------------
# Clock wires take M5's RC, or the per-micron RC that CLOCK_WIRE_RC gives (the
# top, whose trunk extracts lighter than the kit's M5 figures).
proc set_clock_wire_rc {} {
  if {[info exists ::env(CLOCK_WIRE_RC)]} {
    set_wire_rc -clock {*}$::env(CLOCK_WIRE_RC)
  } else {
    set_wire_rc -clock -layer M5
  }
}
