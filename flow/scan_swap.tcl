# Scan flops swapped in after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set plain {}
# Each DFFHQN becomes the SDFH of the same drive and Vt. Both give QN as the
# inverse of the data they take, so the function holds while scan_en is low.
# The reset synchronizers have an asynchronous reset, which no scan flop
# has, and stay plain, as do the clock domain synchronizers in SCAN_EXCLUDE.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
      lappend plain "[$inst getName] $master_name"
    }
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend plain "[$inst getName] $master_name"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # The SDFH takes the DFFHQN's name, so the registers still pair by name.
  set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  # SI takes the flop's own D until the chains are stitched.
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "scan: $swapped flops swapped for SDFH"
foreach entry $plain {
  puts "scan: left plain: $entry"
}
