# Static drop of a routed level on its own grid or on a rebuilt one
set level $::env(LEVEL)
set work $::env(WORK_DIR)
set volts 0.7
file mkdir $work

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# Candidate grid: the release grid's special wires go, and the candidate's
# script builds a new one on the same cells. Signal wires stay where they
# are, so they can short the new straps, which a static drop study ignores.
if {[info exists ::env(PDN)] && $::env(PDN) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source $::env(PDN)
  pdngen
}

# Per-instance power. The clock network keeps its own activity, and the
# data nets take the one global activity at which the cells sum to CELL_MW;
# each macro master takes its given figure. All of it is then times SCALE.
set scale $::env(SCALE)
array set macro_watts $::env(MACRO_POWER)
set corner [sta::cmd_corner]
proc cell_power {} {
  global block macro_watts corner
  set cells {}
  set sum 0.0
  foreach inst [$block getInsts] {
    if {[info exists macro_watts([[$inst getMaster] getName])]} continue
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set watts [lindex [sta::instance_power $sta_inst $corner] 3]
    if {$watts > 0} {
      lappend cells [list [$inst getName] $watts]
      set sum [expr {$sum + $watts}]
    }
  }
  return [list $sum $cells]
}
set low 0.01
set high 0.1
set_power_activity -global -activity $low -duty 0.5
set low_sum [lindex [cell_power] 0]
set_power_activity -global -activity $high -duty 0.5
set high_sum [lindex [cell_power] 0]
set activity [expr {$low + ($::env(CELL_MW) * 1e-3 - $low_sum) * ($high - $low) / ($high_sum - $low_sum)}]
# Gated clocks run at full rate in the timer, so the clock network alone
# can exceed the target; the data nets then take no activity.
set activity [expr {max($activity, 0.0)}]
set_power_activity -global -activity $activity -duty 0.5
lassign [cell_power] cell_sum cells
foreach entry $cells {
  lassign $entry name watts
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}
set macro_sum 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_watts($master)]} {
    set watts [expr {$macro_watts($master) * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_sum [expr {$macro_sum + $watts}]
  }
}
set cell_sum [expr {$cell_sum * $scale}]
set total [expr {$cell_sum + $macro_sum}]

# Feeds: a lane over every node of its top layer (its M6 pins), the top at
# its bump points
set result [open $work/result.txt w]
puts $result [format "%s scale %.2f cells %.3f mW (data activity %.4f) macros %.3f mW total %.3f mW" \
  $level $scale [expr {$cell_sum * 1e3}] $activity [expr {$macro_sum * 1e3}] [expr {$total * 1e3}]]
foreach name {VDD VSS} {
  set supply [expr {$name eq "VDD" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net $name -voltage $supply
  set feed [list -source_type FULL]
  if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne ""} {
    set feed [list -vsrc $::env(SOURCES).$name]
  }
  analyze_power_grid -net $name {*}$feed -voltage_file $work/$name.voltage.csv -enable_em -em_outfile $work/$name.em.csv
  set file [open $work/$name.voltage.csv]
  gets $file
  set worst {0 {}}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 6} continue
    set drop [expr {abs([lindex $fields end] - $supply)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $fields]
    }
  }
  close $file
  lassign $worst drop fields
  puts $result [format "%s %s worst %.3f mV (%.3f%%) at %s" $level $name [expr {$drop * 1e3}] \
    [expr {100.0 * $drop / $volts}] [join $fields { }]]
}
close $result
