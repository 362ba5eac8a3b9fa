# gatesyn script: the reference without some outputs, named as synth.tcl's
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set rtl_args [list -top $::env(SYNTH_TOP)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)
remove_ports {*}$::env(REMOVED_PORTS)
write_reference -findings $::env(REFERENCE).found $::env(REFERENCE)
