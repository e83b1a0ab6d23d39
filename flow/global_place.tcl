source [file join [file dirname [info script]] load.tcl]

load_design $::env(FLOW_BUILD)/2_3_scan_swap.odb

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
