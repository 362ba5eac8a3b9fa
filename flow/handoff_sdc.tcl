# Stand-alone constraints of a routed level for chip integration
set level $::env(LEVEL)
set corner $::env(HANDOFF_CORNER)
set handoff_sdc $::env(HANDOFF_SDC)
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final/$level.odb
read_spef $::env(LEVEL_DIR)/final/$level.spef

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set written $handoff_sdc.written
write_sdc -digits 3 $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
file delete $written

# {early late} arrival of a clock's rising edge at a register clock pin
proc reference_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin: $text"
  }
  return [list $early $late]
}

# A reference pin stands for the arrival of the clock at that register. The
# delay takes the arrival in its place: a max input delay adds the late one
# and a min input delay the early one, and an output delay subtracts the one
# that its check captures with. The credit for the clock path that the pin
# shares with the block's own registers is lost, so the numbers are never
# more optimistic than the level's sign-off at their corner.
set body {}
set references {}
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} continue
  if {![regexp {^(set_(?:in|out)put_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
          $line -> command delay options pin ports]} {
    lappend body $line
    continue
  }
  if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
    error "unexpected reference on a falling or missing clock: $line"
  }
  if {![dict exists $references $clock $pin]} {
    dict set references $clock $pin [reference_arrival $clock $pin]
  }
  lassign [dict get $references $clock $pin] early late
  set sides [regexp -all -inline {(?:^| )(-max|-min)(?= |$)} $options]
  set sides [lmap {match side} $sides { set side }]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  regsub -all {(^| )-(max|min)(?= |$)} $options {} options
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set arrival [expr {$side eq "-max" ? $late : $early}]
    } else {
      set arrival [expr {$side eq "-max" ? -$early : -$late}]
    }
    lappend body "$command [format %.3f [expr {$delay + $arrival}]] [string trim $options] $side $ports"
  }
}

# Nothing that names a pin for its clock, or needs a procedure, may remain.
foreach line $body {
  if {[regexp {reference_pin|at_mean_arrival|mean_clock_arrival|^source } $line]} {
    error "left in the hand-off constraints: $line"
  }
}

# The level's own title line comes first.
set file [open $::env(LEVEL_SDC)]
gets $file title
close $file
set file [open $handoff_sdc w]
puts $file $title
puts $file "# Stand-alone, from the routed $level. Port delays include the $corner corner's"
puts $file "# arrival of the clock at the register nearest its mean arrival, early for"
puts $file "# -min inputs and -max outputs, late for the others."
dict for {clock pins} $references {
  dict for {pin times} $pins {
    puts $file "#   $clock at $pin: [format {%.3f early, %.3f late} {*}$times]"
  }
}
puts $file "set_units -time ps -capacitance fF"
puts $file [join $body "\n"]
close $file
puts "wrote $handoff_sdc: [llength $body] lines, [dict size $references] clock references"
