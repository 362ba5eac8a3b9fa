# Surplus hold buffers at output ports
#
# After the clock balance, some output ports have chains of hold buffers
# from the earlier repairs with 80 to 120 ps of hold slack to spare at FF,
# while their setup slack is short or negative. Where a port of
# PORT_CLOCK_PORTS has less setup slack than the first figure of
# PORT_HOLD_TRIM and more hold slack than the second (ps, worst corner), the
# hold buffer that drives it goes, one a port a round, and the merged net is
# routed again. The routed repair that follows keeps its hold margin on
# what this leaves.
if {[info exists ::env(PORT_HOLD_TRIM)]} {
  lassign $::env(PORT_HOLD_TRIM) trim_setup trim_hold
  set report [open $::env(LEVEL_DIR)/route/port_holds.txt w]
  set block [ord::get_db_block]
  for {set round 1} {$round <= 6} {incr round} {
    set removed {}
    set nets {}
    foreach port [get_ports -quiet -filter "direction == output" $::env(PORT_CLOCK_PORTS)] {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      if {$setup >= $trim_setup || $hold <= $trim_hold} {
        continue
      }
      set net [[$block findBTerm [get_full_name $port]] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      # A grade may name port buffers (PORT_HOLD_TRIM_THROUGH) that stand
      # between the port and its hold buffers; the trim looks through them.
      if {[info exists ::env(PORT_HOLD_TRIM_THROUGH)]} {
        while {[string match $::env(PORT_HOLD_TRIM_THROUGH) [$inst getName]]} {
          set net [[$inst findITerm A] getNet]
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            break
          }
          set inst [$driver getInst]
        }
      }
      if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      puts $report [format "round %d: %s setup %.1f ps, hold %.1f ps: %s (%s) removed" $round \
        [get_full_name $port] $setup $hold [$inst getName] [[$inst getMaster] getName]]
      lappend removed [$inst getName]
      lappend nets [[$inst findITerm A] getNet] $net
    }
    if {[llength $removed] == 0} {
      break
    }
    global_route -start_incremental
    set net_names [lmap net $nets { $net getName }]
    set cells [get_cells $removed]
    if {[llength $cells] != [llength $removed]} {
      utl::error FLW 981 "[llength $cells] cells found for the [llength $removed] hold buffers to remove"
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$cells
    if {[llength [$block getInsts]] != $before - [llength $removed]} {
      utl::error FLW 982 "remove_buffers took [expr {$before - [llength [$block getInsts]]}] cells, not [llength $removed]"
    }
    set kept {}
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend kept $net
      }
    }
    reroute {} $kept
    extract
  }
  foreach port [get_ports -quiet -filter "direction == output" $::env(PORT_CLOCK_PORTS)] {
    puts $report [format "%s setup %.1f ps, hold %.1f ps" [get_full_name $port] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $report
}
