# Floorplan as DEF, with macros, pins, taps and grid
set out $::env(LEVEL_DIR)/floorplan
file mkdir $out
write_def $out/$::env(DESIGN_NAME).def
