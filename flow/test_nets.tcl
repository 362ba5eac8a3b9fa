# Test input nets
# scan_en and test_mode are constants under the functional constraints, so
# repair leaves their nets alone and timing repair takes out their buffers,
# but sign-off holds their slew to the limit as well. Their nets are
# repaired with the case analysis lifted, and the constraints read again.
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design_helper
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
