# Worst setup path of each path class at one level, for the grade's trial

set level $::env(LEVEL)
set table_file $::env(TABLE)
file mkdir [file dirname $table_file]

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL grade_trial: can't read '$path'"
    exit 1
  }
}

# Libraries, netlist and parasitics
set lane_view [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : ""}]
foreach lib [concat $::env(LIBS) $lane_view] {
  need_file $lib
  read_liberty $lib
}
need_file $::env(NETLIST)
read_verilog $::env(NETLIST)
link_design $level
need_file $::env(SPEF)
read_spef $::env(SPEF)

# Constraints. A built tree is propagated and the port budgets count from
# its mean arrival; a placed layout keeps ideal clocks. The SDC's loads are
# timed right only with the parasitics read again after it.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
need_file $::env(SDC)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(SPEF)

# Pins of each kind
proc cells_of {names} {
  set cells {}
  foreach name $names {
    set cells [concat $cells [get_cells -quiet -filter "ref_name == $name" *]]
  }
  return $cells
}
proc outside {pins cells} {
  set skip [dict create]
  foreach cell $cells {
    dict set skip [get_full_name $cell] 1
  }
  lmap pin $pins {
    if {[dict exists $skip [get_full_name [$pin instance]]]} continue
    set pin
  }
}
proc input_pins {cells} {
  get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 0"
}

set srams [cells_of {fakeram7_64x256 fakeram7_256x256}]
set lanes [cells_of spindle_lane]
set blocks [concat $srams $lanes]
set flop_data [outside [all_registers -edge_triggered -data_pins] $blocks]
set flop_clocks [outside [all_registers -edge_triggered -clock_pins] $blocks]
set latch_data [outside [all_registers -level_sensitive -data_pins] $blocks]
set register_clocks [concat $flop_clocks [outside [all_registers -level_sensitive -clock_pins] $blocks]]
set sram_inputs [input_pins $srams]
set sram_clocks [get_pins -quiet -of_objects $srams -filter "is_clock == 1"]
set lane_inputs [input_pins $lanes]
set lane_outputs [get_pins -quiet -of_objects $lanes -filter "direction == output"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# worst ARGS gives {slack route report} of the worst setup path that
# find_timing_paths finds for ARGS, leaving out recovery checks, or empty.
# The next search frees the path objects, so only their text is kept.
proc worst {args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path check_role] in {recovery removal}} continue
    if {$found eq "" || [$path slack] < [$found slack]} {
      set found $path
    }
  }
  if {$found eq ""} {
    return {}
  }
  set start [get_property $found startpoint]
  set end [$found pin]
  set slack [sta::time_sta_ui [$found slack]]
  set route "[get_full_name $start] to [get_full_name $end]"
  sta::redirect_string_begin
  report_checks -from $start -to $end -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  list $slack $route $text
}

proc worst_of {paths} {
  set found {}
  foreach path $paths {
    if {$path ne "" && ($found eq "" || [lindex $path 0] < [lindex $found 0])} {
      set found $path
    }
  }
  return $found
}

# Flop endpoints by the first part of their name. At the lane the weight
# datapath stands apart from the rest.
set groups [dict create]
foreach pin $flop_data {
  set name [get_full_name $pin]
  regexp {^([^.\[/]+)} $name -> group
  if {$level eq "spindle_lane"} {
    set group [expr {$group eq "u_weight" ? "u_weight" : "other lane flops"}]
  }
  dict lappend groups $group $pin
}

# Classes, each path in exactly one: SRAM writes first, then paths through
# a lane pin, then ports, then SRAM reads, and the rest by flop endpoint
set rows {}
if {[llength $sram_inputs]} {
  lappend rows "SRAM writes" [llength $sram_inputs] [worst -to $sram_inputs]
}
if {[llength $lanes]} {
  set ends [concat $flop_data $latch_data $outputs]
  lappend rows "lane-to-top crossings" [expr {[llength $lane_inputs] + [llength $lane_outputs]}] \
    [worst_of [list [worst -to $lane_inputs] [worst -through $lane_outputs -to $ends]]]
}
set port_paths [list [worst -from $inputs -to [concat $flop_data $latch_data $outputs]]]
if {[llength $outputs]} {
  lappend port_paths [worst -from [concat $register_clocks $sram_clocks] -to $outputs]
}
lappend rows "ports" [expr {[llength $inputs] + [llength $outputs]}] [worst_of $port_paths]
if {[llength $sram_clocks]} {
  lappend rows "SRAM reads" [llength $sram_clocks] [worst -from $sram_clocks -to [concat $flop_data $latch_data]]
}
foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  lappend rows "flops $group" [llength $pins] [worst -from $register_clocks -to $pins]
}
if {[llength $latch_data]} {
  lappend rows "lockup latches" [llength $latch_data] [worst -from $register_clocks -to $latch_data]
}

# Table, and the full report of each class's worst path
set table [open $table_file w]
set detail [open [file rootname $table_file].paths w]
puts $table "$level, $::env(SDC), [file tail $::env(SPEF)] (ps)"
puts $table [format "%-26s %6s %9s  %s" class pins slack "worst path"]
foreach {title count path} $rows {
  if {$path eq ""} {
    puts $table [format "%-26s %6d %9s  %s" $title $count - "no timed path"]
    continue
  }
  lassign $path slack route text
  puts $table [format "%-26s %6d %9.1f  %s" $title $count $slack $route]
  puts $detail "== $title"
  puts $detail $text
}
close $detail

# Level's worst path of all, to show that the classes cover it
set path [worst]
if {$path ne ""} {
  puts $table [format "%-26s %6s %9.1f  %s" "all paths" "" [lindex $path 0] [lindex $path 1]]
}
close $table
puts "grade_trial $level: [expr {[llength $rows] / 3}] classes in $table_file"
