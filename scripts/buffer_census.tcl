# Census of the cells that layout adds to a level, from a database that has
# already been read (read_db), by class, region, owning module and wire.
# CENSUS_OUT names the folder for the tables (default: the current one).
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set out [expr {[info exists ::env(CENSUS_OUT)] ? $::env(CENSUS_OUT) : "."}]
file mkdir $out
set level [$block getName]

# class of an instance by the name that the step gave it
proc cell_class {name master} {
  foreach {pattern class} {
    rebuffer* rebuffer load_slew* slew split* split wire* wire max_cap* max_cap
    max_length* wire hold* hold input* port output* port port_buffer* port
    clkbuf* clock clkload* clock clknet* clock cts* clock delay* hold
    scan_lockup* scan TAP_* physical PHY_* physical FILLER* physical
    DECAP* physical tie* tie
  } {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    return physical
  }
  return netlist
}

set added_classes {rebuffer slew split wire max_cap hold port clock scan tie}

# macros and regions
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    lappend macros [list [$inst getName] [$master getName] {*}$rect]
    if {[$master getName] eq "spindle_lane"} {
      lappend lanes $rect
    }
  }
}
set east_width [expr {[info exists ::env(EAST_COLUMN_WIDTH)] ? $::env(EAST_COLUMN_WIDTH) : 0}]
set east_x [expr {$die_width - $east_width}]
if {[llength $lanes]} {
  set lane_bottom [tcl::mathfunc::min {*}[lmap rect $lanes { lindex $rect 1 }]]
  set lane_top [tcl::mathfunc::max {*}[lmap rect $lanes { lindex $rect 3 }]]
} else {
  set lane_bottom 0
  set lane_top $die_height
}

proc region_of {x y} {
  global east_x lane_bottom lane_top lanes east_width
  if {$east_width > 0 && $x >= $east_x} {
    return east_column
  }
  if {![llength $lanes]} {
    return core
  }
  if {$y >= $lane_top} {
    return north_strip
  }
  if {$y < $lane_bottom} {
    return south_strip
  }
  foreach rect $lanes {
    lassign $rect x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return over_lane
    }
  }
  return lane_channels
}

# hierarchical owner of a name: the first two levels of an escaped path
proc owner_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  regsub -all {\[\d+\]} [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .] {[*]} owner
  return $owner
}

# classes, regions and a coarse grid
set grid_step 40.0
array set class_count {}
array set region_count {}
array set grid_count {}
array set class_of {}
set regions {north_strip lane_channels over_lane south_strip east_column core}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set class [cell_class [$inst getName] $master]
  set class_of([$inst getName]) $class
  incr class_count($class)
  if {$class eq "physical"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set region [region_of $x $y]
  incr region_count($class,$region)
  if {$class ni {netlist physical}} {
    incr grid_count([expr {int($x / $grid_step)}],[expr {int($y / $grid_step)}])
  }
}

set report [open $out/${level}_census.txt w]
puts $report "$level: die $die_width x $die_height um, east column from x = $east_x, lanes from y = $lane_bottom to $lane_top"
puts $report ""
puts $report [format "%-10s %8s  %s" class cells [join [lmap region $regions { format %14s $region }] ""]]
foreach class [concat netlist $added_classes physical] {
  if {![info exists class_count($class)]} {
    continue
  }
  set row [format "%-10s %8d  " $class $class_count($class)]
  foreach region $regions {
    append row [format %14s [expr {[info exists region_count($class,$region)] ? $region_count($class,$region) : 0}]]
  }
  puts $report $row
}

puts $report ""
puts $report "added cells on a $grid_step um grid (row 0 at the south edge)"
set columns [expr {int(ceil($die_width / $grid_step))}]
set rows [expr {int(ceil($die_height / $grid_step))}]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%3d |" $row]
  for {set column 0} {$column < $columns} {incr column} {
    append line [format %6s [expr {[info exists grid_count($column,$row)] ? $grid_count($column,$row) : "."}]]
  }
  puts $report $line
}

# wire length of a net on each routing layer
proc layer_lengths {net} {
  global dbu
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
    if {[dict exists $lengths $layer]} {
      set length [expr {$length + [dict get $lengths $layer]}]
    }
    dict set lengths $layer $length
  }
  return $lengths
}

