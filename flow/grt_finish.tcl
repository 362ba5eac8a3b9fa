# Global route: test nets again, then the figures at both corners
set out $::env(LEVEL_DIR)/grt
file mkdir $out

# Routes of the nets that the repair changes are updated at the end.
global_route -start_incremental
source $::env(FLOW_DIR)/test_nets.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_nets.rpt

estimate_parasitics -global_routing
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.rpt
file copy -force $::global_route_congestion_report $out/congestion.rpt

set summary [open $out/summary.txt w]
foreach scene {slow fast} {
  puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
close $summary
