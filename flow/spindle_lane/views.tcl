# Lane views for the top: abstract LEF and slow corner Liberty
set views $::env(LEVEL_DIR)/views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/orfs/results/asap7/spindle_lane/base/3_place.odb
# The constraints come without their driving cells, which the model would
# else count into every arc.
read_sdc $views/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $views/spindle_lane.lef
write_timing_model -library_name spindle_lane_slow $views/spindle_lane_slow.lib
