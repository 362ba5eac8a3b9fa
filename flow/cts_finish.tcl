# Clock tree: macro clocks, constraints over the tree, timing repair
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set out $::env(LEVEL_DIR)/cts
file mkdir $out

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock root buffer at the pin
# The tree builder roots the tree in the middle of the level, so the clock
# pin would drive the long wire to it. In the level's views that wire's
# slew sets the pin's transition limit, so a buffer by the pin drives it.
if {[info exists ::env(CLOCK_ROOT_BUFFER)]} {
  set port [$block findBTerm $::env(MACRO_CLOCK_PORT)]
  set pin_box [$port getBBox]
  set die [$block getDieArea]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  set y [expr {min(max($y, [$die yMin] / double($dbu) + 2.0), [$die yMax] / double($dbu) - 2.0)}]
  set loads [lmap iterm [[$port getNet] getITerms] { get_pins [$iterm getName] }]
  set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -load_pins $loads -location [list $x $y] \
    -buffer_name clock_root -net_name clock_root]
  if {[catch {get_full_name $root} root_name]} {
    set root_name [$root getName]
  }
  [[[$block findInst $root_name] findITerm Y] getNet] setSigType CLOCK
  set_dont_touch [get_cells $root_name]
  estimate_parasitics -placement
  puts [format "cts: clock root buffer %s at (%.2f, %.2f), driving %d pins" $root_name $x $y [llength $loads]]
}

# late rising clock arrival at a pin, slow scene
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max($count, 1)}]
}

# Buffers and inverters of the free tree, from the clock port down to the
# first gate or register, with the number of inversions above each.
proc tree_taps {port} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master kind]} {
        continue
      }
      set inverted [expr {$inversions + ($kind ne "BUF")}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend taps [list $output $inverted]
          lappend queue [list [$output getNet] $inverted]
        }
      }
    }
  }
  return $taps
}

# Macro clock pins, hung early on the register tree
# Each macro gets a buffer beside its clock pin, fed from a tree buffer of
# its own. The ten taps whose arrival and distance promise the aim best are
# tried in turn and the one that lands the pin nearest it is kept. Taps are
# not shared, because a few wires more on one leaf net slow its flops and
# the macros on it alike.
#
# A pin that no near tap lands within MACRO_CLOCK_LATE ps after the aim is
# fed by a chain from one of the earliest taps within MACRO_CLOCK_SPAN um:
# a buffer of the same kind every MACRO_CLOCK_REACH um, the first beside
# the tap, so that the tap sees one input and each stage drives a short
# wire. Such a tap may be shared.
set mean [register_mean_arrival]
# A level whose macro clocks are balanced after routing hangs them earlier
# by MACRO_CLOCK_RESERVE, since that balance can only delay them.
set reserve [expr {[info exists ::env(MACRO_CLOCK_RESERVE)] ? $::env(MACRO_CLOCK_RESERVE) : 0}]
set aim [expr {$mean - $::env(MACRO_CLOCK_EARLY) - $reserve}]
set free {}
foreach entry [tree_taps $::env(MACRO_CLOCK_PORT)] {
  lassign $entry iterm inverted
  if {$inverted % 2 == 0} {
    lappend free [list $iterm [rise_arrival [get_pins [$iterm getName]]]]
  }
}
if {[llength $free] == 0} {
  utl::error FLW 932 "no buffer of the clock tree to hang the macros on"
}

set buffer_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]

