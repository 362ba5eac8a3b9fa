# Floorplan and scan targets of a placed level, read from its DEF

set level $::env(LEVEL)
set def_file build/$level/place/$level.def
if {[info exists ::env(PLACED_DEF)]} {
  set def_file $::env(PLACED_DEF)
}
set config_file flow/$level/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config_file $::env(FLOW_CONFIG)
}
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
}

# Results
set passed 0
set failed 0
set waived 0
set pending [dict create]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+(.*\S)} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $handle
}

# A miss listed in signoff/pending under floorplan/LEVEL/CHECK is printed
# as a miss but does not fail the run, as sign-off treats its own rows.
proc report {name ok detail} {
  global passed failed waived pending level
  set key floorplan/$level/$name
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } elseif {[dict exists $pending $key]} {
    puts "FAIL $name: $detail (pending: [dict get $pending $key])"
    incr waived
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed waived level
  puts "floorplan $level: $passed passed, $failed failed, $waived pending"
  exit [expr {$failed > 0}]
}

# Targets from the plan, sections Floorplan and Scan
set targets {
  spindle_lane {max_layer M6 chains 16}
  spindle_top  {max_layer M7 chains 17}
}
if {![dict exists $targets $level]} {
  report read 0 "no targets for level $level"
  finish
}
set max_layer [dict get $targets $level max_layer]
set chain_target [dict get $targets $level chains]

# Flow settings, as the level's config.mk sets them
set settings [dict create]
if {[catch {open $config_file} handle]} {
  report read 0 "can't read $config_file"
  finish
}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

# Views and layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}[lsort [glob $platform/lef/asap7sc7p5t_DFFHQN*.lef]]
lappend lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_256x256.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  lappend lefs {*}$::env(EXTRA_LEFS)
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    report read 0 "$lef: $message"
    finish
  }
}
if {![file readable $def_file] || [catch {read_def $def_file} message]} {
  report read 0 "can't read $def_file"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  report read 0 "$def_file does not hold $level"
  finish
}
report read 1 "$def_file"

set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box {object} {
  set rect [$object getBBox]
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Instances by kind
set macros {}
set lanes {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "spindle_lane"} {
      lappend lanes $inst
    } else {
      lappend macros $inst
    }
  } else {
    lappend cells $inst
  }
}

# The core is the extent of the rows and the macros, since the rows are cut
# around each macro.
set core_box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
foreach object [concat [$block getRows] $macros $lanes] {
  lassign [box $object] x1 y1 x2 y2
  lassign $core_box cx1 cy1 cx2 cy2
  set core_box [list [expr {min($cx1, $x1)}] [expr {min($cy1, $y1)}] [expr {max($cx2, $x2)}] [expr {max($cy2, $y2)}]]
}
lassign $core_box core_x1 core_y1 core_x2 core_y2

