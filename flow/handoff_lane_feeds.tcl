# Feed points of the lanes' supplies: the top's V6 vias onto each lane's
# M6 pins, in the lane's own coordinates
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is placed [$inst getOrient]; its feed points would need turning"
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax] || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
        set x [expr {(([$sbox xMin] + [$sbox xMax]) / 2.0 - $origin_x) / $dbu}]
        set y [expr {(([$sbox yMin] + [$sbox yMax]) / 2.0 - $origin_y) / $dbu}]
        set size [expr {double(max([$sbox xMax] - [$sbox xMin], [$sbox yMax] - [$sbox yMin])) / $dbu}]
        lappend lines [format "%s %s %.3f %.3f %.3f" [$inst getName] $net $x $y $size]
        incr count
      }
    }
    if {$count == 0} {
      error "no V6 via of $net over [$inst getName]"
    }
    puts "[$inst getName] $net: $count feed points"
  }
}
if {![llength $lines]} {
  error "no instance of $::env(LANE_MASTER) in $::env(TOP_ODB)"
}
set file [open $::env(FEEDS).next w]
puts $file [join $lines "\n"]
close $file
file rename -force $::env(FEEDS).next $::env(FEEDS)