# feed_chain NAME TAP X Y: buffers from the tap's location towards (X, Y),
# the last one's output left open; returns the cells and that output. A
# net keeps a name apart from its cell's, as the netlist needs.
proc feed_chain {name tap x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  lassign [[$tap getInst] getLocation] tap_x tap_y
  set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / [$block getDbUnitsPerMicron]}]
  set stages [expr {max(1, int(ceil($distance / $::env(MACRO_CLOCK_REACH))))}]
  set previous [$tap getNet]
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set inst [odb::dbInst_create $block $master "macro_clock_feed_${stage}_$name"]
    $inst setLocation [expr {round($tap_x + ($x - $tap_x) * $fraction)}] [expr {round($tap_y + ($y - $tap_y) * $fraction)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    set net [odb::dbNet_create $block "macro_clock_feed_${stage}_${name}_clock"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend cells $inst
    set previous $net
  }
  return [list $cells $previous]
}

proc remove_chain {cells} {
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set all_taps $free
# a BUFx12f and its short wire to the pin, at SS
set buffer_delay 30.0
set buffers {}
foreach entry $::macro_clocks {
  lassign $entry name
  set inst [$block findInst $name]
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set west [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])}]
  set gap [expr {round(2.0 * $dbu)}]
  set x [expr {$west ? [$box xMin] - $gap - [$buffer_master getWidth] : [$box xMax] + $gap}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$name"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set ranked {}
  foreach tap $free {
    lassign $tap iterm arrival
    if {$arrival eq ""} {
      continue
    }
    lassign [[$iterm getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival + $buffer_delay - $aim) + 0.2 * $distance}] $iterm]
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 933 "no tap with a clock arrival for $name, of [llength $free] free taps"
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
    set iterm [lindex $candidate 1]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$iterm getNet]
    estimate_parasitics -placement
    set arrival [rise_arrival [get_pins "$name/$::env(MACRO_CLOCK_PIN)"]]
    if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
      set best [list $arrival $iterm]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[lindex $best 1] getNet]
  set near [lindex $best 1]

  # a chain from an earlier tap, where the near taps land late
  if {[info exists ::env(MACRO_CLOCK_LATE)] && [lindex $best 0] - $aim > $::env(MACRO_CLOCK_LATE)} {
    set clean [string map {[ _ ] _ . _ \\ {} $ _} $name]
    set early {}
    foreach tap $all_taps {
      lassign $tap iterm arrival
      lassign [[$iterm getInst] getLocation] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      if {$arrival ne "" && $distance <= $::env(MACRO_CLOCK_SPAN)} {
        lappend early [list $arrival $iterm]
      }
    }
    set chosen ""
    foreach candidate [lrange [lsort -real -index 0 $early] 0 5] {
      set iterm [lindex $candidate 1]
      lassign [feed_chain $clean $iterm $x $y] cells output
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $output
      estimate_parasitics -placement
      set arrival [rise_arrival [get_pins "$name/$::env(MACRO_CLOCK_PIN)"]]
      remove_chain $cells
      if {abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
        set best [list $arrival $iterm]
        set chosen $iterm
      }
    }
    [$buffer findITerm A] disconnect
    if {$chosen eq ""} {
      [$buffer findITerm A] connect [[lindex $best 1] getNet]
    } else {
      lassign [feed_chain $clean $chosen $x $y] cells output
      [$buffer findITerm A] connect $output
      foreach inst $cells {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
  if {[lindex $best 1] eq $near} {
    set free [lsearch -all -inline -not -index 0 $free $near]
  }
  set_dont_touch [get_cells [$buffer getName]]
  lappend buffers $buffer
}
estimate_parasitics -placement
global_connect

set report [open $out/macro_clocks.txt w]
puts $report [format "register mean arrival, slow: %.1f ps" $mean]
foreach buffer $buffers {
  set name [string range [$buffer getName] [string length macro_clock_buffer_] end]
  set arrival [rise_arrival [get_pins "$name/$::env(MACRO_CLOCK_PIN)"]]
  puts $report [format "%-45s %-30s arrival %.1f ps, %.1f ps early" $name \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$mean - $arrival}]]
}
close $report

# Port budgets follow the built tree.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_DIR)/test_nets.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt
foreach scene {slow fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -digits 1 > $out/setup_$scene.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 10 -digits 1 > $out/hold_$scene.rpt
}
set summary [open $out/summary.txt w]
foreach scene {slow fast} {
  puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}
close $summary
write_def $out/$::env(DESIGN_NAME).def
