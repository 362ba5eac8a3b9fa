# Clock balance on the routed level
# The SRAM taps, and at the top the lane pins, were set before routing, on
# estimates of the clock wires, and at the top extraction puts the flops
# 100 to 150 ps from either estimate. Here the tree is routed and
# extracted, so each SRAM clock pin is brought to MACRO_CLOCK_EARLY ps
# ahead of the flops' mean arrival, and each lane's flops (its clock pin
# plus the insertion delay of the lane's view) to that mean, at the slow
# corner. The SRAMs were hung MACRO_CLOCK_RESERVE ps earlier for this. A pin
# that is early tries one pad of buffers in front of it in each round, from
# CLOCK_PADS, and keeps the one that lands it nearest its aim. A buffer
# costs 40 to 50 ps at SS, so the sizes differ by little, and a pin may end
# a few ps either side. Only the pads move, and only the nets that they
# touch are routed again. A late pin is reported and left.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set block $::block
set dbu $::dbu
set pin_name $::env(MACRO_CLOCK_PIN)
set early $::env(MACRO_CLOCK_EARLY)
set tolerance $::env(CLOCK_PAD_TOLERANCE)
set pad_options [lmap pad $::env(CLOCK_PADS) { split $pad + }]
set_propagated_clock [all_clocks]
set ::spef $::env(RESULTS_DIR)/clock_balance.spef
define_process_corner -ext_model_index 0 X

# extraction, read for each corner as in the final report
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::spef
  }
}

