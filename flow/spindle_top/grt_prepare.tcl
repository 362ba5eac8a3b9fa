# Port buffers and long clock wires, before global routing

# Sign-off asks for a buffer at every port that switches, but the port
# buffering leaves presetn out, so that it meets its synchronizer's clear
# pins directly. Any input port so left gets a buffer here, kept from the
# timing repair that follows.
set port_buffer [expr {[info exists ::env(PORT_BUFFER_CELL)] ? $::env(PORT_BUFFER_CELL) : "BUFx2_ASAP7_75t_R"}]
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
    insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $port_buffer \
      -buffer_name port_buffer_$clean -net_name port_net_$clean
    set_dont_touch [get_cells port_buffer_${clean}*]
    puts "grt: port buffer on $name"
  }
}

# The tree builder leaves some wires of 100 um and more, where the tree
# crosses the channels between the lanes or reaches an SRAM's own buffer.
# Routed round the lanes they reach up to 107 ps of slew against the 100 ps
# limit. Buffering every clock wire over 80 um took 24 buffers and left none
# over 64 ps, where 40 um took 95 and made the tree 340 ps later.
repair_clock_nets -max_wire_length 80

# The repair takes no notice of the cells barred from use. A grade that
# keeps its tree in one flavour (CLOCK_WIRE_FLAVOUR) swaps its new buffers
# to it, in place: the flavours of a cell share one footprint.
if {[info exists ::env(CLOCK_WIRE_FLAVOUR)]} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match wire* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] && $flavour ne $::env(CLOCK_WIRE_FLAVOUR)} {
      $inst swapMaster [[ord::get_db] findMaster $stem$::env(CLOCK_WIRE_FLAVOUR)]
      incr swapped
    }
  }
  puts "grt: $swapped clock wire buffers swapped to $::env(CLOCK_WIRE_FLAVOUR)"
}
detailed_placement
