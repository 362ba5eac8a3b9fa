# Lane macros: two columns around the logic channel, data running north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Order the line stores from the input up: the contrast rows first, then the
# Gaussian levels from 0 upwards. Names are matched by their level index, so
# the order follows PYRAMID_LEVELS.
proc store_rank {name} {
  if {[regexp -nocase {weight|contrast} $name]} {
    return 0
  }
  if {[regexp {level\D{0,3}(\d+)} $name -> level]} {
    return [expr {1 + $level}]
  }
  return 99
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [store_rank [$inst getName]] [$inst getName] $inst]
  }
}
set macros [lsort -index 1 $macros]
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] == 0} {
  utl::error FLW 901 "no macros found in the lane"
}

# Rows of two, the lowest flush with the south edge and the highest with the
# north edge, each on the M4 track pitch so that the pins sit on tracks.
set master [[lindex $macros 0 2] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set rows [expr {([llength $macros] + 1) / 2}]
set track 0.048
set pitch [expr {$track * floor(($die_height - $macro_height) / max($rows - 1, 1) / $track)}]
if {$rows * $macro_height > $die_height} {
  utl::error FLW 902 "$rows rows of macros do not fit in $die_height um"
}

set east_x [expr {$die_width - $macro_width}]
set index 0
foreach entry $macros {
  set inst [lindex $entry 2]
  set row [expr {$index / 2}]
  set y [expr {$row == $rows - 1 ? $die_height - $macro_height : $row * $pitch}]
  set y [expr {$track * round($y / $track)}]
  # West column mirrored, so both pin faces look into the channel. The
  # macros reach the north and south edges, past the rows, so they are
  # placed in the database directly: place_macro keeps to the core.
  set x [expr {$index % 2 == 0 ? 0 : $east_x}]
  $inst setOrient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set placed [$inst getBBox]
  if {[$placed xMin] != round($x * $dbu) || [$placed yMin] != round($y * $dbu)} {
    utl::error FLW 903 "[$inst getName] placed at ([$placed xMin], [$placed yMin])"
  }
  puts [format "macro %-40s row %d %s" [$inst getName] $row [expr {$index % 2 ? "east" : "west"}]]
  incr index
}

# Nothing is placed in the macro columns, gaps between macros included.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach {x1 x2} [list 0 [expr {$macro_width + $halo}] [expr {$east_x - $halo}] $die_width] {
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] 0 [expr {round($x2 * $dbu)}] [$die yMax]
}
