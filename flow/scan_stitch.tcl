# Scan chains, stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set term [$cell findITerm $input]
    if {$term eq "NULL"} {
      return ""
    }
    set net [$term getNet]
  }
  return ""
}

# Wires one chain from head through the flops to a lockup latch and its
# scan_out. SDFH gives only QN, so every stage inverts. The latch is open
# while the clock is low, so that the next chain's first flop can take the
# bit on a clock edge that comes late; it stands halfway between the last
# flop and the pin.
proc stitch {chain head flops} {
  set block [ord::get_db_block]
  set previous $head
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [net_of [$inst findITerm QN] "scan_q_[$inst getName]"]
  }

  # scan_out gets a net of its own; until now a tie cell drove it, often
  # together with the other scan outputs.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    lappend ::tied $old
  }
  set out [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $out

  set tail [lindex $flops end]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] "scan_lockup_$chain"]
  lassign [$tail getLocation] x y
  set pin [$port getBBox]
  $latch setLocation [expr {($x + [$pin xMin]) / 2}] [expr {($y + [$pin yMin]) / 2}]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$tail findITerm CLK] getNet]
  [$latch findITerm Q] connect $out
}

# scan flops by clock and location; flops of the clocks in
# SCAN_OWN_CHAIN_CLOCKS get one chain each after the others
set own_clocks [expr {[info exists ::env(SCAN_OWN_CHAIN_CLOCKS)] ? $::env(SCAN_OWN_CHAIN_CLOCKS) : {}}]
set flops {}
set own [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_port $inst]
  if {$clock in $own_clocks} {
    dict lappend own $clock [list $x $y $inst]
  } else {
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < 2 * $chains} {
  utl::error FLW 922 "$count scan flops for $chains chains"
}

# Chain heads: the scan_in ports, or at the top the scan_out pins of the
# east-most lane, which the lanes' chains leave through.
set heads {}
if {[info exists ::env(SCAN_HEAD_MACRO)]} {
  set east NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_HEAD_MACRO)} {
      if {$east eq "NULL" || [lindex [$inst getLocation] 0] > [lindex [$east getLocation] 0]} {
        set east $inst
      }
    }
  }
  if {$east eq "NULL"} {
    utl::error FLW 923 "no instance of $::env(SCAN_HEAD_MACRO)"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [net_of [$east findITerm "scan_out\[$chain\]"] "scan_head_$chain"]
  }
} else {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [port_net "scan_in\[$chain\]"]
  }
}

set ::tied {}
set lengths {}
# In a lane the flops are cut by x into stripes, and each chain runs north
# up the west half of its stripe and back down the east half, so that both
# of its ends lie by the scan pins on the south edge.
if {$::env(SCAN_ORDER) eq "stripes"} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last) / 2}]
    set north [lsort -integer -index 1 [lrange $flops $first $middle]]
    set south [lsort -integer -decreasing -index 1 [lrange $flops [expr {$middle + 1}] $last]]
    set stripe [lmap entry [concat $north $south] { lindex $entry 2 }]
    stitch $chain [lindex $heads $chain] $stripe
    lappend lengths [llength $stripe]
  }
} else {
  # At the top the chains start at the south end of the east column and
  # take the flops in turn along a path that runs east along the south
  # strip, north up the east column and west along the north strip, cut
  # into 5 um slices walked in a snake.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set column_x [expr {[$die xMax] - round($::env(EAST_COLUMN_WIDTH) * $dbu)}]
  set slice [expr {5 * $dbu}]
  set walk {}
  foreach entry $flops {
    lassign $entry x y inst
    if {$x >= $column_x} {
      set along $y
      set across $x
    } elseif {$y < round($::env(LANE_Y) * $dbu)} {
      set along [expr {$x - $column_x}]
      set across $y
    } else {
      set along [expr {[$die yMax] + $column_x - $x}]
      set across $y
    }
    set bin [expr {$along / $slice}]
    lappend walk [list $bin [expr {$bin % 2 ? -$across : $across}] $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set segment [lmap entry [lrange $walk $first $last] { lindex $entry 2 }]
    stitch $chain [lindex $heads $chain] $segment
    lappend lengths [llength $segment]
  }
}

set chain $chains
foreach clock $own_clocks {
  if {![dict exists $own $clock]} {
    utl::error FLW 924 "no scan flops on $clock"
  }
  set stripe [lmap entry [lsort -integer -index 0 [dict get $own $clock]] { lindex $entry 2 }]
  stitch $chain [port_net "scan_in\[$chain\]"] $stripe
  lappend lengths [llength $stripe]
  incr chain
}

# tie cells left driving nothing
foreach net [lsort -unique $::tied] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# supplies of the lockup latches
global_connect

puts "scan: [llength $lengths] chains of [join $lengths { }] flops"
