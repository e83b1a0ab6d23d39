source [file join [file dirname [info script]] load.tcl]

load_design $::env(FLOW_BUILD)/2_3_scan_swap.odb

# ABC's fanout buffers would reach placement with the sizes that synthesis guessed. They are removed and
# the nets buffered again by gain before placement. Left to the repair after placement, the nets that
# lost their buffers got chains of one load group after another (the worst path of placement-3 ran through
# seven in series).
remove_buffers
repair_design -pre_placement

# a tie cell of its own for every constant input, placed beside it
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
global_connect

global_placement -density $::env(PLACE_DENSITY)

# Legalized here already, so that the checks and the chain stitching read legal places. Repair in the next
# stage legalizes again.
detailed_placement
check_placement

write_db $::env(FLOW_BUILD)/3_1_global_place.odb
