# -----------------------------------------------------------------------------
# handoff_manifest.tcl : file list and origin of a hand-off folder
# -----------------------------------------------------------------------------

set design  $::env(DESIGN)
set folder  $::env(HANDOFF)
set db_dir  $::env(DB_DIR)
set run     $::env(RUN)
set rules   $::env(RULES)

# -----------------------------------------------------------------------------
# Origin
# -----------------------------------------------------------------------------
if {[catch {exec git rev-parse HEAD} commit]} {
  set commit "unknown (no git checkout)"
} elseif {[catch {exec git diff --quiet HEAD --}]} {
  append commit " (checkout when this file was written, with local changes)"
} else {
  append commit " (checkout when this file was written)"
}
if {$run eq ""} { set run "not given (make handoff RUN=NAME)" }
set database [lindex [exec sha256sum $db_dir/final.odb] 0]
set written  [clock format [file mtime $db_dir/final.odb] -format "%Y-%m-%d %H:%M UTC" -gmt 1]

# -----------------------------------------------------------------------------
# Fill and extraction
# -----------------------------------------------------------------------------
# Read from the DEF that the GDS is streamed from: metal fill would stand in
# its FILLS section, filler cells among its components.
proc count_lines {pattern file} {
  if {[catch {exec grep -c -E $pattern $file} count]} { set count 0 }
  return $count
}
set fillers [count_lines {^\s*- \S+ FILLER} $db_dir/final.def]
set fills   [count_lines {^FILLS } $db_dir/final.def]
set handle [open $rules]
set models [regexp -all -line {^DensityModel \d+} [read $handle]]
close $handle

# -----------------------------------------------------------------------------
# Contents
# -----------------------------------------------------------------------------
if {$design eq "xbar_tile"} {
  set gds_layout "the partitions' layout merged from xbar_bank's GDS"
  set lef_note   [join {
    "notched outline as rectangles on every obstructed layer up to M9"
    "signal pins"
    "M8 and M9 supply straps as VDD and VSS pins"
    "V9 and Pad left free"} "; "]
} else {
  set gds_layout "standard cells and routing of the partition"
  set lef_note   [join {
    "rectangular outline"
    "M1 to M5 obstructed over it"
    "signal pins on M4"
    "M5 supply straps as VDD and VSS pins"} "; "]
}
set gds_note [join [list \
  $gds_layout \
  "$fillers filler cells" \
  [expr {$fills ? "metal fill in the DEF's FILLS section" : "no metal fill (the DEF has no FILLS section)"}] \
  "SRAM and register file macros are empty cells, since the kit has no layout for them"] "; "]
set lib_note [join {
  "SS, TT and FF, each written in an OpenROAD session of its own"
  "from the routed database and its extracted parasitics"
  "functional constraints as the flow reads them (scan_en and test_mode free, set_driving_cell left out)"
  "SRAM timing is typical at every corner"} "; "]
if {$models == 1} {
  set spef_note "one extraction, since the kit's rules hold one RC model; the same file serves SS, TT and FF"
} else {
  set spef_note "extracted with model 0 of the $models that the kit's rules hold; the same file serves SS, TT and FF"
}
set sdc_note [join [list \
  "${design}_func.sdc and ${design}_shift.sdc are the mode files as sign-off reads them, which source signoff's sdc.tcl" \
  "*_resolved.sdc are the same modes written back by OpenSTA from the routed database with SS and FF loaded" \
  "every port delay there names the register that sdc.tcl chose as its reference"] "; "]

set lines [list "$design hand-off views" ""]
foreach {key text} [list \
    commit   $commit \
    run      $run \
    database "final.odb of the build folder, written $written, sha256 $database" \
    "" "" \
    gds      $gds_note \
    lef      $lef_note \
    lib      $lib_note \
    netlist  "scan-inserted netlist of the routed database, without supply pins and filler cells" \
    spef     $spef_note \
    sdc      $sdc_note \
    pins     "signal pin order from the routed database (scripts/pin_table.tcl)" \
    "" ""] {
  lappend lines [string trimright [format "%-10s %s" $key $text]]
}
lappend lines [format "%-64s  %s" sha256 file]

set count 0
foreach path [lsort [glob -directory $folder -types f *]] {
  if {[file tail $path] eq "manifest.txt"} { continue }
  lappend lines [format "%s  %s" [lindex [exec sha256sum $path] 0] [file tail $path]]
  incr count
}

set handle [open $folder/manifest.txt w]
puts $handle [join $lines \n]
close $handle
puts "manifest: $count files in $folder"
