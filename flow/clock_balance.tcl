# Clock balance on the routed level
# The SRAM taps, and at the top the lane pins, were set before routing, on
# estimates of the clock wires, and at the top extraction puts the flops
# 100 to 150 ps from either estimate. Here the tree is routed and
# extracted, so each SRAM clock pin is brought to MACRO_CLOCK_EARLY ps
# ahead of the flops' mean arrival, and each lane's flops (its clock pin
# plus the insertion delay of the lane's view) to that mean, at the slow
# corner. The SRAMs were hung MACRO_CLOCK_RESERVE ps earlier for this. Each
# round, a pin that is off tries the next pad of buffers from CLOCK_PADS in
# front of it, and keeps the one that lands it nearest its aims at SS and at
# FF. A buffer costs 40 to 50 ps at SS, and the sizes differ by 5 to 25 ps. Only the pads move, and only the nets that they
# touch are routed again. A late pin is reported and left.
#
# At the top, the registers on the clk ports' data paths come last: each
# that lies more than PORT_CLOCK_SPREAD ps from the flops' mean at SS or FF
# gets a pad the same way, so that port budgets, which count from that
# mean, hold for every one of them.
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

# The lane's insertion delay at a corner: the flops' mean arrival inside
# the lane at the pin's slew. Its view's max_clock_tree_path gives the latest
# register without derates, read at the pin's slew; the view session's
# clock figures give the derate (the latest register's arrival over the
# table's first entry) and how far the flops' mean lies before the latest.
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
  set latest_at_pin [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  set clock_file [file rootname $file].clock
  if {[catch {open $clock_file} handle]} {
    utl::error FLW 977 "no clock figures $clock_file"
  }
  set figures [read $handle]
  close $handle
  if {![regexp {mean ([-\d.]+) latest ([-\d.]+)} $figures -> mean latest] || [lindex $values 0] <= 0} {
    utl::error FLW 978 "no flops' mean and latest arrival in $clock_file"
  }
  return [expr {$latest_at_pin * $latest / [lindex $values 0] - ($latest - $mean)}]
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

# Registers on the data paths of the PORT_CLOCK_PORTS, standard cells on
# clk only: the lanes and SRAMs behind a port are timed by their views.
# port_path_pins PORTS DIRECTION, from the hook that sources this script,
# gives the endpoints that inputs reach or the startpoints that reach
# outputs.
if {[info exists ::env(PORT_CLOCK_PORTS)]} {
  set registers [dict create]
  foreach cell [all_registers -clock [get_clocks $::env(MACRO_CLOCK_PORT)] -edge_triggered] {
    dict set registers [get_full_name $cell] 1
  }
  set port_pins {}
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $::env(PORT_CLOCK_PORTS)]
    if {[llength $ports] == 0} {
      continue
    }
    set port_pins [concat $port_pins [port_path_pins $ports $direction]]
  }
  set port_registers [dict create]
  foreach pin $port_pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0 || ![dict exists $registers [get_full_name $cell]]} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      utl::error FLW 979 "[get_full_name $cell] has [llength $clock_pin] clock pins"
    }
    dict set port_registers [$inst getName] [get_full_name $clock_pin]
  }
  if {[dict size $port_registers] == 0} {
    utl::error FLW 980 "no register on the paths of $::env(PORT_CLOCK_PORTS)"
  }
  dict for {name clock_pin} $port_registers {
    lappend balanced [list port $name $clock_pin 0]
  }
}

# Where LANE_CLOCK_AIM is set, the lanes' flops are aimed that many ps
# after the top's at SS and at FF.
proc lane_aim {scene} {
  if {![info exists ::env(LANE_CLOCK_AIM)]} {
    return 0.0
  }
  return [lindex $::env(LANE_CLOCK_AIM) [expr {$scene eq "slow" ? 0 : 1}]]
}

# offsets of a balanced pin from its aims at the slow and the fast corner,
# given the flops' mean arrival at each
proc errors_of {entry means} {
  lassign $entry kind name pin
  set errors {}
  foreach scene {slow fast} {
    if {$kind eq "lane"} {
      set offset [expr {[lane_aim $scene] - [lane_insertion $scene $pin]}]
    } elseif {$kind eq "port"} {
      set offset 0.0
    } else {
      set offset [expr {$scene eq "slow" ? -$::env(MACRO_CLOCK_EARLY) : -$::env(MACRO_CLOCK_EARLY_FAST)}]
    }
    lappend errors [expr {[rise_arrival [get_pins $pin] $scene] - [dict get $means $scene] - $offset}]
  }
  return $errors
}

