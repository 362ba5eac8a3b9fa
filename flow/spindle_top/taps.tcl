# Top rows, well taps and end caps

# The rows on the north and south edges go, so that no rail, via or strap
# lies outside the outline. The core stays the whole die, since the east
# column's SRAMs stand flush with the north edge.
set block [ord::get_db_block]
set die_height [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_height} {
    odb::dbRow_destroy $row
  }
}

source $::env(FLOW_DIR)/taps.tcl
