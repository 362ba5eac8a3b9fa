#!/usr/bin/env tclsh
# Bump feed points of the top's supplies for the sign-off configuration

set config_path [file join [file dirname [info script]] config.mk]
set toml_path [expr {$argc > 0 ? [lindex $argv 0] : "signoff/spindle_top.toml"}]

proc setting {text name} {
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    error "no $name in config.mk"
  }
  return [string trim $value]
}

set file [open $config_path]
set config [read $file]
close $file
set width [setting $config TOP_WIDTH]
set height [setting $config TOP_HEIGHT]
lassign [setting $config STRAPS_M9] offset strap_width spacing strap_pitch

# Each rail has bumps on a 50 um grid, the VSS grid half a pitch east of the
# VDD grid. A bump column sits on the nearest M9 strap of
# its own net, which it feeds at points 2 um apart over the 16 um pad.
set bump_pitch 50.0
set pad 16.0
set step 2.0

# Strap centres as the grid lays them out: VSS at the offset, VDD one strap
# width and spacing east of it.
set first_strap [dict create VSS $offset VDD [expr {$offset + $strap_width + $spacing}]]
set grid_shift [dict create VDD 0.0 VSS [expr {$bump_pitch / 2}]]

proc strap_under {x first pitch width} {
  set index [expr {round(($x - $first) / $pitch)}]
  set centre [expr {$first + $index * $pitch}]
  if {$centre > $width} {
    set centre [expr {$centre - $pitch}]
  }
  return $centre
}

set columns [expr {int(floor($width / $bump_pitch))}]
set rows [expr {int(floor($height / $bump_pitch))}]
# The grid keeps its VSS columns 5 um inside the east edge, so that the east
# column's SRAMs, which draw the most current, have both rails' bumps over
# them. Centred on a 609 um die, the VDD grid fell 51 um short of that edge.
set west [expr {$width - ($columns - 1) * $bump_pitch - $bump_pitch / 2 - 5.0}]
set south [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

set lines {}
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set nominal [expr {$west + [dict get $grid_shift $net] + $column * $bump_pitch}]
    set x [strap_under $nominal [dict get $first_strap $net] $strap_pitch $width]
    for {set row 0} {$row < $rows} {incr row} {
      set centre [expr {$south + $row * $bump_pitch}]
      for {set y [expr {$centre - $pad / 2}]} {$y <= $centre + $pad / 2 + 1e-6} {set y [expr {$y + $step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts stderr [format "%s: %d bumps, %d feed points" $net [expr {$columns * $rows}] [llength $points]]
}

# The lines between the two markers are replaced.
set begin "# bumps: begin"
set end "# bumps: end"
set file [open $toml_path]
set toml [read $file]
close $file
set first [string first $begin $toml]
set last [string first $end $toml]
if {$first < 0 || $last < $first} {
  error "$toml_path has no '$begin' and '$end' markers"
}
set head [string range $toml 0 [expr {$first + [string length $begin]}]]
set tail [string range $toml $last end]
set file [open $toml_path w]
puts -nonewline $file "$head[join $lines \n]\n$tail"
close $file
