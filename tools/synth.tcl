# gatesyn script for one level; make passes the settings in the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set rtl_args [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)

# Registers keep the RTL's names and values, one flop each, so that the
# rtl check and eqcheck can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An instantiated clock gate whose enable is constant would else be dropped.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# netlist and reference for the equivalence check
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.found $out/reference/$top.ref.v

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt

# Vt mix, counted over standard cells
set counts [dict create RVT 0 LVT 0 SLVT 0]
set macros 0
foreach cell [get_cells -hierarchical *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { incr macros }
  }
}
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out/synth_vt.txt w]
puts $report "cells $total"
puts $report "macros $macros"
dict for {vt count} $counts {
  puts $report [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