# driver and loads of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc pin_point {term} {
  global dbu
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port:[$term getName]"
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# driver cell and pin, with the drive strength taken off
proc term_kind {term} {
  if {[string match *dbBTerm* $term]} {
    return port
  }
  set master [[[$term getInst] getMaster] getName]
  regsub {_ASAP7.*$} $master {} master
  regsub {x[0-9p]+[f]?$} $master {} master
  return "$master:[[$term getMTerm] getName]"
}

# Buffer trees: from every net whose driver is no added cell, follow the
# added cells below it and count them, with the wire of all their nets.
proc is_added {inst} {
  global class_of added_classes
  set name [$inst getName]
  return [expr {[info exists class_of($name)] && $class_of($name) in {rebuffer slew split wire max_cap hold port}}]
}

set trees {}
array set layer_total {}
set layer_names {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  foreach {layer length} [layer_lengths $net] {
    set layer_total(all,$layer) [expr {[info exists layer_total(all,$layer)] ? $layer_total(all,$layer) + $length : $length}]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  if {![string match *dbBTerm* $driver] && [is_added [$driver getInst]]} {
    continue
  }
  # walk the added cells below this net
  set buffers 0
  set by_class {}
  set sinks {}
  set lengths {}
  set queue [list $net]
  set tree_nets 0
  while {[llength $queue]} {
    set queue [lassign $queue current]
    incr tree_nets
    foreach {layer length} [layer_lengths $current] {
      if {[dict exists $lengths $layer]} {
        set length [expr {$length + [dict get $lengths $layer]}]
      }
      dict set lengths $layer $length
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_added $inst]} {
        incr buffers
        dict incr by_class $class_of([$inst getName])
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks $bterm
      }
    }
  }
  if {$buffers == 0} {
    continue
  }
  # bounding box of the driver and the sinks
  lassign [pin_point $driver] x1 y1
  set x2 $x1
  set y2 $y1
  set sink_owners {}
  set sink_macros {}
  foreach sink $sinks {
    lassign [pin_point $sink] x y
    set x1 [expr {min($x1, $x)}]
    set x2 [expr {max($x2, $x)}]
    set y1 [expr {min($y1, $y)}]
    set y2 [expr {max($y2, $y)}]
    if {[string match *dbBTerm* $sink]} {
      dict incr sink_owners port
    } else {
      set inst [$sink getInst]
      if {[[$inst getMaster] isBlock]} {
        dict incr sink_owners "[[$inst getMaster] getName]:[owner_of [$inst getName]]"
      } else {
        set owner [owner_of [$inst getName]]
        if {$owner ne ""} {
          dict incr sink_owners $owner
        }
      }
    }
  }
  set hpwl [expr {($x2 - $x1) + ($y2 - $y1)}]
  set routed 0.0
  foreach {layer length} $lengths {
    set routed [expr {$routed + $length}]
  }
  # owner: the driver's path, else the net's name, else the loads' most common
  if {[string match *dbBTerm* $driver]} {
    set owner "port"
  } else {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set owner "[[$inst getMaster] getName]"
    } else {
      set owner [owner_of [$inst getName]]
      if {$owner eq ""} {
        set owner [owner_of [$net getName]]
      }
    }
  }
  set sink_owner ""
  set most 0
  foreach {name count} $sink_owners {
    if {$count > $most} {
      set sink_owner $name
      set most $count
    }
  }
  if {$owner eq ""} {
    set owner "($sink_owner)"
  }
  lassign [pin_point $driver] dx dy
  lappend trees [list [$net getName] $buffers $by_class [llength $sinks] $hpwl $routed $lengths $owner $sink_owner \
    [region_of $dx $dy] [term_name $driver] $tree_nets [term_kind $driver]]
  foreach {layer length} $lengths {
    set layer_total(tree,$layer) [expr {[info exists layer_total(tree,$layer)] ? $layer_total(tree,$layer) + $length : $length}]
  }
}

# owners
array set owner_buffers {}
array set owner_trees {}
array set owner_hpwl {}
foreach tree $trees {
  lassign $tree name buffers by_class sinks hpwl routed lengths owner sink_owner
  set key "$owner -> $sink_owner"
  incr owner_buffers($key) $buffers
  incr owner_trees($key)
  set owner_hpwl($key) [expr {([info exists owner_hpwl($key)] ? $owner_hpwl($key) : 0) + $hpwl}]
}
puts $report ""
puts $report "added buffers by the owner of the net's driver and of most of its loads (top 40)"
puts $report [format "%-70s %7s %7s %9s" "driver owner -> load owner" nets buffers "mean hpwl"]
set keys [lsort -command {apply {{a b} { expr {$::owner_buffers($b) - $::owner_buffers($a)} }}} [array names owner_buffers]]
foreach key [lrange $keys 0 39] {
  puts $report [format "%-70s %7d %7d %9.1f" [string range $key 0 69] $owner_trees($key) $owner_buffers($key) \
    [expr {$owner_hpwl($key) / $owner_trees($key)}]]
}

