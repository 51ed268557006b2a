# Layout picture of a stage's database, for openroad -gui with an offscreen display
source flow/lib/session.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# Everything but the supply nets, instance names and tap cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The top's cells are too small to draw at this width, so its picture shows placement density.
if {$level eq "yreka_adf"} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
gui::fit

# The area must be given, or the offscreen view has no size and nothing is written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 540 $report_dir/$stage.png
