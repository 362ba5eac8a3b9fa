# Top macros: the lanes in a row and the SRAMs in the east column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set track 0.048

proc snap {value} {
  expr {0.048 * round($value / 0.048)}
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  return [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro %-36s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# macros by master, in name order; lanes by their index, west to east
set lanes {}
set large {}
set small {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    spindle_lane {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend lanes [list $index $inst]
    }
    fakeram7_256x256 { lappend large [list [$inst getName] $inst] }
    fakeram7_64x256 { lappend small [list [$inst getName] $inst] }
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
set large [lmap entry [lsort -index 0 $large] { lindex $entry 1 }]
set small [lmap entry [lsort -index 0 $small] { lindex $entry 1 }]
if {[llength $lanes] != 4 || [llength $large] != 5 || [llength $small] != 2} {
  utl::error FLW 931 "expected 4 lanes, 5 and 2 SRAMs; found [llength $lanes], [llength $large], [llength $small]"
}

# East column: three 256x256 on its east side, two 256x256 over the two
# 64x256 on its west side mirrored, so that both pin faces look into the
# channel. Each side is stacked down from the north edge with 0.96 um gaps.
set column_x [expr {$die_width - $::env(EAST_COLUMN_WIDTH)}]
set gap 0.96
lassign [size_of [lindex $large 0]] sram_width large_height
set small_height [lindex [size_of [lindex $small 0]] 1]
set east_x [expr {$die_width - $sram_width}]
set y $die_height
foreach inst [lrange $large 0 2] {
  set y [expr {$y - $large_height}]
  place_fixed $inst $east_x $y R0
  set y [expr {$y - $gap}]
}
set east_bottom [expr {$y + $gap}]
set y $die_height
foreach inst [concat [lrange $large 3 4] $small] {
  lassign [size_of $inst] width height
  set y [expr {$y - $height}]
  place_fixed $inst $column_x $y MY
  set y [expr {$y - $gap}]
}
set west_bottom [expr {$y + $gap}]

# Lanes: east to west from the column, one channel apart.
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set lane_y $::env(LANE_Y)
set channel $::env(LANE_CHANNEL)
set x $column_x
foreach inst [lreverse $lanes] {
  set x [snap [expr {$x - $channel - $lane_width}]]
  place_fixed $inst $x $lane_y R0
}
set west_margin $x
if {$west_margin < 0} {
  utl::error FLW 932 "the lanes and the east column do not fit in $die_width um"
}
puts [format "floorplan: lanes %.3f x %.3f um, channels %.3f um, west margin %.3f um, north strip %.3f um" \
  $lane_width $lane_height $channel $west_margin [expr {$die_height - $lane_y - $lane_height}]]

# Keep-outs. The SRAM sides of the east column are kept free of cells down
# to their lowest macro. The channels between and beside the lanes carry
# rows, so that the nets that cross the row of lanes (the chain heads, the
# reset's hold on each tready) get repeaters there; soft blockages keep the
# placer's logic out and let the repair's buffers in.
blockage $column_x $west_bottom [expr {$column_x + $sram_width + 1.0}] $die_height
blockage [expr {$east_x - 1.0}] $east_bottom $die_width $die_height
set lane_top [expr {$lane_y + $lane_height}]
set x 0
foreach inst $lanes {
  set next [lindex [$inst getLocation] 0]
  [blockage $x $lane_y [expr {double($next) / $dbu}] $lane_top] setSoft
  set x [expr {double($next) / $dbu + $lane_width}]
}
[blockage $x $lane_y $column_x $lane_top] setSoft

# Regions. A few registers that meet pins or far units stand in boxes, so
# that the placer cannot draw them up the column or across the lanes.
proc region {name x1 y1 x2 y2 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 933 "no cells for the region $name"
  }
  puts [format "floorplan: region %s, %d cells in %.1f x %.1f um" $name $members [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# The fused stream's port stage, the register that marks the end of a
# stripe and the stream's reset synchronizer stand by the fused pins under
# the column's channel. So fused_tready and fused_tvalid have short ways to
# their registers, and rst_n reaches the synchronizer along the south strip
# within a core period. The FIFO ahead of the stage stays up the channel, a
# register away.
region fused_port [expr {$column_x + $sram_width + 1.0}] 0.5 [expr {$east_x - 1.0}] 20.0 \
  {u_output.port_* u_output.spare* u_output.last_taken* u_reset.u_fused_sync.*}

# The end of a stripe goes on to STATUS at the west end of the north strip
# through one register at the west end of the south strip. Both halves of
# the way then run where repeaters can stand, not across the lanes.
region stripe_done 0.5 0.5 40.0 [expr {$lane_y - 0.5}] {u_output.stripe_done*}

# The join stands mid-row in the north strip, above the channel between
# u_lane1 and u_lane2, so that its advance and row count reach the farthest
# lane's north pins within their budget.
set lane_mid [expr {(double([lindex [[lindex $lanes 1] getLocation] 0]) / $dbu + $lane_width
  + double([lindex [[lindex $lanes 2] getLocation] 0]) / $dbu) / 2}]
region join [expr {$lane_mid - 40.0}] [expr {$lane_top + 1.0}] [expr {$lane_mid + 40.0}] [expr {$lane_top + 25.0}] {u_join.*}