# Every cell placed
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report cells_placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# Utilization of the core less its macros. The tree, timing repair and hold
# buffers still add about 2.7 points after placement (52.1% placed and 54.8%
# routed on lane route 10), so a placed lane must sit 1 to 4 points under
# the routed target of 54%, which the routed lane meets within a point.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$level eq "spindle_lane"} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free_area [expr {[um [expr {$core_x2 - $core_x1}]] * [um [expr {$core_y2 - $core_y1}]]}]
  foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    set free_area [expr {$free_area - [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  }
  set band [expr {$routed ? {53 55} : {50 53}}]
  # A grade keeps the released outline, so its utilization is an outcome
  # that only has to leave the placer room.
  if {[info exists ::env(UTILIZATION_BAND)]} {
    set band $::env(UTILIZATION_BAND)
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  lassign $band low high
  report utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (%s band %d to %d%%)" $utilization $free_area \
       [expr {$routed ? "routed" : "placed"}] $low $high]
}

# Outline: every supply shape and every instance within the die, and every
# rectangle of the level's abstract within its size. The top places the
# lane, and the chip's floorplan abuts the top.
set wrong {}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x1 die_y1 die_x2 die_y2
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMin] < $die_x1 || [$shape yMin] < $die_y1 || [$shape xMax] > $die_x2 || [$shape yMax] > $die_y2} {
        lappend wrong [format "%s shape (%.3f %.3f) (%.3f %.3f)" [$net getName] \
          [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  lassign [box $inst] x1 y1 x2 y2
  if {$x1 < $die_x1 || $y1 < $die_y1 || $x2 > $die_x2 || $y2 > $die_y2} {
    lappend wrong "[$inst getName] outside the die"
  }
}
set outline_detail "supply shapes and instances within [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]] um"
# A placed level has no abstract yet; a routed one must have it.
if {!$routed && ![info exists ::env(ABSTRACT_LEF)]} {
  append outline_detail ", no abstract before routing"
} elseif {![info exists ::env(ABSTRACT_LEF)] || [catch {open $::env(ABSTRACT_LEF)} handle]} {
  lappend wrong "no abstract to read"
} else {
  set lef [read $handle]
  close $handle
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> width height]} {
    lappend wrong "$::env(ABSTRACT_LEF) has no SIZE"
  } else {
    set rects 0
    foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;} $lef] {
      incr rects
      if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
        lappend wrong "abstract rectangle $x1 $y1 $x2 $y2 outside $width x $height"
      }
    }
    if {$rects == 0} {
      lappend wrong "$::env(ABSTRACT_LEF) has no rectangles"
    }
    append outline_detail ", $rects abstract rectangles within it"
  }
}
report outline_shapes [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] outside, such as [join [lrange $wrong 0 2] "; "]" : $outline_detail}]

# Macros: placed, unrotated, facing the channel, inside the core, apart
set wrong {}
set column_left [$die xMax]
set column_right [$die xMin]
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  set column_left [expr {min($column_left, $x1)}]
  set column_right [expr {max($column_right, $x2)}]
}
set column_centre [expr {($column_left + $column_right) / 2.0}]
foreach inst [concat $macros $lanes] {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box $inst] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong "$name is [$inst getPlacementStatus]"
  }
  if {$orient ni {R0 MY}} {
    lappend wrong "$name is turned to $orient"
  } elseif {$inst in $macros} {
    # Pins sit on the west edge of an unmirrored SRAM, so the west column
    # is mirrored and both pin faces look into the channel between them.
    set west [expr {($x1 + $x2) / 2.0 < $column_centre}]
    if {$west && $orient ne "MY" || !$west && $orient ne "R0"} {
      lappend wrong "$name in the [expr {$west ? "west" : "east"}] column is $orient"
    }
  }
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    lappend wrong "$name leaves the core"
  }
}
set blocks [concat $macros $lanes]
for {set i 0} {$i < [llength $blocks]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set a [lindex $blocks $i]
    set b [lindex $blocks $j]
    if {[overlap [box $a] [box $b]]} {
      lappend wrong "[$a getName] overlaps [$b getName]"
    }
  }
}
report macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $macros] SRAMs and [llength $lanes] lanes unrotated, SRAM pins facing the channel"}]

# Macros on the grid: origins on the manufacturing grid, SRAM pins on M4 tracks
set wrong {}
set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set tracks [$block findTrackGrid $m4]
if {$tracks eq "NULL"} {
  lappend wrong "the DEF has no M4 tracks"
} else {
  set track_y [dict create]
  foreach y [$tracks getGridY] {
    dict set track_y $y 1
  }
  foreach inst $blocks {
    set origin [$inst getOrigin]
    if {$grid > 0 && ([lindex $origin 0] % $grid || [lindex $origin 1] % $grid)} {
      lappend wrong "[$inst getName] is off the manufacturing grid"
    }
  }
  foreach inst $macros {
    set off 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [box $iterm] x1 y1 x2 y2
      if {![dict exists $track_y [expr {($y1 + $y2) / 2}]]} {
        incr off
      }
    }
    if {$off} {
      lappend wrong "[$inst getName] has $off pins off the M4 tracks"
    }
  }
}
report macro_grid [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $blocks] macros on the grid, SRAM pins on M4 tracks"}]

