# Top views for chip integration: abstract LEF and Liberty of one corner
set views $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final/spindle_top.odb
read_spef $::env(LEVEL_DIR)/final/spindle_top.spef

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name spindle_top_$corner $views/spindle_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/spindle_top.lef
}