proc flop_means {} {
  return [dict create slow [flop_mean slow] fast [flop_mean fast]]
}

# a pin is judged by the larger of its two offsets
proc score {entry errors} {
  return [expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}]
}

# Where CLOCK_NET_SLEW is set, clock nets over it get the next stronger
# driver of the same kind, in place, so that the B stepping's 75 ps limit
# finds the tree ready and leaves it as it is. It runs before the balance,
# since a stronger driver moves the flops' mean, and once more after it.
proc stronger {master} {
  if {![regexp {^(BUF|CKINVDC|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master -> kind size suffix flavour]} {
    return ""
  }
  set sizes {2 3 4 5 6 8 10 12 16 24}
  foreach next [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    foreach candidate [list ${kind}x${next}${suffix}_$flavour ${kind}x${next}f_$flavour ${kind}x${next}_$flavour] {
      if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}

# worst slew at the loads of a net
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins -quiet [$iterm getName]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  return $worst
}

proc fix_clock_slews {report} {
  if {![info exists ::env(CLOCK_NET_SLEW)]} {
    return
  }
  for {set round 1} {$round <= 6} {incr round} {
    set resized {}
    foreach net [[ord::get_db_block] getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
        continue
      }
      set worst [net_slew $net]
      set inst [$driver getInst]
      set master [stronger [[$inst getMaster] getName]]
      if {$worst > $::env(CLOCK_NET_SLEW) && $master ne ""} {
        puts $report [format "clock net %s at %.1f ps: %s from %s to %s" [$net getName] $worst \
          [$inst getName] [[$inst getMaster] getName] $master]
        set touched [expr {![catch {get_property [get_cells [$inst getName]] dont_touch} value] && $value}]
        unset_dont_touch [get_cells [$inst getName]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        if {$touched} {
          set_dont_touch [get_cells [$inst getName]]
        }
        lappend resized [$inst getName]
      }
    }
    if {[llength $resized] == 0} {
      return
    }
    global_route -start_incremental
    reroute $resized
    extract
  }
}

set report [open $::env(LEVEL_DIR)/route/clock_balance.txt w]
extract
fix_clock_slews $report
set means [flop_means]
puts $report [format "flops' mean arrival before balance: %.1f ps at SS, %.1f ps at FF" \
  [dict get $means slow] [dict get $means fast]]

# where a pin's pad goes: for an SRAM ahead of its own BUFx12f, for a lane
# just above its clock pin
proc pad_load {entry} {
  lassign $entry kind name pin offset buffer
  if {$kind eq "sram"} {
    return [list $buffer A]
  }
  if {$kind eq "port"} {
    return [list $name [lindex [split $pin /] end]]
  }
  return [list $name $::env(MACRO_CLOCK_PIN)]
}

# pads of each pin, and the best pad and error found so far
set ::pads [dict create]
set ::lifted [dict create]
set ::tap_choice [dict create]
set best [dict create]
set tried [dict create]
set shorter_early [dict create]
foreach entry $balanced {
  set name [lindex $entry 1]
  set errors [errors_of $entry $means]
  dict set ::pads $name {}
  dict set best $name [list {} {*}$errors]
  dict set tried $name 0
  puts $report [format "  %-45s %+.1f ps from its aim at SS, %+.1f ps at FF" $name {*}$errors]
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

# Outputs of the free tree's stages with an even number of inversions
# above them, the pads and macro buffers left out
proc even_taps {} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [list [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] kind]} {
        continue
      }
      set inverted [expr {$inversions + ($kind ne "BUF")}]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {$inverted % 2 == 0 && ![regexp {^(macro_clock_buffer|clock_pad)_} [$inst getName]]} {
        lappend taps $output
      }
      lappend queue [list [$output getNet] $inverted]
    }
  }
  return $taps
}

