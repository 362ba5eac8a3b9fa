# Parasitics of a placed level, estimated from placement, written as SPEF
# so that the flat timing script can run before the routed layouts exist

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
