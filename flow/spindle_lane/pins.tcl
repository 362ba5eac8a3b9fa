# Lane pins on M5 across the logic channel, streams south and control north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The channel between the macro columns, less 2 um at each side.
set macro_width [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getWidth]) / $dbu}]
set left [expr {$macro_width + 2.0}]
set right [expr {$die_width - $macro_width - 2.0}]

# Bits of a bus, LSB first.
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    set port_name [get_name $port]
    if {[regexp {\[(\d+)\]$} $port_name -> bit]} {
      lappend bits [list $bit $port_name]
    } else {
      lappend bits [list 0 $port_name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc pin_list {names} {
  set pins {}
  foreach name $names {
    set bits [bus_bits $name]
    if {[llength $bits] == 0} {
      utl::error FLW 911 "no port matches $name"
    }
    lappend pins {*}$bits
  }
  return $pins
}

# Free M5 tracks (offset 0.012, pitch 0.048) between left and right, clear
# of the M5 strap pairs by three tracks. Where a pin stands within two
# tracks of a strap, the grid drops that strap's via stack in the edge row,
# whose rail is then fed from one side. The grid's offset is the centre of
# the first strap of a pair.
proc free_tracks {left right} {
  lassign $::env(STRAPS_M5) offset width spacing pitch
  set pair [expr {2 * $width + $spacing}]
  set start [expr {$offset - $width / 2}]
  set tracks {}
  for {set x [expr {0.012 + 0.048 * ceil(($left - 0.012) / 0.048)}]} {$x <= $right} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x - $start + $pitch, $pitch)}]
    if {$phase > $pair + 0.144 && $phase < $pitch - 0.144} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Pins spread evenly over the free tracks from left to right, each
# 0.024 x 0.192 um against the edge.
proc place_row {pins y left right} {
  set tracks [free_tracks $left $right]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    utl::error FLW 913 "$count pins need more than [llength $tracks] tracks"
  }
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set x [lindex $tracks [expr {$count > 1 ? int(round($index * $step)) : [llength $tracks] / 2}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

# south edge, west to east
set south [pin_list {scan_in in_tdata in_tuser in_tlast in_tvalid in_tready scan_out}]
place_row $south 0.096 $left $right

# North edge, west to east, with clk in the middle. scan_en and test_mode
# come in here with the other control, so that the top feeds them from the
# north strip: from the south strip a net to the top's flops would cross
# the row of lanes, where no buffer can stand.
set north_west [pin_list {scan_en test_mode rst_n cfg_write cfg_addr cfg_data ctl_advance ctl_tail ctl_first ctl_rows ctl_start sts_accept sts_start sts_tuser_error sts_tlast_error}]
set north_east [pin_list {fine_valid fine_first fine_data coarse_valid coarse_first coarse_level coarse_data}]
set middle [expr {($left + $right) / 2}]
set top [expr {$die_height - 0.096}]
place_row $north_west $top $left [expr {$middle - 1.0}]
place_row [list clk] $top [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_row $north_east $top [expr {$middle + 1.0}] $right

# every port placed
set missing [llength [get_ports *]]
incr missing -[expr {[llength $south] + [llength $north_west] + [llength $north_east] + 1}]
if {$missing != 0} {
  utl::error FLW 912 "$missing lane ports have no place"
}
