# Flat timing of the top with its four lanes, one mode and one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set label "$mode $corner"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed label
  if {$ok} {
    puts "PASS $name $label: $detail"
    incr passed
  } else {
    puts "FAIL $name $label: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed label
  puts "flat timing $label: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc need_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    report $name 0 "can't read '$path'"
    finish
  }
}

# Libraries of the corner, both netlists, and the top linked over them
foreach lib $::env(LIBS) {
  need_file liberty $lib
  read_liberty $lib
}
need_file netlist $::env(LANE_NETLIST)
need_file netlist $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design spindle_top} message]} {
  report link 0 $message
  finish
}
set lanes [get_cells -quiet -filter "ref_name == spindle_lane" *]
if {[llength $lanes] != 4} {
  report link 0 "[llength $lanes] instances of spindle_lane, not 4"
  finish
}
report link 1 "spindle_top with [join [lsort [lmap lane $lanes {get_full_name $lane}]] {, }] from their own netlist"

# Parasitics: the top's own nets, then each lane's from the lane's file
need_file parasitics $::env(TOP_SPEF)
need_file parasitics $::env(LANE_SPEF)
proc read_parasitics {} {
  global lanes
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }
}
read_parasitics

# Constraints. Once the tree is built, the port budgets count from the mean
# clock arrival and every clock is propagated, as at sign-off. The SDC's
# loads are timed right only with the parasitics read again after it.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
need_file constraints $::env(SDC)
if {[catch {read_sdc $::env(SDC)} message]} {
  report constraints 0 $message
  finish
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Every loaded net annotated
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set annotation_file $report_dir/annotation.rpt
set handle [open $annotation_file w]
puts $handle $annotation
close $handle

# Tie cells, which hold their nets still, and drivers whose net has nothing
# else on it (unread SRAM outputs, unused inputs) need no parasitics.
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[llength $pin] == 0} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
report parasitics [expr {[llength $missing] == 0}] \
  "[llength $missing] loaded nets without parasitics[expr {[llength $missing] ? ", such as [join [lrange $missing 0 2] {, }]" : ""}] ($annotation_file)"

# Timing, unless only the clock balance is asked for
set timing [expr {![info exists ::env(CLOCKS_ONLY)]}]
if {$timing} {
  # Whole chip
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  report setup [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  report hold [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

  # Paths that cross a lane boundary, in either direction
  set boundary [get_pins -of_objects $lanes -filter "direction != internal"]
  foreach {name delay} {boundary_setup max boundary_hold min} {
    set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      report $name 0 "no timed path crosses a lane boundary"
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    report $name [expr {$slack >= 0}] [format "worst %.1f ps, from %s to %s" $slack \
      [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  }
}

# Clock balance as the chip sees it: the mean late rising arrival at the
# top's flops and at each lane's flops on clk
if {$::clock_tree_built} {
  set sums [dict create top 0.0]
  set counts [dict create top 0]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> arrival]} {
      continue
    }
    set group top
    regexp {^(u_lane\d)/} [get_full_name $cell] -> group
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $arrival}]
  }
  set top_mean [expr {[dict get $sums top] / max([dict get $counts top], 1)}]
  puts [format "FIGURE clock_arrival $label: top flops %.1f ps (%d)" $top_mean [dict get $counts top]]
  foreach group [lsort [dict keys $sums]] {
    if {$group ne "top"} {
      set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
      puts [format "FIGURE clock_arrival $label: %s flops %.1f ps, %+.1f ps from the top's (%d)" \
        $group $mean [expr {$mean - $top_mean}] [dict get $counts $group]]
      if {[info exists ::env(LANE_WINDOW)]} {
        set offset [expr {$mean - $top_mean}]
        report lane_clock [expr {abs($offset) <= $::env(LANE_WINDOW)}] \
          [format "%s flops %+.1f ps from the top's (window %s ps)" $group $offset $::env(LANE_WINDOW)]
      }
    }
  }
}

if {$timing} {
  report_checks -path_delay max -group_path_count 20 -digits 1 > $report_dir/setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold.rpt
  report_checks -path_delay max -through $boundary -group_path_count 20 -digits 1 > $report_dir/boundary_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 20 -digits 1 > $report_dir/boundary_hold.rpt
}

finish