# New buffers are legalized with every other cell locked, and the nets
# that they split are routed again.
proc reroute {buffers {nets {}}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $buffers {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# late rising clock arrival at a pin
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    utl::error FLW 971 "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc flop_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::env(MACRO_CLOCK_PORT)] -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set sum [expr {$sum + [rise_arrival $pin $scene]}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}

# The lane's insertion delay at a corner: the rise of its view's
# max_clock_tree_path on clk at the pin's slew, which the flops inside see
# on top of the pin's arrival (within 1 ps of flat timing on top route 13).
# The Liberty groups are cut by indentation, and braces are written as
# \u007b and \u007d to keep this script's own braces balanced.
proc lane_insertion {scene pin} {
  set file $::env(LANE_VIEWS)/spindle_lane_$scene.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\n    pin\s*\("?clk"?\)\s*\u007b} $text start]} {
    utl::error FLW 972 "no pin clk in $file"
  }
  set pin_group [string range $text [lindex $start 1] [string first "\n    \u007d" $text [lindex $start 1]]]
  if {![regexp -indices {timing_type\s*:\s*max_clock_tree_path\s*;} $pin_group start]
      || ![regexp {^\s*cell_rise\s*\((\w+)\)[^"]*"([^"]+)"} [string range $pin_group [lindex $start 1]+1 end] -> template values]
      || ![regexp "lu_table_template\\s*\\($template\\)\\s*\\u007b\[^\\u007d\]*index_1\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> index]} {
    utl::error FLW 974 "no max_clock_tree_path table on clk in $file"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  lassign [lrange $index $i-1 $i] x0 x1
  lassign [lrange $values $i-1 $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Balanced pins: each SRAM's clock buffer input and each lane's clock pin,
# with its offset from the flops' mean
set balanced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "spindle_lane"} {
    lappend balanced [list lane $name "$name/$pin_name" 0]
  } elseif {[string match macro_clock_buffer_* $name]} {
    set sram [string range $name [string length macro_clock_buffer_] end]
    lappend balanced [list sram $sram "$sram/$pin_name" [expr {-$early}] $name]
  }
}

# offset of a balanced pin from its aim at the slow corner
proc error_of {entry mean} {
  lassign $entry kind name pin offset
  if {$kind eq "lane"} {
    set offset [expr {-[lane_insertion slow $pin]}]
  }
  return [expr {[rise_arrival [get_pins $pin] slow] - $mean - $offset}]
}

set report [open $::env(LEVEL_DIR)/route/clock_balance.txt w]
extract
set mean [flop_mean slow]
puts $report [format "flops' mean arrival before balance, slow: %.1f ps" $mean]

# where a pin's pad goes: for an SRAM ahead of its own BUFx12f, for a lane
# just above its clock pin
proc pad_load {entry} {
  lassign $entry kind name pin offset buffer
  if {$kind eq "sram"} {
    return [list $buffer A]
  }
  return [list $name $::env(MACRO_CLOCK_PIN)]
}

# pads of each pin, and the best pad and error found so far
set ::pads [dict create]
set ::lifted [dict create]
set best [dict create]
set tried [dict create]
set shorter_early [dict create]
foreach entry $balanced {
  set name [lindex $entry 1]
  set error [error_of $entry $mean]
  dict set ::pads $name {}
  dict set best $name [list {} $error]
  dict set tried $name 0
  dict set shorter_early $name 0
  puts $report [format "  %-45s %+.1f ps from its aim" $name $error]
}

proc remove_pads {entry} {
  global pads block
  set name [lindex $entry 1]
  lassign [pad_load $entry] owner owner_pin
  if {[llength [dict get $pads $name]] == 0} {
    return {}
  }
  unset_dont_touch [get_cells [concat [dict get $pads $name] [list $owner]]]
  # A pad fed from the tree a level up goes back to the pin's own net first.
  set nets {}
  if {[dict exists $::lifted $name]} {
    lassign [dict get $::lifted $name] own_net parent_net
    set input [[$block findInst [lindex [dict get $pads $name] end]] findITerm A]
    $input disconnect
    $input connect $own_net
    lappend nets $parent_net
    dict unset ::lifted $name
  }
  remove_buffers [get_cells [dict get $pads $name]]
  foreach pad_name [dict get $pads $name] {
    if {[$block findInst $pad_name] ne "NULL"} {
      utl::error FLW 973 "$pad_name was not removed"
    }
  }
  if {[lindex $entry 0] eq "sram"} {
    set_dont_touch [get_cells $owner]
  }
  dict set pads $name {}
  lappend nets [[[$block findInst $owner] findITerm $owner_pin] getNet]
  return $nets
}

proc insert_pads {entry cells} {
  global pads block dbu
  set name [lindex $entry 1]
  lassign [pad_load $entry] owner owner_pin
  set box [[[$block findInst $owner] findITerm $owner_pin] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 1.0}]
  set clean [string map {[ _ ] _ . _ \\ {}} $name]
  set own_net [[[$block findInst $owner] findITerm $owner_pin] getNet]
  set lift [expr {[lindex $cells 0] eq "UP"}]
  if {$lift} {
    set cells [lrange $cells 1 end]
  }
  foreach cell $cells {
    unset_dont_touch [get_cells $owner]
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $owner/$owner_pin] \
      -location [list $x $y] -buffer_name clock_pad_$clean -net_name clock_pad_$clean]
    if {[catch {get_full_name $pad} pad_name]} {
      set pad_name [$pad getName]
    }
    if {[lindex $entry 0] eq "sram" || $owner ne $name} {
      set_dont_touch [get_cells $owner]
    }
    set_dont_touch [get_cells $pad_name]
    dict lappend pads $name $pad_name
    set owner $pad_name
    set owner_pin A
  }
  # UP: the first pad takes the clock from the net that feeds the pin's
  # own tree buffer, a stage earlier.
  if {!$lift} {
    return {}
  }
  set parent_net [[[[$own_net getFirstOutput] getInst] findITerm A] getNet]
  set input [[$block findInst $owner] findITerm A]
  unset_dont_touch [get_cells $owner]
  $input disconnect
  $input connect $parent_net
  set_dont_touch [get_cells $owner]
  dict set ::lifted $name [list $own_net $parent_net]
  return [list $own_net $parent_net]
}

# sets each listed pin to its pad, then routes and extracts
proc apply_pads {changes} {
  global pads
  global_route -start_incremental
  set nets {}
  foreach change $changes {
    lassign $change entry cells
    lappend nets {*}[remove_pads $entry]
    lappend nets {*}[insert_pads $entry $cells]
  }
  set new {}
  foreach change $changes {
    lappend new {*}[dict get $pads [lindex $change 0 1]]
  }
  reroute $new $nets
  extract
}

for {set round 1} {$round <= [llength $pad_options]} {incr round} {
  set changes {}
  foreach entry $balanced {
    set name [lindex $entry 1]
    lassign [dict get $best $name] cells error
    set index [dict get $tried $name]
    if {abs($error) <= $tolerance} {
      continue
    }
    # A pin that is late without a pad tries only pads fed a stage earlier,
    # and one that is early only the others, with more buffers only once a
    # shorter pad has left it early.
    set late [expr {$error > 0 && ($cells eq "" || [lindex $cells 0] eq "UP")}]
    set option ""
    while {$option eq "" && $index < [llength $pad_options]} {
      set candidate [lindex $pad_options $index]
      incr index
      set lift [expr {[lindex $candidate 0] eq "UP"}]
      set length [expr {[llength $candidate] - $lift}]
      if {$lift == $late && ($length == 1 || [dict get $shorter_early $name])} {
        set option $candidate
      }
    }
    dict set tried $name $index
    if {$option eq ""} {
      continue
    }
    lappend changes [list $entry $option]
  }
  if {[llength $changes] == 0} {
    break
  }
  apply_pads $changes
  set mean [flop_mean slow]
  # A pad that leaves a pin over its slew limit is not kept.
  with_output_to_variable violators {report_check_types -max_slew -violators}
  foreach change $changes {
    lassign $change entry option
    set name [lindex $entry 1]
    set error [error_of $entry $mean]
    set over 0
    foreach pin [concat [list [lindex $entry 2]] [lmap pad_name [dict get $::pads $name] { string cat $pad_name /A }]] {
      if {[string first $pin $violators] >= 0} {
        set over 1
      }
    }
    puts $report [format "round %d: %-45s %-24s %+.1f ps%s" $round $name [join $option +] $error \
      [expr {$over ? ", over its slew limit" : ""}]]
    if {!$over && $error < 0} {
      dict set shorter_early $name 1
    }
    if {!$over && abs($error) < abs([lindex [dict get $best $name] 1])} {
      dict set best $name [list $option $error]
    }
  }
}

# every pin on its best pad
set changes {}
foreach entry $balanced {
  set name [lindex $entry 1]
  set cells [lindex [dict get $best $name] 0]
  set current [lmap pad_name [dict get $::pads $name] { [[$block findInst $pad_name] getMaster] getName }]
  if {[dict exists $::lifted $name]} {
    set current [linsert $current 0 UP]
  }
  if {$current ne $cells} {
    lappend changes [list $entry $cells]
  }
}
if {[llength $changes]} {
  apply_pads $changes
}
foreach entry $balanced {
  set name [lindex $entry 1]
  puts $report [format "kept: %-45s %s" $name [join [lindex [dict get $best $name] 0] +]]
}

extract
foreach scene {slow fast} {
  set mean [flop_mean $scene]
  puts $report [format "%s: flops' mean arrival %.1f ps" $scene $mean]
  foreach entry $balanced {
    lassign $entry kind name pin
    set arrival [rise_arrival [get_pins $pin] $scene]
    if {$kind eq "lane"} {
      set offset [expr {$arrival + [lane_insertion $scene $pin] - $mean}]
      puts $report [format "  %-45s pin %.1f ps, flops %.1f ps from the mean" $name $arrival $offset]
    } else {
      puts $report [format "  %-45s pin %.1f ps, %.1f ps ahead of the mean" $name $arrival [expr {$mean - $arrival}]]
    }
  }
}
close $report
