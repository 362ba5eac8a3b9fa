# Stepping B: one ECO round on a routed database
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set out $::env(ECO_DIR)
file mkdir $out

# Both corners, the start database, B's constraints and the start's parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# pin of least slew slack at one corner, from the limit report: slack,
# slew, limit and pin
proc worst_slew {corner {net ""}} {
  set options [list -max_slew -scenes $corner -digits 1]
  if {$net ne ""} {
    lappend options -net $net
  }
  with_output_to_variable text {report_check_types {*}$options}
  if {[regexp -line {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> pin limit slew slack]} {
    return [list $slack $slew $limit $pin]
  }
  return ""
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Figures of a stage, one line a corner: setup and hold WNS, the least slew
# slack on any pin and on clock nets, with the slew and limit there, and
# the count of slew misses
proc figures {stage} {
  global out
  set handle [open $out/figures.txt a]
  foreach corner $::env(CORNERS) {
    set clock_worst {}
    foreach net [clock_nets] {
      set check [worst_slew $corner $net]
      if {$check ne "" && ($clock_worst eq "" || [lindex $check 0] < [lindex $clock_worst 0])} {
        set clock_worst $check
      }
    }
    with_output_to_variable text {report_check_types -max_slew -scenes $corner -violators}
    set misses [regexp -all -line {\(VIOLATED\)} $text]
    lassign [worst_slew $corner] slack slew limit pin
    lassign $clock_worst clock_slack clock_slew clock_limit clock_pin
    set line [format "%-6s %-4s setup_wns_ps %6.1f hold_wns_ps %5.1f slew_slack_ps %5.1f (%.1f of %.1f at %s) clock_slew_slack_ps %5.1f (%.1f of %.1f at %s) slew_misses %d" \
      $stage $corner [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
      $slack $slew $limit $pin $clock_slack $clock_slew $clock_limit $clock_pin $misses]
    puts $line
    puts $handle $line
  }
  close $handle
}

file delete $out/figures.txt
figures before

# Start state of every cell and net, to find what the round changes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# The clock tree is frozen, so its cells are kept from every repair.
set clock_cells {}
foreach name [clock_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      lappend clock_cells [$inst getName]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
if {[llength $clock_cells]} {
  set_dont_touch [get_cells $clock_cells]
}
puts "eco: [llength $clock_cells] clock tree cells kept"

remove_fillers
global_route -start_incremental

# Slew and load
# scan_en and test_mode are constants under the functional constraints,
# which would leave their nets out of the repair, so the case analysis is
# lifted for it and the constraints read again after.
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Clock nets over a pin's slew limit
# The tree stays as A built it, but a clock net that breaks a limit gets a
# stronger driver of the same kind, the weakest that keeps the slew margin.
# Nets within their limits are left alone, even inside the margin.
# A lane's clock pin takes the limit that the lane's view derives from its
# own tree, which is lower than the SDC's.
proc net_slew_slack {corner net} {
  with_output_to_variable text {report_check_types -max_slew -scenes $corner -net $net -digits 2}
  if {[regexp -line {^\s*\S+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> limit slew slack]} {
    return [list $limit $slew $slack]
  }
  return ""
}
proc clock_net_misses {share} {
  set misses {}
  foreach name [clock_nets] {
    foreach corner $::env(CORNERS) {
      set check [net_slew_slack $corner $name]
      if {$check ne "" && [lindex $check 1] > $share * [lindex $check 0]} {
        lappend misses $name
        break
      }
    }
  }
  return $misses
}
proc stronger_masters {master} {
  if {![regexp {^([A-Z]+)x(\d+)(p\d+)?(f?)_(ASAP7_75t_\w+)$} $master -> kind drive fraction fast suffix]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet "${kind}x*_$suffix"] {
    set name [get_name $cell]
    if {[regexp "^${kind}x(\\d+)(p\\d+)?(f?)_$suffix\$" $name -> other other_fraction other_fast]
        && $other > $drive && ![get_property $cell dont_use]} {
      lappend found [list $other $other_fast $name]
    }
  }
  return [lmap entry [lsort -index 1 [lsort -integer -index 0 [lsort -unique $found]]] {lindex $entry 2}]
}
set clock_resized {}
set slew_target [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
foreach name [clock_net_misses 1.0] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} {
    puts "eco: clock net $name breaks its slew limit, and its driver can't be resized"
    continue
  }
  set cell [get_cells [$driver getName]]
  set original [[$driver getMaster] getName]
  unset_dont_touch $cell
  foreach master [stronger_masters $original] {
    replace_cell $cell $master
    set check [net_slew_slack [lindex $::env(CORNERS) 0] $name]
    if {[lindex $check 1] <= $slew_target * [lindex $check 0]} {
      break
    }
  }
  set_dont_touch $cell
  lappend clock_resized "[$driver getName] $original [[$driver getMaster] getName]"
  puts "eco: clock net $name: driver [$driver getName] from $original to [[$driver getMaster] getName]"
}
figures slew

# Hold, with the kit's delay cells
# A margin of zero or more also pads ends that already meet it, for
# crosstalk that sign-off does not count, and that would spend the budget
# of added cells. The margin goes onto the hold uncertainty instead, and
# the repair gets a margin just under zero, which turns the padding off.
foreach clock [all_clocks] {
  set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) $clock
}
unset_dont_use $::env(ECO_HOLD_CELLS)
repair_timing -hold -hold_margin -0.1 -skip_last_gasp -verbose
set_dont_use $::env(ECO_HOLD_CELLS)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
figures hold

# Setup that the repairs took
# With both corners in one session, the port budgets count from one
# reference pin for both, and the scan_out paths read about 40 ps under
# sign-off's figure at SS. Those few ends stay under zero here.
repair_timing -setup -setup_margin 0 -sequence $::env(ECO_SETUP_MOVES) -skip_last_gasp -verbose
figures setup

# Legal places for new and resized cells only. The others are locked for
# the placer and placed again after it. A cell of unchanged size that a
# repair moved goes back to its start first, since the clock tree's cells
# must keep their places.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] eq $master} {
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells that the round added, resized or moved; fill and taps aside
proc physical {name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $name]
}
proc changes {} {
  global block start_cells
  set added {}
  set resized {}
  set moved {}
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[physical $master]} {
      continue
    }
    if {![dict exists $start_cells $name]} {
      lappend added $inst
      continue
    }
    incr kept
    lassign [dict get $start_cells $name] start_master x y
    if {$master ne $start_master} {
      lappend resized $inst
    }
    if {[$inst getLocation] ne [list $x $y]} {
      lappend moved $inst
    }
  }
  set start_count 0
  dict for {name entry} $start_cells {
    if {![physical [lindex $entry 0]]} {
      incr start_count
    }
  }
  return [list $added $resized $moved [expr {$start_count - $kept}]]
}
lassign [changes] added resized moved removed

# Wires of every net whose pins changed or moved are routed anew.
set changed_nets {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_nets $name] && [dict get $start_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}
set rerouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# A detailed route on a routed database can stop on a pin with no access
# point, on a net that the round left alone (DRT-1231). Every signal net is
# then routed again along its guides.
if {[catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]} {
  puts "eco: detailed route stopped: $message"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Figures on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/$::env(DESIGN_NAME).spef
}
figures after

lassign [changes] added resized moved removed
set clock_changed 0
foreach inst [concat $resized $moved] {
  if {[$inst getName] in $clock_cells} {
    incr clock_changed
  }
}
set handle [open $out/changes.txt w]
puts $handle "round $round"
puts $handle "cells_added [llength $added]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "cells_removed $removed"
puts $handle "nets_rerouted $rerouted"
puts $handle "clock_cells_changed $clock_changed"
foreach entry $clock_resized {
  puts $handle "clock_cell_resized $entry"
}
close $handle

write_db $out/$::env(DESIGN_NAME).odb
write_sdc -no_timestamp $out/$::env(DESIGN_NAME).sdc
