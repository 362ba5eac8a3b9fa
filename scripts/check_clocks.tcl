# Clock arrival at the flops, the SRAM clock pins and the lane clock pins of
# a routed level, one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set label "$level $corner"
set table_file $::env(TABLE)
file mkdir [file dirname $table_file]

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
  puts "clock pins $label: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc need_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    report $name 0 "can't read '$path'"
    finish
  }
}

# Libraries of the corner, the routed level and its parasitics
set lane_view [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : ""}]
foreach lib [concat $::env(LIBS) $lane_view] {
  need_file liberty $lib
  read_liberty $lib
}
need_file layout $::env(ODB)
need_file parasitics $::env(SPEF)
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
need_file constraints $::env(SDC)
if {[catch {read_sdc $::env(SDC)} message]} {
  report constraints 0 $message
  finish
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# late rising arrival of clk at a pin, or empty
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return ""
  }
  return $late
}

# Macros: the SRAMs and, at the top, the lanes
set srams {}
foreach name $::env(SRAM_CELLS) {
  set srams [concat $srams [get_cells -quiet -filter "ref_name == $name" *]]
}
set lanes [get_cells -quiet -filter "ref_name == spindle_lane" *]
set macro_set [dict create]
foreach cell [concat $srams $lanes] {
  dict set macro_set [get_full_name $cell] 1
}

# Standard-cell flops on the rising edge of clk. Clock gates are no
# registers here, and the SRAM views are.
set flop_arrivals {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[dict exists $macro_set [get_full_name $cell]] || [get_property $cell is_clock_gate]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend flop_arrivals $arrival
  }
}
if {[llength $flop_arrivals] == 0} {
  report flops 0 "no standard-cell flop on clk with a clock arrival"
  finish
}
set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
set latest [tcl::mathfunc::max {*}$flop_arrivals]
report flops [expr {[llength $unclocked] == 0}] [format "%d flops on clk, mean %.1f ps, min %.1f, max %.1f%s" \
  [llength $flop_arrivals] $mean $earliest $latest \
  [expr {[llength $unclocked] ? ", and [llength $unclocked] without a clock arrival, such as [lindex $unclocked 0]" : ""}]]

set table [open $table_file w]
puts $table "$level, corner $corner, late rising arrival of clk (ps)"
puts $table ""
puts $table [format "flops on clk: %d, mean %.1f, min %.1f, max %.1f" [llength $flop_arrivals] $mean $earliest $latest]

# SRAM clock pins ahead of the flops' mean
set aim $::env(MACRO_AIM)
set window $::env(MACRO_WINDOW)
puts $table ""
puts $table [format "SRAM clock pins, aim %s ps ahead of the flops' mean, pass %s to %s" \
  $aim [expr {$aim - $window}] [expr {$aim + $window}]]
puts $table [format "%-56s %9s %7s  %s" pin arrival ahead result]
if {[llength $srams] == 0} {
  report sram_clock 0 "no SRAM of [join $::env(SRAM_CELLS) {, }] in $level"
}
foreach sram $srams {
  set pin [get_pins -of_objects $sram -filter "is_clock == 1"]
  if {[llength $pin] != 1} {
    report sram_clock 0 "[get_full_name $sram] has [llength $pin] clock pins"
    continue
  }
  set name [get_full_name $pin]
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    puts $table [format "%-56s %9s %7s  %s" $name - - FAIL]
    report sram_clock 0 "$name has no clock arrival"
    continue
  }
  set ahead [expr {$mean - $arrival}]
  set ok [expr {abs($ahead - $aim) <= $window}]
  puts $table [format "%-56s %9.1f %7.1f  %s" $name $arrival $ahead [expr {$ok ? "pass" : "FAIL"}]]
  report sram_clock $ok [format "%s at %.1f ps, %.1f ps ahead of the flops (aim %s +/- %s)" $name $arrival $ahead $aim $window]
}