# TAP: the tap, chosen once a pin, whose extracted arrival plus its wire
# to the pad (about 0.3 ps a micron at SS) and the pad and buffer that
# follow (about 70 ps) lands the pin some 20 ps early. A longer pad on the
# same tap drives the long wire from its far end.
proc tap_for {entry x y} {
  set name [lindex $entry 1]
  if {[dict exists $::tap_choice $name]} {
    return [dict get $::tap_choice $name]
  }
  set aim [expr {$::tap_aim($name) - 20.0}]
  set best ""
  foreach tap [even_taps] {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x / $::dbu - $x) + abs($tap_y / $::dbu - $y))}]
    if {$distance > 150.0} {
      continue
    }
    set arrival [rise_arrival [get_pins [$tap getName]] slow]
    set score [expr {abs($arrival + 0.3 * $distance + 70.0 - $aim)}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score [$tap getNet]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "no tap of the tree within 150 um of $name"
  }
  dict set ::tap_choice $name [lindex $best 1]
  return [lindex $best 1]
}

proc insert_pads {entry cells} {
  global pads block dbu
  set name [lindex $entry 1]
  lassign [pad_load $entry] owner owner_pin
  set box [[[$block findInst $owner] findITerm $owner_pin] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 1.0}]
  set clean [string map {[ _ ] _ . _ \\ {} $ _} $name]
  set own_net [[[$block findInst $owner] findITerm $owner_pin] getNet]
  set lift [lindex $cells 0]
  if {$lift in {UP TAP}} {
    set cells [lrange $cells 1 end]
  } else {
    set lift ""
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
  if {$lift eq ""} {
    return {}
  }
  if {$lift eq "UP"} {
    # UP: the first pad takes the clock from the net that feeds the pin's
    # own tree stage, or the one above it where that stage inverts, so
    # that the clock keeps its sense.
    set parent_net $own_net
    set inversions 0
    while {$parent_net eq $own_net || $inversions % 2} {
      set driver [[$parent_net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName] kind]} {
        utl::error FLW 975 "no tree stage above [$own_net getName]"
      }
      incr inversions [expr {$kind ne "BUF"}]
      set parent_net [[$driver findITerm A] getNet]
    }
  } else {
    set parent_net [tap_for $entry $x $y]
  }
  set input [[$block findInst $owner] findITerm A]
  unset_dont_touch [get_cells $owner]
  $input disconnect
  $input connect $parent_net
  # With more than one buffer, the first stands by the tap's driver and
  # drives the long wire itself.
  if {[llength $cells] > 1} {
    [$block findInst $owner] setLocation {*}[[[$parent_net getFirstOutput] getInst] getLocation]
  }
  set_dont_touch [get_cells $owner]
  dict set ::lifted $name [list $own_net $parent_net $lift]
  return [list $own_net $parent_net]
}

# the cell that drives a lane pin and nothing else: its first pad, or else
# the tree buffer on its net
proc pin_driver {entry} {
  set name [lindex $entry 1]
  if {[llength [dict get $::pads $name]]} {
    return [$::block findInst [lindex [dict get $::pads $name] 0]]
  }
  set net [[[$::block findInst $name] findITerm $::env(MACRO_CLOCK_PIN)] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
      || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

proc swap_driver {inst master} {
  set name [$inst getName]
  set touched [expr {![catch {get_property [get_cells $name] dont_touch} value] && $value}]
  unset_dont_touch [get_cells $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$touched} {
    set_dont_touch [get_cells $name]
  }
}

# a driver whose nets break the slew limit, or CLOCK_NET_SLEW where set
proc driver_over {inst violators} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[string first [$load getName] $violators] >= 0} {
        return 1
      }
    }
    if {[info exists ::env(CLOCK_NET_SLEW)] && [net_slew $net] > $::env(CLOCK_NET_SLEW)} {
      return 1
    }
  }
  return 0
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

# Late port registers
# A pad only delays a register, and one fed from an earlier tap of the tree
# takes a long wire. A port register that is late at SS is first moved, by
# its clock pin alone, to the leaf net within PORT_REHANG_DISTANCE um whose
# registers the clock reaches nearest the flops' mean at both corners, two
# registers at most to a leaf. A leaf net is one that drives clock pins of
# registers on clk, so the register keeps its edge.
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]
          && [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {[llength $pin] == 0 || [catch {list [rise_arrival $pin slow] [rise_arrival $pin fast]} arrivals]} {
          continue
        }
        lassign [[$net getFirstOutput] getInst] driver
        lassign [$driver getLocation] x y
        dict set leaves [$net getName] [list $net {*}$arrivals [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
        break
      }
    }
  }
  return $leaves
}

