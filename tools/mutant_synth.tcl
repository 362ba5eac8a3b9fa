# gatesyn script: a mutated module as a netlist, registers kept by name
foreach lib $::env(PROOF_LIBS) {
  read_liberty $lib
}
read_rtl -top $::env(PROOF_TOP) {*}$::env(PROOF_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort low -stages $::env(PROOF_OUT)/stages
write_netlist $::env(PROOF_OUT)/netlist.v
