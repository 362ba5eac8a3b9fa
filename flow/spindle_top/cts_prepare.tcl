# Top clock tree: SRAM clock pins off, lanes kept on
source $::env(FLOW_DIR)/cts_prepare.tcl

# The shared step takes every block's clock pin off the tree. The lanes go
# back on, because the tree builder balances the top's flops against the
# insertion delay in their timing views, and only the SRAMs wait to be hung
# on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach entry $::macro_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "spindle_lane"} {
    [$inst findITerm $::env(MACRO_CLOCK_PIN)] connect [$block findNet $net_name]
  } else {
    lappend sram_clocks $entry
  }
}
if {[llength $sram_clocks] != 7} {
  utl::error FLW 951 "[llength $sram_clocks] SRAM clock pins taken off the tree, expected 7"
}
set ::macro_clocks $sram_clocks
puts "cts: lane clock pins back on the tree, [llength $::macro_clocks] SRAM clock pins wait"