# Lane clock pins. The lane's flops see the pin's arrival plus their mean
# insertion delay: the cell_rise of max_clock_tree_path of its view, read at
# the pin's rising slew, is the latest register without derates; the view
# session's clock figures give the derate and the flops' mean before the
# latest.
if {$lane_view eq ""} {
  close $table
  finish
}

# view_insertion FILE SLEW is the view's insertion at SLEW, clamped to its table
proc view_insertion {file slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  # Braces are written as \u007b and \u007d to keep the script's own
  # braces balanced, and the groups are cut by indentation, because a Tcl
  # pattern that starts greedy is greedy throughout.
  if {![regexp -indices {\n    pin\s*\("?clk"?\)\s*\u007b} $text start]} {
    error "no pin clk in $file"
  }
  set pin_group [string range $text [lindex $start 1] [string first "\n    \u007d" $text [lindex $start 1]]]
  if {![regexp -indices {timing_type\s*:\s*max_clock_tree_path\s*;} $pin_group start]
      || ![regexp {^\s*cell_rise\s*\((\w+)\)[^"]*"([^"]+)"} [string range $pin_group [lindex $start 1]+1 end] -> template values]} {
    error "no max_clock_tree_path cell_rise on clk in $file"
  }
  if {![regexp "lu_table_template\\s*\\($template\\)\\s*\\u007b\[^\\u007d\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index]} {
    error "no index of $template in $file"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "max_clock_tree_path table of $file has [llength $index] slews and [llength $values] values"
  }
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  set latest_at_pin [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  set clock_file [file rootname $file].clock
  if {[catch {open $clock_file} handle]} {
    error "can't read the clock figures $clock_file"
  }
  set figures [read $handle]
  close $handle
  if {![regexp {mean ([-\d.]+) latest ([-\d.]+)} $figures -> mean latest] || [lindex $values 0] <= 0} {
    error "no flops' mean and latest arrival in $clock_file"
  }
  expr {$latest_at_pin * $latest / [lindex $values 0] - ($latest - $mean)}
}

set lane_window $::env(LANE_WINDOW)
puts $table ""
puts $table "Lane clock pins, flops' mean insertion from [file tail $lane_view] and [file tail [file rootname $lane_view].clock]"
puts $table [format "lane flops within %s ps of the top flops' mean" $lane_window]
puts $table [format "%-14s %9s %7s %10s %11s %9s  %s" pin arrival slew insertion "lane flops" "from mean" result]
if {[llength $lanes] != 4} {
  report lane_clock 0 "[llength $lanes] instances of spindle_lane, not 4"
}
foreach lane $lanes {
  set pin [get_pins -of_objects $lane -filter "is_clock == 1"]
  if {[llength $pin] != 1} {
    report lane_clock 0 "[get_full_name $lane] has [llength $pin] clock pins"
    continue
  }
  set name [get_full_name $pin]
  set arrival [rise_arrival $pin]
  set slew [get_property $pin slew_max_rise]
  if {$arrival eq "" || ![string is double -strict $slew]} {
    report lane_clock 0 "$name has no clock arrival or slew"
    continue
  }
  if {[catch {view_insertion $lane_view $slew} insertion]} {
    report lane_clock 0 $insertion
    continue
  }
  set flops [expr {$arrival + $insertion}]
  set offset [expr {$flops - $mean}]
  set ok [expr {abs($offset) <= $lane_window}]
  puts $table [format "%-14s %9.1f %7.1f %10.1f %11.1f %+9.1f  %s" $name $arrival $slew $insertion $flops $offset \
    [expr {$ok ? "pass" : "FAIL"}]]
  report lane_clock $ok [format "%s at %.1f ps plus %.1f ps inside the lane: its flops at %.1f ps, %+.1f ps from the top flops' mean (within %s)" \
    $name $arrival $insertion $flops $offset $lane_window]
}
close $table

finish
