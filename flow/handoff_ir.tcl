# Static IR drop of a routed level for chip integration, at its real feed
set level $::env(LEVEL)
set report_file $::env(REPORT)
set work $::env(WORK_DIR)
set volts $::env(VOLTS)
file mkdir $work

foreach name {ODB SPEF SDC SOURCES ACTIVITY ACTIVITY_SUMMARY} {
  if {![file readable $::env($name)]} {
    error "cannot read $::env($name)"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Workload activity on the ports and register outputs, whose names the
# netlist keeps. The timer propagates it through the rest of the logic.
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation_text { report_activity_annotation }
if {![regexp -line {^saif\s+(\d+)} $annotation_text -> annotated] || $annotated == 0} {
  error "no pin took the workload's activity from $::env(ACTIVITY): $annotation_text"
}
set file [open $::env(ACTIVITY_SUMMARY)]
set activity_summary [string trim [read $file]]
close $file

foreach script $::env(PREPARE) {
  source $script
}
set block [ord::get_db_block]

# Feed points by set: a lane is fed where the top's V6 vias land on its M6
# pins, which differ from one placement to the next, so each placement is
# a set of its own. The top is fed at its bumps, as in the sign-off
# configuration (layer, x, y of each point on its M9 straps).
set feeds [dict create]
set sets {}
set file [open $::env(SOURCES)]
set text [read $file]
close $file
if {[string match *.toml $::env(SOURCES)]} {
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
      error "no sources.$net in $::env(SOURCES)"
    }
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $points] {
      dict lappend feeds bumps,$net [list $x $y $::env(BUMP_POINT)]
    }
  }
  set sets bumps
} else {
  foreach line [split [string trim $text] "\n"] {
    lassign $line set net x y size
    dict lappend feeds $set,$net [list $x $y $size]
    if {$set ni $sets} {
      lappend sets $set
    }
  }
}

# Power that the analysis takes: the cells' own at the workload's
# activity, and the figure given for each macro master in place of its
# view's
set fixed {}
foreach {master watts} $::env(MACRO_POWER) {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr count
  }
  lappend fixed $master $count $watts
}
with_output_to_variable power_text { report_power -digits 4 }

set report [open $report_file.next w]
puts $report "$level, static IR drop on the final database, at [format %.3f $volts] V"
puts $report "database: [file tail $::env(ODB)]"
puts $report "parasitics: [file tail $::env(SPEF)], constraints: [file tail $::env(SDC)]"
puts $report "libraries: [join [lmap lib $::env(LIBS) {file tail $lib}] {, }]"
puts $report ""

puts $report "== Power assumed"
puts $report "Cells at the workload's activity, from the table below, whose Macro row"
puts $report "counts the macros at their views' figures. The activity is the bench's"
puts $report "workload run on the RTL, renamed to this netlist ([file tail $::env(ACTIVITY)],"
puts $report "scope $::env(ACTIVITY_SCOPE)):"
foreach line [split $activity_summary "\n"] {
  puts $report "  $line"
}
puts $report "Pins annotated by the timer, the rest propagated:"
foreach line [split [string trim $annotation_text] "\n"] {
  puts $report "  $line"
}
puts $report "The analysis takes these instead of the macros' figures:"
foreach {master count watts} $fixed {
  puts $report [format "  %-18s %3d x %8.3f mW = %8.3f mW" $master $count [expr {$watts * 1e3}] [expr {$count * $watts * 1e3}]]
}
puts $report ""
puts $report [string trimright $power_text]
puts $report ""

# drop_of NET SET solves one net fed at one set of points and gives
# {total_watts worst_volts average_volts points} with the worst points first
proc drop_of {net set points} {
  global work volts level
  set supply [expr {$net eq "VDD" ? $volts : 0.0}]
  set sources $work/$set.$net.vsrc
  set file [open $sources w]
  foreach point $points {
    lassign $point x y size
    puts $file "$x, $y, $size, $supply"
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $supply
  set voltages $work/$set.$net.voltage.csv
  file delete $voltages
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $work/$set.$net.errors
  }
  if {![regexp {Total power\s*:\s*(\S+)} $text -> watts]} {
    error "no result for $net fed at $set: $text"
  }
  set rows {}
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} continue
    lappend rows $fields
  }
  close $file
  set rows [lsort -real -index end [lmap row $rows {
    lappend row [expr {abs([lindex $row end] - $supply)}]
  }]]
  set rows [lreverse $rows]
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row end]}]
  }
  return [list $watts [lindex $rows 0 end] [expr {$sum / max([llength $rows], 1)}] [lrange $rows 0 9]]
}

set summary {}
set analysed_watts 0.0
foreach net {VDD VSS} {
  puts $report "== $net drop"
  puts $report [format "%-8s %6s %10s %10s %10s %8s" feed points power_mW worst_mV average_mV worst_pct]
  set worst_rows {}
  set worst {}
  foreach set $sets {
    if {![dict exists $feeds $set,$net]} {
      error "no feed point of $net in $set"
    }
    set points [dict get $feeds $set,$net]
    lassign [drop_of $net $set $points] watts drop average rows
    set analysed_watts [expr {max($analysed_watts, $watts)}]
    set percent [expr {100.0 * $drop / $volts}]
    puts $report [format "%-8s %6d %10.2f %10.2f %10.2f %7.2f%%" $set [llength $points] [expr {$watts * 1e3}] \
      [expr {$drop * 1e3}] [expr {$average * 1e3}] $percent]
    if {$worst eq "" || $drop > [lindex $worst 1]} {
      set worst [list $set $drop $percent]
      set worst_rows $rows
    }
  }
  lassign $worst set drop percent
  lappend summary [format "%s: worst drop %.2f mV (%.2f%% of %.3f V), fed at %s" $net [expr {$drop * 1e3}] $percent $volts $set]
  puts $report ""
  puts $report "== $net worst points (fed at $set)"
  puts $report [format "%-50s %-6s %-4s %9s %9s %10s" instance pin layer x_um y_um drop_mV]
  foreach row $worst_rows {
    lassign $row instance pin layer x y voltage offset
    puts $report [format "%-50s %-6s %-4s %9.3f %9.3f %10.3f" $instance $pin $layer $x $y [expr {$offset * 1e3}]]
  }
  puts $report ""
}

puts $report "== Summary"
puts $report [join $summary "\n"]
puts $report [format "power: %.2f mW in all, as the analysis took it" [expr {$analysed_watts * 1e3}]]
close $report
file rename -force $report_file.next $report_file
