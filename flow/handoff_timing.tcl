# Timing report of a routed level for chip integration, one mode and corner
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)

foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "cannot read $::env($name)"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Port budgets count from the built tree. The SDC's loads are timed right
# only with the parasitics read again after it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report [open $report_file.next w]
puts $report "$level, mode $mode, corner $corner, on the final netlist and parasitics (ps)"
puts $report "constraints: [file tail $::env(SDC)]"
puts $report "parasitics: [file tail $::env(SPEF)]"
puts $report "libraries: [join [lmap lib $::env(LIBS) {file tail $lib}] {, }]"
puts $report ""

# Worst paths
foreach {title delay} {setup max hold min} {
  puts $report "== Worst $title paths"
  close $report
  report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file.next
  set report [open $report_file.next a]
  puts $report ""
}

# Endpoints by class
source [file join [file dirname [info script]] .. scripts endpoint_classes.tcl]
set classes [endpoint_classes $::env(MACRO_CELLS)]
puts $report "== Worst slack by endpoint class"
puts $report [format "%-6s %-19s %8s %10s  %s" check class endpoints slack "worst path"]
foreach {check delay} {setup max hold min} {
  foreach {key title pins kind} $classes {
    set count [llength $pins]
    set path [worst_path $pins $delay $kind]
    if {$path eq ""} {
      puts $report [format "%-6s %-19s %8d %10s  %s" $check $title $count - \
        [expr {$count ? "no timed path" : "no endpoint of this class"}]]
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    puts $report [format "%-6s %-19s %8d %10.1f  %s to %s" $check $title $count $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
  }
}
puts $report ""

puts $report "== Summary"
foreach {check delay} {setup -max hold -min} {
  puts $report [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $check \
    [worst_slack $delay] [total_negative_slack $delay]]
}
close $report
file rename -force $report_file.next $report_file
