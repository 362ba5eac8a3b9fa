# Top pins: streams on the south edge, APB and scan on the west, clk north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set die_width $::die_width
set die_height $::die_height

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
      utl::error FLW 941 "no port matches $name"
    }
    lappend pins {*}$bits
  }
  return $pins
}

# Free tracks from low to high, clear of the strap pairs on the pin layer by
# one track (M5 for the south and north edges, none on M4).
proc free_tracks {low high offset pitch straps} {
  set tracks {}
  for {set at [expr {$offset + $pitch * ceil(($low - $offset) / $pitch)}]} {$at <= $high} {set at [expr {$at + $pitch}]} {
    if {[llength $straps] > 0} {
      lassign $straps strap_offset width spacing strap_pitch
      set pair [expr {2 * $width + $spacing}]
      set phase [expr {fmod($at - $strap_offset + $strap_pitch, $strap_pitch)}]
      if {$phase <= $pair + $pitch || $phase >= $strap_pitch - $pitch} {
        continue
      }
    }
    lappend tracks $at
  }
  return $tracks
}

# Pins spread evenly over the free tracks between low and high. South and
# north pins are 0.024 x 0.192 um on M5; west pins the same on M4.
proc place_edge {pins edge low high} {
  if {$edge eq "west"} {
    set tracks [free_tracks $low $high 0.012 0.048 {}]
  } else {
    set tracks [free_tracks $low $high 0.012 0.048 $::env(STRAPS_M5)]
  }
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    utl::error FLW 942 "$count pins need more than [llength $tracks] tracks on the $edge edge"
  }
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set at [lindex $tracks [expr {$count > 1 ? int(round($index * $step)) : [llength $tracks] / 2}]]
    switch $edge {
      south { place_pin -pin_name $pin -layer M5 -location [list $at 0.096] -pin_size {0.024 0.192} }
      north { place_pin -pin_name $pin -layer M5 -location [list $at [expr {$::die_height - 0.096}]] -pin_size {0.024 0.192} }
      west { place_pin -pin_name $pin -layer M4 -location [list 0.096 $at] -pin_size {0.192 0.024} }
    }
    incr index
  }
  return $count
}

# Each exposure right under its lane's own stream pins, which the lane's
# view gives, and the fused stream under the channel of the east column.
# The lanes stand east to west from the column, one channel apart.
proc pin_x {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set placed 0
set lane [[ord::get_db] findMaster spindle_lane]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set stream_low [pin_x $lane "in_tdata\[0\]"]
set stream_high [pin_x $lane in_tready]
set lane_pitch [expr {$lane_width + $::env(LANE_CHANNEL)}]
set column_x [expr {$die_width - $::env(EAST_COLUMN_WIDTH)}]
set first_lane [expr {$column_x - 4 * $lane_pitch}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$first_lane + $index * $lane_pitch}]
  set pins [pin_list [list exp${index}_tdata exp${index}_tuser exp${index}_tlast exp${index}_tvalid exp${index}_tready]]
  incr placed [place_edge $pins south [expr {$x + $stream_low}] [expr {$x + $stream_high}]]
}
set pins [pin_list {fused_tdata fused_tuser fused_tlast fused_tvalid fused_tready}]
incr placed [place_edge $pins south [expr {$column_x + 34.5}] [expr {$die_width - 34.5}]]

# West edge. The chain inputs that feed u_lane0 sit in the south strip; the
# APB side, presetn, pclk, the scan enables and the chain outputs sit in the
# north strip, where the top's own flops end the chains, so that no net has
# to cross the row of lanes.
set chain_in [pin_list scan_in]
set lane_chains [lrange $chain_in 0 end-1]
set pins [pin_list {presetn pclk irq apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr apb_pwdata apb_prdata scan_en test_mode}]
lappend pins [lindex $chain_in end] {*}[pin_list scan_out]
incr placed [place_edge [lreverse $pins] west [expr {$::env(LANE_Y) + $lane_height + 2.0}] [expr {$die_height - 1.0}]]

# rst_n sits in the south strip above the chain inputs. Besides the core's
# synchronizer in the north strip it clears a synchronizer by each stream's
# pins on the south edge, as far as the fused pins at the east end, and the
# whole way must stay within one core period.
incr placed [place_edge [concat $lane_chains [pin_list rst_n]] west 0.5 [expr {$::env(LANE_Y) - 0.5}]]

incr placed [place_edge [list clk] north [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]]

set ports [llength [get_ports *]]
if {$placed != $ports} {
  utl::error FLW 943 "[expr {$ports - $placed}] top ports have no place"
}
