# Lane clock balance
# The tree builder lands the four lane clock pins within a few ps, but the
# buffers that long clock wires get before global routing sit on the paths
# to some lanes and not to others. Top route 5 so clocked u_lane1 about
# 50 ps ahead of the other lanes, and flat timing then saw it launch early
# into its ports. Each lane pin more than LANE_CLOCK_TOLERANCE ps ahead of
# the latest one at the slow corner gets buffers in front of it, one at a
# time, until it is within.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance $::env(LANE_CLOCK_TOLERANCE)
set pin_name $::env(MACRO_CLOCK_PIN)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spindle_lane"} {
    lappend lanes [$inst getName]
  }
}
if {[llength $lanes] != 4} {
  utl::error FLW 961 "[llength $lanes] lanes found, expected 4"
}

# late rising arrival at a lane's clock pin, slow scene
proc lane_arrival {lane} {
  set pin [get_pins "$lane/$::env(MACRO_CLOCK_PIN)"]
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    utl::error FLW 962 "no clock arrival at $lane"
  }
  return $late
}

set latest 0.0
foreach lane $lanes {
  set latest [expr {max($latest, [lane_arrival $lane])}]
}

file mkdir $::env(LEVEL_DIR)/grt
set report [open $::env(LEVEL_DIR)/grt/lane_clocks.txt w]
puts $report [format "latest lane clock pin, slow: %.1f ps" $latest]
foreach lane $lanes {
  set before [lane_arrival $lane]
  set count 0
  set iterm [[$block findInst $lane] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  # north edge pin: buffers just above the lane
  set y [expr {double([$pin_box yMax]) / $dbu + 1.0}]
  while {[lane_arrival $lane] < $latest - $tolerance && $count < 8} {
    incr count
    set buffer [insert_buffer -buffer_cell $::env(LANE_CLOCK_BUFFER) \
      -load_pins [get_pins "$lane/$pin_name"] -location [list $x $y] \
      -buffer_name "lane_clock_buffer_$lane" -net_name "lane_clock_$lane"]
    if {[catch {get_full_name $buffer} name]} {
      set name [$buffer getName]
    }
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
  }
  puts $report [format "%-10s arrival %.1f ps, then %.1f ps with %d buffers" $lane \
    $before [lane_arrival $lane] $count]
}
close $report
