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

# Routability-driven placement. Release 1.1's first global route (route-11-1) overflowed only on the
# horizontal layers and only in a band from x = 100 to 170 um, where the back-substitution, the slot ring,
# the scheduler's excess unit and the working sets meet; the cell density there was no higher than west of
# it, so the demand comes from wires crossing the band. The placer's routability mode estimates that
# demand with the routing layers of the global-route stage and spreads the cells under it. It keeps 20% of
# M4 to M7 in reserve, as that stage did until route-12-1; the stage now keeps 5% of M5 to M7, because its
# rounds pushed the clock nets around the band, so the placer's estimate is the stricter of the two.
# With it and the chains restitched after the tree, the clock-tree database routed globally without overflow
# (route-11-3, attempt 3b), against an overflow of 329 without it (attempt 3); setup after the clock trees
# was 31 ps worse.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# Legalized here already, so that the checks and the chain stitching read legal places. Repair in the next
# stage legalizes again.
detailed_placement
check_placement

write_db $::env(FLOW_BUILD)/3_1_global_place.odb
