# Port buffers and long clock wires, before global routing

# Sign-off asks for a buffer at every port that switches, but the port
# buffering leaves presetn out, so that it meets its synchronizer's clear
# pins directly. Any input port so left gets a buffer here, kept from the
# timing repair that follows.
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set unbuffered 0
  foreach pin $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    set clean [string map {[ _ ] _} $name]
    insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_buffer_$clean -net_name port_net_$clean
    set_dont_touch [get_cells port_buffer_${clean}*]
    puts "grt: port buffer on $name"
  }
}

# An SRAM's own buffer may hang on a trunk net from as far as 150 um away.
# Its wire then gets a driver of its own beside the tap, so that the pads
# of the balance after routing, which go in front of that buffer, reroute
# only that wire and not the trunk net with the flops behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {[llength [$net getITerms]] > 2 && $distance > 80} {
    set own [get_cells [$inst getName]]
    unset_dont_touch $own
    set feed [insert_buffer -load_pins [get_pins [$input getName]] -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
      -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
      -buffer_name macro_clock_feed -net_name macro_clock_feed]
    set_dont_touch [list $own $feed]
    puts [format "grt: %s fed from beside %s, %.0f um away" [$inst getName] [$driver getName] $distance]
  }
}

# The trunk runs on M6 and M7 at twice their spacing, so that its wires of
# up to 260 um across the lanes and the channels keep their slew without
# repeaters. A wider wire would not help: the kit's extraction rules hold
# one width for each of these layers, so a 0.16 um wire is extracted as a
# 0.032 um one. Trunk nets are the clock nets that reach only the tree's
# own buffers.
set_routing_layers -clock M6-M7
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
        || [string match macro_clock_buffer_* [$inst getName]])} {
      set trunk 0
    }
  }
  if {$trunk} {
    lappend trunk_nets [$net getName]
  }
}

repair_clock_nets
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "grt: [llength $trunk_nets] trunk nets on M6 and M7"
detailed_placement
