# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a database, supplies hidden
# -----------------------------------------------------------------------------

read_db $::env(DB)
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(WIDTH) $::env(OUT)
