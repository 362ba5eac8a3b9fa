# After detailed routing: clock balance, then routed timing repair

# Pins on the data paths of ports, which the clock balance reads: the
# endpoints that inputs reach, or the startpoints that reach outputs
proc port_path_pins {ports direction} {
  if {$direction eq "input"} {
    return [get_fanout -from $ports -endpoints_only -flat]
  }
  return [get_fanin -to $ports -startpoints_only -flat]
}

source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/port_holds.tcl

# laypnr's routed repair works on extracted parasitics, routes what it
# changed and extracts again, and takes back a round that does worse.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args

# figures after the repair, on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::spef
foreach scene {slow fast} {
  read_spef -corner $scene $::spef
}
set report [open $::env(LEVEL_DIR)/route/repair.txt w]
foreach scene {slow fast} {
  puts $report [format "%s setup wns %.1f tns %.1f hold wns %.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
close $report
