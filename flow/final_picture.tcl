# Picture of a routed level: cells, macros, pins and signal wires
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/final/$level.def

# about 1,000 pixels along the longer side
set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
set resolution [format %.2f [expr {$side / 1000.0}]]

save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(LEVEL_DIR)/final/$level.png
