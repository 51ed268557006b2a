# Power stage: supply connections and the level's grid
source flow/lib/session.tcl

read_db $build_dir/2_floorplan.odb

source flow/$level/power.tcl
global_connect
pdngen

check_supplies full
save_stage 3_power