proc rehang_late_registers {phase means limit report} {
  set late {}
  foreach entry $phase {
    lassign [errors_of $entry $means] error error_fast
    if {$error > $limit} {
      lappend late $entry
    }
  }
  if {[llength $late] == 0} {
    return
  }
  set leaves [leaf_arrivals]
  set taken [dict create]
  global_route -start_incremental
  set nets {}
  foreach entry $late {
    lassign $entry kind name pin
    set iterm [[$::block findInst $name] findITerm [lindex [split $pin /] end]]
    lassign [[$::block findInst $name] getLocation] x y
    set x [expr {$x / $::dbu}]
    set y [expr {$y / $::dbu}]
    set best ""
    dict for {leaf record} $leaves {
      lassign $record net slow fast leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $::env(PORT_REHANG_DISTANCE)
          || ([dict exists $taken $leaf] && [dict get $taken $leaf] >= 2)} {
        continue
      }
      set score [expr {max(abs($slow - [dict get $means slow]), abs($fast - [dict get $means fast]))}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net]
      }
    }
    set old [$iterm getNet]
    if {$best eq "" || [lindex $best 1] eq $old} {
      puts $report [format "rehang: %-45s no earlier leaf within %s um" $name $::env(PORT_REHANG_DISTANCE)]
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    dict incr taken [[lindex $best 1] getName]
    lappend nets $old [lindex $best 1]
    puts $report [format "rehang: %-45s from %s to %s" $name [$old getName] [[lindex $best 1] getName]]
  }
  if {[llength $nets]} {
    reroute {} [lsort -unique $nets]
    extract
  }
}

