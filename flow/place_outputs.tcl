# Placed layout as DEF and netlist, with timing, area and Vt figures
set design $::env(DESIGN_NAME)
set out $::env(LEVEL_DIR)/place
file mkdir $out

write_def $out/$design.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $out/$design.v

# The committed constraints once more, now that the chains and their lockup
# latches exist, so that the reports below time the layout as sign-off will.
source $::env(LEVEL_SDC)

# timing at the slow corner, ideal clocks, placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.rpt
set all_worst [sta::worst_slack -max]
set all_tns [sta::total_negative_slack -max]

# The functional paths alone. With scan_en low no flop takes its scan input,
# so this report leaves the chains out; the committed constraints still
# time them, and nothing here goes back into the layout.
set_false_path -to [get_pins -quiet */SI]
set_false_path -to [get_pins -quiet */scan_in*]
set_false_path -to [get_ports scan_out*]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/timing_func.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 -digits 1 > $out/timing_registers.rpt

# Area and Vt mix over standard cells; the core less its macros is the
# plan's base for utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
set vt_count [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}

set free_area [expr {$core_area - $macro_area}]
set summary [open $out/summary.txt w]
puts $summary [format "worst_slack_ps %.1f" $all_worst]
puts $summary [format "tns_ps %.1f" $all_tns]
puts $summary [format "func_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "func_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "core_um2 %.1f" $core_area]
puts $summary [format "macro_um2 %.1f" $macro_area]
puts $summary [format "cell_um2 %.1f" $cell_area]
puts $summary [format "tap_um2 %.1f" $tap_area]
puts $summary [format "cells %d" $cells]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
puts $summary [format "utilization_with_taps_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
dict for {vt count} $vt_count {
  puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / max($cells, 1)}]]
}
close $summary