# buffers against length
puts $report ""
puts $report "nets with added buffers, by driver-to-loads HPWL"
puts $report [format "%-14s %7s %8s %10s %10s %9s" "hpwl um" nets buffers "buf/net" "routed um" "um/buf"]
set bins {0 25 50 100 150 200 300 400 600 1000 100000}
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
  set low [lindex $bins $index]
  set high [lindex $bins [expr {$index + 1}]]
  set count 0
  set total 0
  set wire 0.0
  foreach tree $trees {
    set hpwl [lindex $tree 4]
    if {$hpwl >= $low && $hpwl < $high} {
      incr count
      incr total [lindex $tree 1]
      set wire [expr {$wire + [lindex $tree 5]}]
    }
  }
  if {$count} {
    puts $report [format "%-14s %7d %8d %10.2f %10.0f %9.1f" "$low-$high" $count $total \
      [expr {double($total) / $count}] $wire [expr {$wire / max($total, 1)}]]
  }
}

puts $report ""
puts $report "nets with added buffers, by number of buffers"
puts $report [format "%-10s %7s %8s %11s %10s" buffers nets "sum buf" "mean hpwl" "mean sinks"]
foreach {low high} {1 2 2 3 3 5 5 10 10 20 20 50 50 100000} {
  set count 0
  set total 0
  set hpwl_sum 0.0
  set sink_sum 0
  foreach tree $trees {
    set buffers [lindex $tree 1]
    if {$buffers >= $low && $buffers < $high} {
      incr count
      incr total $buffers
      set hpwl_sum [expr {$hpwl_sum + [lindex $tree 4]}]
      incr sink_sum [lindex $tree 3]
    }
  }
  if {$count} {
    puts $report [format "%-10s %7d %8d %11.1f %10.1f" "$low-[expr {$high - 1}]" $count $total \
      [expr {$hpwl_sum / $count}] [expr {double($sink_sum) / $count}]]
  }
}

# driver cells
array set kind_buffers {}
array set kind_trees {}
array set kind_hpwl {}
foreach tree $trees {
  set kind [lindex $tree 12]
  incr kind_buffers($kind) [lindex $tree 1]
  incr kind_trees($kind)
  set kind_hpwl($kind) [expr {([info exists kind_hpwl($kind)] ? $kind_hpwl($kind) : 0) + [lindex $tree 4]}]
}
puts $report ""
puts $report "added buffers by the cell and pin that drives the net (top 25)"
puts $report [format "%-30s %7s %8s %10s" "driver" nets buffers "mean hpwl"]
set keys [lsort -command {apply {{a b} { expr {$::kind_buffers($b) - $::kind_buffers($a)} }}} [array names kind_buffers]]
foreach key [lrange $keys 0 24] {
  puts $report [format "%-30s %7d %8d %10.1f" $key $kind_trees($key) $kind_buffers($key) [expr {$kind_hpwl($key) / $kind_trees($key)}]]
}

# layers
puts $report ""
puts $report "routed wire by layer (um): all signal and clock nets, and the nets of buffered trees"
puts $report [format "%-6s %12s %7s %12s %7s" layer all % trees %]
set all_sum 0.0
set tree_sum 0.0
foreach layer $layer_names {
  if {[info exists layer_total(all,$layer)]} { set all_sum [expr {$all_sum + $layer_total(all,$layer)}] }
  if {[info exists layer_total(tree,$layer)]} { set tree_sum [expr {$tree_sum + $layer_total(tree,$layer)}] }
}
foreach layer $layer_names {
  set all [expr {[info exists layer_total(all,$layer)] ? $layer_total(all,$layer) : 0}]
  set tree [expr {[info exists layer_total(tree,$layer)] ? $layer_total(tree,$layer) : 0}]
  if {$all > 0} {
    puts $report [format "%-6s %12.0f %6.1f%% %12.0f %6.1f%%" $layer $all [expr {100.0 * $all / $all_sum}] \
      $tree [expr {100.0 * $tree / max($tree_sum, 1)}]]
  }
}