# Registers still late then share a feed: a chain of buffers from a tap of
# the tree that a strong buffer drives, the head beside the tap, one more
# every PORT_FEED_REACH um on the way, and the tail among the registers, so
# that no stage drives a long wire into the tree's net or its own. Each of
# the taps nearest in arrival is tried, and the feed keeps the one that
# lands the registers nearest the flops' mean at both corners within the
# slew limits; a group that no tap serves goes back to its leaves.
#
# Where MACRO_CLOCK_FEED is set, an SRAM that is late gets a feed of its
# own in the same way, into its macro clock buffer, aimed that buffer's
# delay ahead of its own aim. It keeps the feed only where that lands it
# nearer its aims than it was.
proc feed_load {entry} {
  lassign $entry kind name pin offset buffer
  if {$kind eq "sram"} {
    set inst [$::block findInst $buffer]
    return [list $inst [$inst findITerm A]]
  }
  set inst [$::block findInst $name]
  return [list $inst [$inst findITerm [lindex [split $pin /] end]]]
}
proc feed_chain {name tap x y} {
  set block $::block
  set master [[ord::get_db] findMaster $::env(PORT_FEED_BUFFER)]
  lassign [[$tap getInst] getLocation] tap_x tap_y
  set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $::dbu}]
  set stages [expr {max(2, int(ceil($distance / $::env(PORT_FEED_REACH))) + 1)}]
  set previous [$tap getNet]
  set names {}
  set nets [list $previous]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stage == $stages - 1 ? 1.0 : double($stage) / ($stages - 1)}]
    set stage_name [expr {$stage == $stages - 1 ? $name : "${name}_$stage"}]
    set inst [odb::dbInst_create $block $master $stage_name]
    $inst setLocation [expr {round($tap_x + ($x - $tap_x) * $fraction)}] [expr {round($tap_y + ($y - $tap_y) * $fraction)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block ${stage_name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend names $stage_name
    lappend nets $net
    set previous $net
  }
  return [list $names $nets $previous]
}

proc remove_chain {names} {
  foreach stage_name $names {
    set inst [$::block findInst $stage_name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc feed_late_registers {phase means limit report} {
  set late {}
  foreach entry $phase {
    lassign [errors_of $entry $means] error error_fast
    if {$error > $limit} {
      lappend late $entry
    }
  }
  # groups of registers within PORT_FEED_SPAN um of the first
  set groups {}
  foreach entry $late {
    lassign [[lindex [feed_load $entry] 0] getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($group_x - $x) + abs($group_y - $y) <= $::env(PORT_FEED_SPAN) * $::dbu} {
        lset groups $i [list $group_x $group_y [concat $members [list $entry]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $entry]]
    }
  }
  set index 0
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0.0
    set sum_y 0.0
    set leaves {}
    set original 0.0
    foreach entry $members {
      lassign [feed_load $entry] inst iterm
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend leaves [list $iterm [$iterm getNet]]
      set original [expr {max($original, [score $entry [errors_of $entry $means]])}]
    }
    set x [expr {round($sum_x / [llength $members])}]
    set y [expr {round($sum_y / [llength $members])}]
    # an SRAM's feed ends at its macro clock buffer, a BUFx12f and its short
    # wire to the pin (about 30 ps at SS)
    set target [dict get $means slow]
    set kind [lindex $members 0 0]
    if {$kind eq "sram"} {
      set target [expr {$target - $::env(MACRO_CLOCK_EARLY) - 30.0}]
    }
    # taps by arrival plus about 30 ps a stage and 0.3 ps a micron at SS
    set ranked {}
    foreach tap [even_taps] {
      if {![regexp {x(1[0-9]|2[0-9])} [[[$tap getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$tap getInst] getLocation] tap_x tap_y
      set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $::dbu}]
      set stages [expr {max(2, int(ceil($distance / $::env(PORT_FEED_REACH))) + 1)}]
      set arrival [rise_arrival [get_pins [$tap getName]] slow]
      lappend ranked [list [expr {abs($arrival + 30.0 * $stages + 0.3 * $distance - $target)}] $tap]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 7]
    # macro clock buffers are held; they are let go while their input moves
    if {$kind eq "sram"} {
      foreach entry $members {
        unset_dont_touch [get_cells [lindex $entry 4]]
      }
    }
    set best ""
    set trial 0
    foreach candidate [concat $ranked [list {}]] {
      # Every trial names its cells and nets anew, since the router keeps the
      # guides of a removed net under its name.
      set name ${kind}_clock_feed_${index}_[incr trial]
      # the last pass builds the best chain again, or restores the leaves
      if {$candidate eq ""} {
        if {$best eq "" || ($kind eq "sram" && [lindex $best 0] >= $original)} {
          set best ""
          break
        }
        set candidate [list 0 [lindex $best 1]]
      }
      set tap [lindex $candidate 1]
      global_route -start_incremental
      lassign [feed_chain $name $tap $x $y] names nets tail_net
      foreach leaf $leaves {
        lassign $leaf iterm net
        $iterm disconnect
        $iterm connect $tail_net
        lappend nets $net
      }
      reroute $names [lsort -unique $nets]
      extract
      if {$best ne "" && [lindex $best 1] eq $tap && $candidate eq [list 0 $tap]} {
        break
      }
      with_output_to_variable violators {report_check_types -max_slew -violators}
      set over 0
      foreach stage_name $names {
        if {[driver_over [$::block findInst $stage_name] $violators]} {
          set over 1
        }
      }
      set means_now [flop_means]
      set score 0.0
      set errors {}
      foreach entry $members {
        lassign [errors_of $entry $means_now] error error_fast
        lappend errors $error
        set score [expr {max($score, abs($error), abs($error_fast))}]
      }
      puts $report [format "feed: %s, %d %s, %d stages from %s: %+.1f to %+.1f ps at SS%s" $name [llength $members] \
        [expr {$kind eq "sram" ? "SRAMs" : "registers"}] \
        [llength $names] [$tap getName] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] \
        [expr {$over ? ", over its slew limit" : ""}]]
      if {!$over && ($best eq "" || $score < [lindex $best 0])} {
        set best [list $score $tap]
      }
      # back to the leaves before the next tap
      global_route -start_incremental
      set nets [list [$tap getNet]]
      foreach leaf $leaves {
        lassign $leaf iterm net
        $iterm disconnect
        $iterm connect $net
        lappend nets $net
      }
      remove_chain $names
      reroute {} [lsort -unique $nets]
      extract
    }
    incr index
    if {$kind eq "sram"} {
      foreach entry $members {
        set_dont_touch [get_cells [lindex $entry 4]]
      }
    }
    if {$best eq ""} {
      puts $report [format "feed: %s, no tap keeps its nets within the slew limit%s; its %d %s stay on their leaves" \
        $name [expr {$kind eq "sram" ? " and lands them nearer" : ""}] [llength $members] \
        [expr {$kind eq "sram" ? "SRAMs" : "registers"}]]
      continue
    }
    set_dont_touch [get_cells $names]
    puts $report [format "feed: %s kept from %s" $name [[lindex $best 1] getName]]
  }
}

# The SRAMs first, whose pads may hang on the tree's nets, then the lanes,
# whose pads sit by their own pins, and the port registers last, which are
# only held within PORT_CLOCK_SPREAD of the mean.
foreach kind {sram lane port} {
  set phase [lsearch -all -inline -index 0 $balanced $kind]
  if {[llength $phase] == 0} {
    continue
  }
  set limit $tolerance
  if {$kind eq "port"} {
    set limit $::env(PORT_CLOCK_SPREAD)
  }
  set means [flop_means]
  if {$kind eq "sram" && [info exists ::env(MACRO_CLOCK_FEED)]} {
    feed_late_registers $phase $means $limit $report
    set means [flop_means]
  }
  if {$kind eq "port"} {
    rehang_late_registers $phase $means $limit $report
    set means [flop_means]
    feed_late_registers $phase $means $limit $report
    set means [flop_means]
  }
  foreach entry $phase {
    dict set best [lindex $entry 1] [list {} {*}[errors_of $entry $means]]
  }
  for {set round 1} {$round <= [llength $pad_options]} {incr round} {
    set changes {}
    foreach entry $phase {
      set name [lindex $entry 1]
      lassign [dict get $best $name] cells error error_fast
      set index [dict get $tried $name]
      if {[score $entry [list $error $error_fast]] <= $limit} {
        continue
      }
      # A pin that is late without a pad tries only pads fed from elsewhere
      # in the tree (UP, TAP), and one that is early only plain pads, each
      # kind with more buffers only once a shorter pad of it has left the
      # pin early; pads fed from elsewhere try their longer forms too, since
      # their wire may leave the single one over its slew limit.
      set lifted [expr {$cells eq "" ? $error > 0 : [lindex $cells 0] in {UP TAP}}]
      set option ""
      while {$option eq "" && $index < [llength $pad_options]} {
        set candidate [lindex $pad_options $index]
        incr index
        set lift [expr {[lindex $candidate 0] in {UP TAP}}]
        set length [expr {[llength $candidate] - $lift}]
        if {$lift == $lifted && ($length == 1 || $lift || [dict exists $shorter_early $name,$lift])} {
          set option $candidate
        }
      }
      set ::tap_aim($name) [expr {[rise_arrival [get_pins [lindex $entry 2]] slow] - $error}]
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
    set means [flop_means]
    # A pad that leaves a pin over its slew limit is not kept.
    with_output_to_variable violators {report_check_types -max_slew -violators}
    foreach change $changes {
      lassign $change entry option
      set name [lindex $entry 1]
      set errors [errors_of $entry $means]
      set error [lindex $errors 0]
      # the pin that the last pad drives: the lane's clock pin or the SRAM's
      # own buffer
      set over [expr {[string first [join [pad_load $entry] /] $violators] >= 0}]
      # and where CLOCK_NET_SLEW is set, a pad whose nets, the one that feeds
      # it included, go over it
      if {[info exists ::env(CLOCK_NET_SLEW)]} {
        foreach pad_name [dict get $::pads $name] {
          foreach iterm [[$block findInst $pad_name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [net_slew [$iterm getNet]] > $::env(CLOCK_NET_SLEW)} {
              set over 1
            }
          }
        }
      }
      puts $report [format "round %d: %-45s %-24s %+.1f ps at SS, %+.1f ps at FF%s" $round $name [join $option +] \
        {*}$errors [expr {$over ? ", over its slew limit" : ""}]]
      if {!$over && $error < 0} {
        dict set shorter_early $name,[expr {[lindex $option 0] in {UP TAP}}] 1
      }
      if {!$over && [score $entry $errors] < [score $entry [lrange [dict get $best $name] 1 2]]} {
        dict set best $name [list $option {*}$errors]
      }
    }
  }

  # every pin on its best pad
  set changes {}
  foreach entry $phase {
    set name [lindex $entry 1]
    set cells [lindex [dict get $best $name] 0]
    set current [lmap pad_name [dict get $::pads $name] { [[$block findInst $pad_name] getMaster] getName }]
    if {[dict exists $::lifted $name]} {
      set current [linsert $current 0 [lindex [dict get $::lifted $name] 2]]
    }
    if {$current ne $cells} {
      lappend changes [list $entry $cells]
    }
  }
  if {[llength $changes]} {
    apply_pads $changes
  }

  # Drivers of the lane pins
  # A pin that no pad brings within the tolerance is often early at one
  # corner and late at the other, which a longer path can't mend. The cell
  # that drives it alone, its first pad or a tree buffer, then tries the
  # masters of CLOCK_DRIVER_SWAPS in place, since sizes and threshold
  # voltages move the slow and the fast corner by different amounts.
  if {$kind eq "lane" && [info exists ::env(CLOCK_DRIVER_SWAPS)]} {
    set means [flop_means]
    set drivers [dict create]
    foreach entry $phase {
      set name [lindex $entry 1]
      set errors [errors_of $entry $means]
      set driver [pin_driver $entry]
      if {[score $entry $errors] <= $limit || $driver eq ""} {
        continue
      }
      dict set drivers $name [list $entry $driver [[$driver getMaster] getName] [score $entry $errors]]
    }
    foreach master $::env(CLOCK_DRIVER_SWAPS) {
      set moved {}
      dict for {name record} $drivers {
        lassign $record entry driver
        if {[[$driver getMaster] getName] ne $master} {
          lappend moved $name
        }
      }
      if {[llength $moved] == 0} {
        continue
      }
      global_route -start_incremental
      foreach name $moved {
        swap_driver [lindex [dict get $drivers $name] 1] $master
      }
      reroute [lmap name $moved { [lindex [dict get $drivers $name] 1] getName }]
      extract
      with_output_to_variable violators {report_check_types -max_slew -violators}
      foreach name $moved {
        lassign [dict get $drivers $name] entry driver kept kept_score
        set errors [errors_of $entry $means]
        set over [driver_over $driver $violators]
        puts $report [format "driver: %-45s %-24s %+.1f ps at SS, %+.1f ps at FF%s" $name $master \
          {*}$errors [expr {$over ? ", over its slew limit" : ""}]]
        if {!$over && [score $entry $errors] < $kept_score} {
          dict set drivers $name [list $entry $driver $master [score $entry $errors]]
        }
      }
    }
    # every driver on its best master
    set moved {}
    dict for {name record} $drivers {
      lassign $record entry driver kept
      puts $report [format "kept driver: %-45s %s %s" $name [$driver getName] $kept]
      if {[[$driver getMaster] getName] ne $kept} {
        lappend moved [$driver getName]
      }
    }
    if {[llength $moved]} {
      global_route -start_incremental
      dict for {name record} $drivers {
        lassign $record entry driver kept
        swap_driver $driver $kept
      }
      reroute $moved
      extract
    }
  }
}
foreach entry $balanced {
  set name [lindex $entry 1]
  puts $report [format "kept: %-45s %s" $name [join [lindex [dict get $best $name] 0] +]]
}

extract
fix_clock_slews $report
foreach scene {slow fast} {
  set mean [flop_mean $scene]
  puts $report [format "%s: flops' mean arrival %.1f ps" $scene $mean]
  foreach entry $balanced {
    lassign $entry kind name pin
    set arrival [rise_arrival [get_pins $pin] $scene]
    if {$kind eq "lane"} {
      set offset [expr {$arrival + [lane_insertion $scene $pin] - $mean}]
      puts $report [format "  %-45s pin %.1f ps, flops %.1f ps from the mean (aim %+.1f)" $name $arrival $offset [lane_aim $scene]]
    } elseif {$kind eq "port"} {
      puts $report [format "  %-45s pin %.1f ps, %+.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
    } else {
      puts $report [format "  %-45s pin %.1f ps, %.1f ps ahead of the mean" $name $arrival [expr {$mean - $arrival}]]
    }
  }
}
close $report
