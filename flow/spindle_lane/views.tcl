# Lane views for the top: abstract LEF and Liberty of one corner
set views $::env(LEVEL_DIR)/views
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final/spindle_lane.odb
read_spef $::env(LEVEL_DIR)/final/spindle_lane.spef

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name spindle_lane_$corner $views/spindle_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/spindle_lane.lef
}

# Clock spread inside the lane. The view's max_clock_tree_path is the
# latest register; the top balances the flops' mean, which lies this much
# earlier.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}
set latest ""
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set arrival [rise_arrival $pin]
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  if {[get_property $cell is_clock_gate] || [$master isBlock]} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
set mean [expr {$sum / $count}]
set handle [open $views/spindle_lane_$corner.clock w]
puts $handle [format "flops %d mean %.3f latest %.3f latest_minus_mean %.3f" $count $mean $latest [expr {$latest - $mean}]]
close $handle
puts [format "clock at %s: %d flops, mean %.1f ps, latest register %.1f ps" $corner $count $mean $latest]
