# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level at the SS corner
# -----------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] libs.tcl]

set design     $::env(DESIGN)
set rtl_files  $::env(RTL_FILES)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set out_dir    $::env(OUT_DIR)
set threads    $::env(THREADS)
set abc_delay  $::env(ABC_DELAY_PS)
set gate_min   $::env(CLOCK_GATE_MIN)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Logic is mapped to LVT and RVT only. Flops, clock gates and tie cells are
# RVT. SLVT is left to timing repair, so that its share stays low.
set logic_libs {}
set seq_lib    ""
foreach lib $LIB_SS {
  if {[regexp {asap7sc7p5t_(\w+?)_(RVT|LVT)_SS} [file tail $lib] -> group vt]} {
    if {$group eq "SEQ"} {
      if {$vt eq "RVT"} { set seq_lib $lib }
    } else {
      lappend logic_libs $lib
    }
  }
}
if {$seq_lib eq "" || [llength $logic_libs] != 8} {
  error "synth.tcl: SS views incomplete in libs.tcl"
}

set dont_use_args {}
foreach pattern $DONT_USE { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib [concat $logic_libs [list $seq_lib] $MACRO_LIB] { lappend liberty_args -liberty $lib }

foreach lib [concat $logic_libs [list $seq_lib]] { read_liberty -lib $lib }

# The SRAMs enter as black boxes from their Liberty; their behavioural models
# are for simulation only.
foreach lib $MACRO_LIB { read_liberty -lib $lib }

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
set slang_args [list -j $threads --top $design --ignore-assertions]
foreach module $blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# A hardened block is instantiated by its ports alone. OpenSTA's netlist
# reader refuses parameter values on an instance of a cell.
foreach module $blackboxes {
  set text  [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Register arrays become flops here, each under its RTL name. opt_mem_widen
# and memory_dff would otherwise merge and rename them.
memory_collect
memory_map

# -----------------------------------------------------------------------------
# Generic synthesis, flat within the level
# -----------------------------------------------------------------------------
set synth_args [list -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:
renames -wire
opt -purge

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------
# Yosys gates only registers whose reset acts through their enable. A
# reset-over-enable register gets there by opt_dff folding !rst_n into the
# enable, so every gate of a reset register opens during reset. SE is tied low
# here and taken to scan_en by flow/scan_replace.tcl.
clockgate -pos $CLOCK_GATE ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min
opt_clean

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# abc's own script leaves deep XOR chains (header CRC) unbalanced and sizes
# nothing. This one rebalances for delay, then buffers and sizes against the
# driver and load below.
set file [open $out_dir/abc.script w]
puts $file [string trim [regsub -all -line {^ +} {
  &get -n
  &st
  &dch
  &nf {D}
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf {D}
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf {D}
  &put
  buffer -c
  topo
  stime -c
  upsize -c {D}
  dnsize -c {D}
  stime -p
} ""]]
close $file

set file [open $out_dir/abc.constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file

setundef -zero
set abc_args {}
foreach lib $logic_libs { lappend abc_args -liberty $lib }
abc -D $abc_delay -script $out_dir/abc.script -constr $out_dir/abc.constr \
  {*}$abc_args {*}$dont_use_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$TIE_HI -locell {*}$TIE_LO
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean

# -----------------------------------------------------------------------------
# Checks and outputs
# -----------------------------------------------------------------------------
tee -o $out_dir/1_synth.check check -assert -mapped
tee -q -o $out_dir/1_synth.stat.json stat -json {*}$liberty_args
tee -q -o $out_dir/1_synth.stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Summary
package require json
set file  [open $out_dir/1_synth.stat.json]
set text  [read $file]
set stat  [json::json2dict [string range $text [string first "\n\{" $text] end]]
close $file
set top   [dict get $stat modules "\\$design"]
set types [dict get $top num_cells_by_type]
set cells  0
set flops  0
set gates  0
set macros 0
set blocks 0
set slvt   0
set lvt    0
dict for {type count} $types {
  incr cells $count
  if {[string match DFF* $type] || [string match SDF* $type]} { incr flops $count }
  if {[string match ICG* $type]} { incr gates $count }
  if {$type in $MACROS} { incr macros $count }
  if {$type in $blackboxes} { incr blocks $count }
  if {[string match *_ASAP7_75t_SL $type]} { incr slvt $count }
  if {[string match *_ASAP7_75t_L $type]} { incr lvt $count }
}
set std_cells [expr {$cells - $macros - $blocks}]
set summary [open $out_dir/1_synth.stat w]
puts $summary [format "%-16s %s"   design      $design]
puts $summary [format "%-16s %d"   cells       $cells]
puts $summary [format "%-16s %d"   std_cells   $std_cells]
puts $summary [format "%-16s %d"   flops       $flops]
puts $summary [format "%-16s %d"   clock_gates $gates]
puts $summary [format "%-16s %d"   macros      $macros]
puts $summary [format "%-16s %d"   blocks      $blocks]
puts $summary [format "%-16s %.1f" slvt_pct    [expr {100.0 * $slvt / $std_cells}]]
puts $summary [format "%-16s %.1f" lvt_pct     [expr {100.0 * $lvt / $std_cells}]]
puts $summary [format "%-16s %.1f" area_um2    [dict get $top area]]
puts $summary ""
set file [open $out_dir/1_synth.stat.txt]
puts $summary [regsub -all -line {^Found gzip magic.*\n} [read $file] ""]
close $file
close $summary
