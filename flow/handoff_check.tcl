# Read check of a hand-off SDC in a fresh timing session
set sdc $::env(CHECK_SDC)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# The file must stand alone, so sourcing another file fails here even where
# that file exists on this machine.
rename source check_source
proc source {args} {
  error "source $args: the hand-off constraints must not read other files"
}
# with_output_to_variable would hide an error of read_sdc, so the messages
# are taken by hand.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
rename source {}
rename check_source source

set problems {}
if {$failed} {
  lappend problems "read_sdc failed: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend problems $line
  }
}

# Every port other than a clock has a delay, and every register a clock.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
foreach line [split $setup "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems $line
  }
}

if {[llength $problems]} {
  puts [join [lrange $problems 0 29] "\n"]
  puts "[file tail $sdc]: FAILED with [llength $problems] problems, the first: [lindex $problems 0]"
  exit 1
}
puts "[file tail $sdc]: read cleanly, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs constrained"