# Keep-outs: the flow's macro halo around every macro holds no cell
if {![dict exists $settings MACRO_PLACE_HALO]} {
  report keepouts 0 "$config_file sets no MACRO_PLACE_HALO"
} else {
  lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set cell_boxes {}
  foreach inst $cells {
    if {[$inst isPlaced]} {
      lappend cell_boxes [list [$inst getName] [box $inst]]
    }
  }
  set wrong {}
  foreach inst $blocks {
    lassign [box $inst] x1 y1 x2 y2
    set keepout [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
    foreach entry $cell_boxes {
      if {[overlap $keepout [lindex $entry 1]]} {
        lappend wrong "[lindex $entry 0] in the keep-out of [$inst getName]"
      }
    }
  }
  report keepouts [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] cells, such as [join [lrange $wrong 0 2] "; "]" : "no cell within [dict get $settings MACRO_PLACE_HALO] um of a macro"}]
}

# Pins: the edge of every port, from its placed shape
proc pin_edge {bterm} {
  global die
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return none
  }
  lassign [box [lindex $bpins 0]] x1 y1 x2 y2
  if {$y1 <= [$die yMin]} {
    return south
  }
  if {$y2 >= [$die yMax]} {
    return north
  }
  if {$x1 <= [$die xMin]} {
    return west
  }
  if {$x2 >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_x {bterm} {
  lassign [box [lindex [$bterm getBPins] 0]] x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2}]
}

proc ports {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

if {$level eq "spindle_lane"} {
  set sides {
    south {in_* scan_in* scan_out*}
    north {clk rst_n ctl_* cfg_* fine_* coarse_* sts_*}
  }
} else {
  set sides {
    south {exp* fused_*}
    west {apb_* irq rst_n pclk presetn scan_en test_mode scan_in* scan_out*}
    north {clk}
  }
}
set wrong {}
set count 0
dict for {side patterns} $sides {
  foreach pattern $patterns {
    set matched [ports $pattern]
    if {[llength $matched] == 0} {
      lappend wrong "no port matches $pattern"
    }
    foreach bterm $matched {
      incr count
      set edge [pin_edge $bterm]
      if {$edge ne $side} {
        lappend wrong "[$bterm getName] on $edge, not $side"
      }
    }
  }
}
report pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "$count pins on their edges"}]

# Stream order on the top's south edge, west to east: exp0 to exp3, then
# fused, each LSB first with its handshake after it, each exposure under
# its own lane; clk in the middle third of the north edge
if {$level eq "spindle_top"} {
  set wrong {}
  set previous_east -1
  set lanes_by_x [lsort -command {apply {{a b} {expr {[lindex [box $a] 0] - [lindex [box $b] 0]}}}} $lanes]
  set streams {exp0 exp1 exp2 exp3 fused}
  foreach stream $streams {
    set data [lsort -command {apply {{a b} {
      regexp {\[(\d+)\]} [$a getName] -> i
      regexp {\[(\d+)\]} [$b getName] -> j
      expr {$i - $j}
    }}} [ports ${stream}_tdata*]]
    set handshake [lmap name {tuser tlast tvalid tready} { lindex [ports ${stream}_$name] 0 }]
    if {[llength $data] == 0 || "" in $handshake} {
      lappend wrong "$stream has missing ports"
      continue
    }
    set xs [lmap bterm [concat $data $handshake] { pin_x $bterm }]
    set data_xs [lrange $xs 0 [llength $data]-1]
    if {$data_xs ne [lsort -integer $data_xs]} {
      lappend wrong "${stream}_tdata is not LSB first from the west"
    }
    if {[tcl::mathfunc::min {*}[lrange $xs [llength $data] end]] < [lindex $data_xs end]} {
      lappend wrong "$stream handshake is not east of its data"
    }
    if {[tcl::mathfunc::min {*}$xs] < $previous_east} {
      lappend wrong "$stream is not east of the stream before it"
    }
    set previous_east [tcl::mathfunc::max {*}$xs]
    if {[regexp {exp(\d)} $stream -> index] && $index < [llength $lanes_by_x]} {
      lassign [box [lindex $lanes_by_x $index]] lane_x1 lane_y1 lane_x2 lane_y2
      if {[tcl::mathfunc::min {*}$xs] < $lane_x1 || [tcl::mathfunc::max {*}$xs] > $lane_x2} {
        lappend wrong "$stream is not under the lane at [format %.1f [um $lane_x1]] um"
      }
    }
  }
  set clock_x [pin_x [lindex [ports clk] 0]]
  set third [expr {([$die xMax] - [$die xMin]) / 3}]
  if {$clock_x < [$die xMin] + $third || $clock_x > [$die xMax] - $third} {
    lappend wrong "clk is not in the middle third of the north edge"
  }
  report pin_order [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "exp0 to exp3 then fused, LSB first, handshakes after, each exposure under its lane"}]
}