# the longest chains
puts $report ""
puts $report "the 40 nets with most added buffers"
puts $report [format "%-44s %4s %5s %7s %7s %-26s %-12s %s" net buf sinks hpwl routed "driver owner" region layers]
foreach tree [lrange [lsort -integer -decreasing -index 1 $trees] 0 39] {
  lassign $tree name buffers by_class sinks hpwl routed lengths owner sink_owner region driver
  set layer_text [join [lmap {layer length} $lengths { format "%s:%.0f" $layer $length }] " "]
  puts $report [format "%-44s %4d %5d %7.1f %7.1f %-26s %-12s %s" [string range $name 0 43] $buffers $sinks $hpwl $routed \
    [string range $owner 0 25] $region $layer_text]
}
close $report

# all trees, for summaries elsewhere
set table [open $out/${level}_trees.tsv w]
puts $table [join {net buffers classes sinks hpwl routed M2 M3 M4 M5 M6 M7 owner sink_owner region driver nets kind} \t]
foreach tree $trees {
  lassign $tree name buffers by_class sinks hpwl routed lengths owner sink_owner region driver tree_nets kind
  set row [list $name $buffers [join [lmap {class count} $by_class { string cat $class = $count }] ,] $sinks \
    [format %.2f $hpwl] [format %.2f $routed]]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend row [format %.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]]
  }
  lappend row $owner $sink_owner $region $driver $tree_nets $kind
  puts $table [join $row \t]
}
close $table
puts "census: [llength $trees] buffered nets, tables in $out"

# Wire values of the estimates: set_wire_rc in effect, against each layer's
# set_layer_rc, read back through set_wire_rc -layer and from the layer in
# the database (the technology LEF carries no RC of its own). Needs Liberty
# read, so that the values come in SI units. Elmore
# delay of a 200 um wire alone (0.5 r c L^2) and behind a 1 kohm driver
# into 2 fF.
set rc [open $out/${level}_wire_rc.txt w]
set signal_r [est::wire_signal_resistance]
set signal_c [est::wire_signal_capacitance]
set clock_r [est::wire_clk_resistance]
set clock_c [est::wire_clk_capacitance]
proc elmore {r c length} {
  # r in ohm/um, c in fF/um; returns ps
  set wire [expr {0.5 * $r * $c * $length * $length * 1e-3}]
  set loaded [expr {1000.0 * ($c * $length + 2.0) * 1e-3 + $r * $length * (0.5 * $c * $length + 2.0) * 1e-3}]
  list $wire $loaded
}
puts $rc [format "%-22s %9s %9s %11s %11s %10s" source "ohm/um" "fF/um" "200um wire" "with 1k/2fF" "tau/um2"]
foreach {name r c} [list "set_wire_rc -signal" $signal_r $signal_c "set_wire_rc -clock" $clock_r $clock_c] {
  set r [expr {$r * 1e-6}]
  set c [expr {$c * 1e9}]
  lassign [elmore $r $c 200] wire loaded
  puts $rc [format "%-22s %9.2f %9.4f %8.1f ps %8.1f ps %10.2f" $name $r $c $wire $loaded [expr {$r * $c}]]
}
set tech [[ord::get_db] getTech]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_wire_rc -signal -layer $layer
  set r [expr {[est::wire_signal_resistance] * 1e-6}]
  set c [expr {[est::wire_signal_capacitance] * 1e9}]
  lassign [elmore $r $c 200] wire loaded
  set tech_layer [$tech findLayer $layer]
  set width [expr {[$tech_layer getWidth] / $dbu}]
  set lef_r [expr {[$tech_layer getResistance] / $width}]
  set lef_c [expr {1000.0 * ([$tech_layer getCapacitance] * $width + 2 * [$tech_layer getEdgeCapacitance])}]
  puts $rc [format "%-22s %9.2f %9.4f %8.1f ps %8.1f ps %10.2f   db %s: %.2f ohm/um %.4f fF/um, width %.3f um, %s" \
    "layer $layer" $r $c $wire $loaded [expr {$r * $c}] $layer $lef_r $lef_c $width [string tolower [$tech_layer getDirection]]]
}
set_wire_rc -signal -resistance [expr {$signal_r * 1e-9}] -capacitance [expr {$signal_c * 1e9}]
puts $rc [format "restored set_wire_rc -signal: %.2f ohm/um %.4f fF/um" [expr {[est::wire_signal_resistance] * 1e-6}] [expr {[est::wire_signal_capacitance] * 1e9}]]
close $rc
