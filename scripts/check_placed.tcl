# Constraints, macros and supplies of a placed level, read from its DEF

set level $::env(LEVEL)
set def_file build/$level/place/$level.def
if {[info exists ::env(PLACED_DEF)]} {
  set def_file $::env(PLACED_DEF)
}
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(PLACED_SDC)]} {
  set sdc_file $::env(PLACED_SDC)
}

set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed level
  puts "placed $level: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Views at the slow corner, every Vt that the flow may use
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}[lsort [glob $platform/lef/asap7sc7p5t_DFFHQN*.lef]]
lappend lefs $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_256x256.lef
if {[info exists ::env(EXTRA_LEFS)]} {
  lappend lefs {*}$::env(EXTRA_LEFS)
}
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend libs $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram7_256x256.lib
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend libs {*}$::env(EXTRA_LIBS)
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    report read 0 "$lef: $message"
    finish
  }
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    report read 0 "$lib: $message"
    finish
  }
}
if {![file readable $def_file] || [catch {read_def $def_file} message]} {
  report read 0 "can't read $def_file"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  report read 0 "$def_file does not hold $level"
  finish
}
report read 1 $def_file

# Constraints. Every object query of the SDC must find something, so each
# query command is wrapped to record the ones that come back empty.
set stray {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::placed_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::placed_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::stray "COMMAND [lindex $args end]"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc_file} message]} {
  report constraints 0 "$sdc_file: $message"
  finish
}
report constraints [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] ? "[llength $stray] queries match nothing, such as [join [lrange $stray 0 2] "; "]" : "every query of $sdc_file matches"}]

# check_setup: unconstrained endpoints, missing delays, unclocked registers,
# loops and generated clocks
sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
set setup_lines [lsearch -all -inline -not [split [string trim $setup_text] "\n"] {}]
set setup_summary [lsearch -all -inline -regexp $setup_lines {^\S}]
report check_setup [expr {[llength $setup_lines] == 0}] \
  [expr {[llength $setup_lines] ? [join $setup_summary " "] : "clean"}]

# Macros: placed, inside the die, unrotated, on the manufacturing grid, apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  set rect [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "$name is turned to [$inst getOrient]"
  }
  if {[$rect xMin] < [$die xMin] || [$rect yMin] < [$die yMin] || [$rect xMax] > [$die xMax] || [$rect yMax] > [$die yMax]} {
    lappend wrong "$name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend wrong "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend wrong "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report macros [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $macros] macros placed legally"}]

# Supplies: every supply pin of every instance on a supply net of its kind,
# and every supply net with its grid and its own pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[llength [$net getSWires]] == 0} {
    lappend loose "[$net getName] has no grid"
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend loose "[$net getName] has no pin"
  }
}
if {$supplies == 0} {
  lappend loose "no supply net"
}
report supplies [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] faults, such as [join [lrange $loose 0 4] "; "]" : "$supplies supply nets, every supply pin connected"}]

finish