# Outline 2:1 and the channels between lanes at the top
if {$level eq "spindle_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  report outline [expr {abs($ratio - 2.0) <= 0.01}] \
    [format "%.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

  set wrong {}
  if {[llength $lanes] != 4} {
    lappend wrong "[llength $lanes] lanes placed, not 4"
  }
  set lanes_by_x [lsort -command {apply {{a b} {expr {[lindex [box $a] 0] - [lindex [box $b] 0]}}}} $lanes]
  set widest 0.0
  for {set i 0} {$i < [llength $lanes_by_x]} {incr i} {
    set inst [lindex $lanes_by_x $i]
    if {![regexp {lane\D*(\d+)} [$inst getName] -> index] || $index != $i} {
      lappend wrong "[$inst getName] is lane $i from the west"
    }
    if {$i > 0} {
      lassign [box [lindex $lanes_by_x $i-1]] px1 py1 px2 py2
      lassign [box $inst] x1 y1 x2 y2
      set gap [um [expr {$x1 - $px2}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap > 10.0} {
        lappend wrong [format "%.2f um between lanes %d and %d" $gap [expr {$i - 1}] $i]
      }
      if {$y1 != $py1} {
        lappend wrong "lane $i is not in the row"
      }
    }
  }
  report lane_channels [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : [format "4 lanes in a row, west to east, channels at most %.2f um" $widest]}]
}

# Routing layers from the flow's settings, and every pin at or under the top layer
set wrong {}
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  lappend wrong "$config_file sets no MAX_ROUTING_LAYER"
} elseif {[dict get $settings MAX_ROUTING_LAYER] ne $max_layer} {
  lappend wrong "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $max_layer"
}
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        lappend wrong "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
report routing_layers [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "signals route up to $max_layer"}]

# Scan chains: from each scan_in port through scan flops, lockup latches,
# buffers and lanes to a scan_out port. Each step finds the chain's next
# stops on a net, looking through buffers and inverters.
proc chain_next {net depth} {
  set next {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend next [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set cell [$master getName]
    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend next [list lane [$inst findITerm "scan_out\[$index\]"]]
    } elseif {$pin eq "SI"} {
      lappend next [list flop [$inst findITerm QN]]
    } elseif {[regexp {^DLL} $cell] && $pin eq "D"} {
      lappend next [list latch [$inst findITerm Q]]
    } elseif {[regexp {^(BUF|INV|HB)} $cell] && $depth < 64} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend next {*}[chain_next $out [expr {$depth + 1}]]
      }
    }
  }
  return $next
}

set chains 0
set lengths {}
set on_chain [dict create]
foreach bterm [ports scan_in*] {
  set net [$bterm getNet]
  set flops 0
  set ended 0
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    set next [chain_next $net 0]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind term
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$term eq "NULL"} {
      break
    }
    if {$kind eq "flop"} {
      incr flops
      dict set on_chain [[$term getInst] getName] 1
    }
    set net [$term getNet]
  }
  if {$ended && $flops > 0} {
    incr chains
    lappend lengths $flops
  }
}
set scan_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set loose [expr {$scan_flops - [dict size $on_chain]}]
set detail "$chains of $chain_target chains stitched"
if {[llength $lengths]} {
  append detail ", [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] scan flops each"
}
append detail ", $loose of $scan_flops scan flops on no chain"
report scan_chains [expr {$chains == $chain_target && $loose == 0}] $detail

finish
