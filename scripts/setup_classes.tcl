# Worst setup and hold slack of each endpoint class, one level, mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$level $mode $corner"
set table_file $::env(TABLE)
file mkdir [file dirname $table_file]

set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed label
  if {$ok} {
    puts "PASS $name $label: $detail"
    incr passed
  } else {
    puts "FAIL $name $label: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed label
  puts "setup classes $label: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc need_file {name path} {
  if {$path eq "" || ![file readable $path]} {
    report $name 0 "can't read '$path'"
    finish
  }
}

# Sign-off's own items for this mode and corner. The router starts with an
# empty auto_path, so tcllib is looked for where tclsh finds it.
need_file signoff_report $::env(SIGNOFF_REPORT)
if {[catch {package require json}]} {
  catch {lappend auto_path {*}[exec tclsh << {puts $auto_path}]}
  if {[catch {package require json} message]} {
    report signoff_report 0 "no JSON reader: $message"
    finish
  }
}
set handle [open $::env(SIGNOFF_REPORT)]
if {[catch {json::json2dict [read $handle]} signoff]} {
  report signoff_report 0 "can't parse $::env(SIGNOFF_REPORT): $signoff"
  finish
}
close $handle
set signoff_items {}
if {[dict exists $signoff checks slack items]} {
  foreach item [dict get $signoff checks slack items] {
    dict set signoff_items [dict get $item name] [dict get $item text]
  }
}
foreach check {setup hold} {
  set key $check/$mode/$corner
  if {![dict exists $signoff_items $key]} {
    report signoff_report 0 "no item $key under checks/slack/items of $::env(SIGNOFF_REPORT)"
    finish
  }
}

# Libraries of the corner, sign-off's netlist and parasitics
set lane_view [expr {[info exists ::env(LANE_VIEW)] ? $::env(LANE_VIEW) : ""}]
foreach lib [concat $::env(LIBS) $lane_view] {
  need_file liberty $lib
  read_liberty $lib
}
need_file netlist $::env(NETLIST)
read_verilog $::env(NETLIST)
if {[catch {link_design $level} message]} {
  report link 0 $message
  finish
}
need_file parasitics $::env(SPEF)
read_spef $::env(SPEF)

# The port budgets count from the built tree's mean clock arrival. The
# SDC's loads are timed right only with the parasitics read again after it.
set ::clock_tree_built 1
need_file constraints $::env(SDC)
if {[catch {read_sdc $::env(SDC)} message]} {
  report constraints 0 $message
  finish
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Endpoint classes
source [file join [file dirname [info script]] endpoint_classes.tcl]
set classes [endpoint_classes $::env(MACRO_CELLS)]

# class of each endpoint by name, for the level's worst path below
set endpoint_class [dict create]
foreach {key title pins kind} $classes {
  if {$kind eq "async"} continue
  foreach pin $pins {
    dict set endpoint_class [get_full_name $pin] $title
  }
}

# Worst path of each class
set table [open $table_file w]
puts $table "$level, mode $mode, corner $corner (ps)"
puts $table [format "%-6s %-19s %8s %10s  %s" check class endpoints slack "worst path"]
foreach {check delay} {setup max hold min} {
  foreach {key title pins kind} $classes {
    set count [llength $pins]
    if {$count == 0} {
      puts $table [format "%-6s %-19s %8d %10s  %s" $check $title 0 - "no endpoint of this class"]
      if {$key ne "clock_gate"} {
        report ${check}_$key 1 "no $title in this level"
      }
      continue
    }
    set path [worst_path $pins $delay $kind]
    if {$path eq ""} {
      puts $table [format "%-6s %-19s %8d %10s  %s" $check $title $count - "no timed path"]
      report ${check}_$key 1 "$count $title, none of them timed for $check"
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    set route "[get_full_name [get_property $path startpoint]] to [get_full_name [$path pin]]"
    puts $table [format "%-6s %-19s %8d %10.1f  %s" $check $title $count $slack $route]
    report ${check}_$key [expr {$slack >= 0}] [format "%s, worst %.1f ps, %s" $title $slack $route]
  }
}

# The level's worst path of all, and the class it ends in
puts $table ""
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    report ${check}_all 0 "no timed path at all"
    continue
  }
  set end [get_full_name [$path pin]]
  set class other
  if {[$path check_role] in {recovery removal}} {
    set class "flop resets"
  } elseif {[dict exists $endpoint_class $end]} {
    set class [dict get $endpoint_class $end]
  }
  set slack [sta::time_sta_ui [$path slack]]
  puts $table [format "%-6s %-19s %8s %10.1f  %s to %s (%s)" $check "all endpoints" "" $slack \
    [get_full_name [get_property $path startpoint]] $end $class]
  if {$class eq "other"} {
    report ${check}_all 0 [format "worst %.1f ps ends at %s, in none of the classes" $slack $end]
  }
}

# Sign-off's figures, as written in its report
foreach check {setup hold} {
  puts $table [format "%-6s %-19s %8s %10s  %s" $check "sign-off" "" "" [dict get $signoff_items $check/$mode/$corner]]
}
close $table

finish
