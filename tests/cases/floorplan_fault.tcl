# A broken copy of the lane's placed DEF: the first SRAM turned by 90
# degrees, and in_tdata[0] swapped with ctl_advance across the lane
# tclsh tests/cases/floorplan_fault.tcl PLACED.def BROKEN.def

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

set placed {\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;}

if {![regsub "(\n *- \\S+ fakeram7_\\w+ )$placed" $text {\1+ \2 ( \3 \4 ) W ;} text]} {
  error "no SRAM in $source"
}

proc pin_place {text name} {
  global placed
  regsub -all {[][\\.*+?(){}^$|]} $name {\\&} escaped
  set pattern "\n *- $escaped \\+ NET \[^;\]*$placed"
  if {![regexp -indices $pattern $text match]} {
    error "no placed pin $name"
  }
  set found [string range $text {*}$match]
  regexp -indices $placed $found where
  return [list [expr {[lindex $match 0] + [lindex $where 0]}] [expr {[lindex $match 0] + [lindex $where 1]}]]
}

set first [pin_place $text {in_tdata[0]}]
set second [pin_place $text ctl_advance]
set first_text [string range $text {*}$first]
set second_text [string range $text {*}$second]
if {[lindex $first 0] > [lindex $second 0]} {
  set text [string replace $text {*}$first $second_text]
  set text [string replace $text {*}$second $first_text]
} else {
  set text [string replace $text {*}$second $first_text]
  set text [string replace $text {*}$first $second_text]
}

set handle [open $target w]
puts -nonewline $handle $text
close $handle
