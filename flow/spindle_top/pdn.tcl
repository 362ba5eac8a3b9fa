# Top power grid, M1 to M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Followpins and M5 and M6 straps where the top's own cells stand, M7
# straps over everything, and an M8 and M9 mesh whose M9 straps take the
# bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M9 straps end at the die's edges, not past them by half a rail.
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(STRAPS_$layer) offset width spacing pitch
  set reach [expr {$layer eq "M9" ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$reach
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias on the pitches that the kit's spacing rules allow: pdngen's default
# arrays put V6 cuts 34 nm apart against 45, and V8 arrays break the GDS.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: M7 straps onto their M6 pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells spindle_lane \
  -orient {R0} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 rails onto the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_256x256} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
