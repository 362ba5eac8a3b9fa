# Clock tree: wire values and macro clock pins

# The platform's clock wire estimate of 51 ohm/um is well above that of the
# upper layers that carry the tree, so the tree is estimated with M5's.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the net before the tree is built, so that it is
# balanced over the flops alone, and are hung back on an upper level of it
# afterwards (cts_finish.tcl).
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "[$inst getName] has no clock net"
  }
  lappend ::macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clocks] macro clock pins taken off the tree"

# A net that bears the name of a port it is no longer on, as the tie nets
# of the scan outputs do once the chains are stitched, reads as a second
# driver of that port in a flat netlist. It gets the name that the Verilog
# writer would give it.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name "net_[string map {[ _ ] _ \\ {}} [$net getName]]"
    puts "cts: net [$net getName] renamed $name"
    $net rename $name
  }
}
