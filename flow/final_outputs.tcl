# Final figures on extracted parasitics, one SPEF for each corner
set out $::env(LEVEL_DIR)/final
file mkdir $out

# The stock report reads the SPEF once, which leaves the fast corner on the
# slow one's annotation.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 20 -digits 1 > $out/hold_$scene.rpt
  report_clock_skew -scenes $scene -digits 1 > $out/skew_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.rpt
report_clock_latency -digits 1 > $out/latency.rpt

# Clock arrival at the registers and at the macros, per corner
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return ""
  }
  return $late
}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  foreach scene {slow fast} {
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} {
      dict lappend arrivals $scene.$kind $arrival
    }
  }
}

# Cells, area and Vt mix without fill, decap and taps; hold buffers are the
# repair's cells named hold*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}

set violations 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

set summary [open $out/summary.txt w]
foreach scene {slow fast} {
  puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
  puts $summary [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
  puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
  puts $summary [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
  set registers [dict get $arrivals $scene.register]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $summary [format "%s_register_arrival_ps mean %.1f min %.1f max %.1f" $scene $mean \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  if {[dict exists $arrivals $scene.macro]} {
    set macros [dict get $arrivals $scene.macro]
    puts $summary [format "%s_macro_early_ps min %.1f max %.1f" $scene \
      [expr {$mean - [tcl::mathfunc::max {*}$macros]}] [expr {$mean - [tcl::mathfunc::min {*}$macros]}]]
  }
}
puts $summary [format "router_violations %d" $violations]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
dict for {vt count} $vt_count {
  puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / max($cells, 1)}]]
}
puts $summary [format "hold_buffers %d" $hold_cells]
puts $summary [format "hold_buffer_area_pct %.1f" [expr {100.0 * $hold_area / $cell_area}]]
close $summary
