#!/usr/bin/env tclsh
# Lane abstract for the top, with its obstructions clipped to the outline

# Some of the lane's M5 straps end 23 nm beyond its outline, and its abstract
# blocks each layer over their full reach. That shuts in every pin on its
# north and south edges, which then have no access point at the top
# (DRT-0073). No pin lies on those straps, so the copy that the top reads
# ends each obstruction at the outline.
lassign $argv source target
set file [open $source]
set lef [read $file]
close $file
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> width height]} {
  error "$source has no SIZE"
}

set in_obstruction 0
set clipped 0
set lines {}
foreach line [split $lef \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    if {$box ne [list $x1 $y1 $x2 $y2]} {
      incr clipped
    }
    set line "$indent[join $box { }] ;"
  }
  lappend lines $line
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
puts "lane abstract: $clipped obstructions clipped to $width x $height um"
