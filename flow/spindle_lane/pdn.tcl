# Lane power grid, M1 to M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins on M1 and M2, straps on M5 and M6; the M6 straps are the
# lane's power pins, where the top's M7 straps land.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
# The M5 straps run to the north and south edges, so that the pins there
# sit beside a strap rather than facing its end.
foreach layer {M5 M6} {
  lassign $::env(STRAPS_$layer) offset width spacing pitch
  set reach [expr {$layer eq "M5" ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid lane -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$reach
}
# A grade may add a pair beside the west SRAM column, whose nearest pair
# lies over the macro and meets no row: the rows east of its halo are
# otherwise fed from one side only.
if {[info exists ::env(STRAPS_M5_EDGE)]} {
  lassign $::env(STRAPS_M5_EDGE) offset width spacing pitch count
  add_pdn_stripe -grid lane -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -number_of_straps $count -extend_to_boundary
}
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The SRAMs' supply pins are M4 rails across the macro, joined to the M5
# straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
