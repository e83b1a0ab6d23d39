source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_design $::env(FLOW_BUILD)/5_1_global_route.odb
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc report_slack {step} {
  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "%s: setup at slow WNS %.1f ps, TNS %.1f ps, hold at fast WNS %.1f ps" $step \
    $setup_wns $setup_tns $hold_wns]
}

# the layers of the global route, which the database does not keep; detailed routing follows its guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
write_db $::env(FLOW_BUILD)/5_route.odb

# Extracted last, because extraction rewrites the routing it measures. The ECO round reads these parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}
read_constraints
report_slack "routed, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/5_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/5_route_hold.rpt
