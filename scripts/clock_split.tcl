# Where the top's clock insertion goes, one corner: arrivals at the flops,
# lane pins and SRAM pins, each split into cell and wire delay along its
# path from the port, and the clock wires by layer

set corner $::env(CORNER)
foreach lib [concat $::env(LIBS) $::env(LANE_VIEW)] {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics: an extracted SPEF, the global routes, or the placement with
# the flow's clock wire estimate
switch -glob -- $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(PARASITICS)
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port $::env(CLOCK_PORT)

# late arrival of the port's rising edge at a pin, either transition
set ::arrivals [dict create]
proc arrival {name} {
  if {[dict exists $::arrivals $name]} {
    return [dict get $::arrivals $name]
  }
  with_output_to_variable text {report_arrival -digits 3 [get_pins $name]}
  set value ""
  if {[regexp "\\($::port \\^\\) r (\\S+) f (\\S+)" $text -> rise fall]} {
    foreach pair [list $rise $fall] {
      set late [lindex [split $pair :] 1]
      if {[string is double -strict $late]} {
        set value [expr {$value eq "" ? $late : max($value, $late)}]
      }
    }
  }
  dict set ::arrivals $name $value
  return $value
}

# cell delay, wire delay and stages from the port to a sink pin
set ::splits [dict create]
proc split_of {iterm} {
  set key [$iterm getName]
  if {[dict exists $::splits $key]} {
    return [dict get $::splits $key]
  }
  set net [$iterm getNet]
  set load [arrival $key]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set result [list 0.0 $load 0]
  } else {
    set inst [$driver getInst]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [arrival [$candidate getName]] ne ""
          && ($input eq "" || [[$candidate getMTerm] getSigType] eq "CLOCK")} {
        set input $candidate
      }
    }
    set out [arrival [$driver getName]]
    lassign [split_of $input] cell wire stages
    set result [list [expr {$cell + $out - [arrival [$input getName]]}] [expr {$wire + $load - $out}] [expr {$stages + 1}]]
  }
  dict set ::splits $key $result
  return $result
}

# sinks by kind
set kinds [dict create flop {} lane {} sram {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "spindle_lane"} {
    dict lappend kinds lane [$inst findITerm clk]
  } elseif {[string match fakeram7_* $name]} {
    dict lappend kinds sram [$inst findITerm clk]
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [arrival [$pin getName]] ne ""} {
      dict lappend kinds flop $pin
    }
  }
}

# the lane's own flops: mean from its view session's clock figures
set handle [open $::env(LANE_CLOCK)]
regexp {mean ([-\d.]+) latest ([-\d.]+)} [read $handle] -> lane_mean lane_latest
close $handle
puts [format "%s lane own insertion: mean %.1f ps, latest %.1f ps" $corner $lane_mean $lane_latest]

foreach kind {flop lane sram} {
  set pins [dict get $kinds $kind]
  set count [llength $pins]
  set sum 0.0
  set low ""
  set high ""
  set cells 0.0
  set wires 0.0
  set depth 0
  foreach pin $pins {
    lassign [split_of $pin] cell wire stages
    set value [arrival [$pin getName]]
    set sum [expr {$sum + $value}]
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    set high [expr {$high eq "" ? $value : max($high, $value)}]
    set cells [expr {$cells + $cell}]
    set wires [expr {$wires + $wire}]
    incr depth $stages
    if {$kind ne "flop"} {
      puts [format "%s %s %-48s %.1f ps: cells %.1f, wires %.1f, %d stages" $corner $kind [$pin getName] $value $cell $wire $stages]
    }
  }
  puts [format "%s %s: %d pins, mean %.1f ps (%.1f to %.1f), cells %.1f, wires %.1f, %.1f stages on average" \
    $corner $kind $count [expr {$sum / $count}] $low $high [expr {$cells / $count}] [expr {$wires / $count}] \
    [expr {double($depth) / $count}]]
  if {$kind eq "lane"} {
    puts [format "%s lane flops: %.1f ps on average (pin plus the lane's mean)" $corner [expr {$sum / $count + $lane_mean}]]
  }
}

# Clock wires by layer from the global route's guides, for the nets that
# feed register pins and for those above them
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set level upper
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([string match DFF* [$master getName]] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]])} {
      set level leaf
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / $dbu}]
    set key "$level [[$guide getLayer] getName]"
    if {![dict exists $lengths $key]} {
      dict set lengths $key 0.0
    }
    dict set lengths $key [expr {[dict get $lengths $key] + $length}]
  }
}
foreach key [lsort [dict keys $lengths]] {
  puts [format "%s clock wire %-10s %8.0f um" $corner $key [dict get $lengths $key]]
}

# Cells: all standard cells, hold buffers and clock tree cells, with the
# hold buffers' share of cell area
set counts [dict create cells 0 hold 0 clock 0]
set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAP|PHY|FILLER|DECAP)} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict incr counts cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* $name] || [string match delay* $name]} {
    dict incr counts hold
    set hold_area [expr {$hold_area + $cell_area}]
  }
  set output [lsearch -inline -all [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""} }] *]
  foreach net $output {
    if {$net ne "" && [$net getSigType] eq "CLOCK"} {
      dict incr counts clock
      break
    }
  }
}
puts [format "%s cells %d, hold buffers %d (%.2f%% of cell area), clock tree cells %d" $corner \
  [dict get $counts cells] [dict get $counts hold] [expr {100.0 * $hold_area / $area}] [dict get $counts clock]]
