# Power stage: supply connections and the level's grid
source flow/lib/session.tcl

read_db $build_dir/2_floorplan.odb

source flow/$level/power.tcl
global_connect
pdngen
# A level may edit the grid that pdngen made (flow/LEVEL/power.tcl defines the procedure).
if {[info procs level_power_after_grid] ne ""} {
  level_power_after_grid
}

check_supplies full
save_stage 3_power
