source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_design $::env(FLOW_BUILD)/4_cts.odb
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc report_slack {step} {
  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "%s: setup at slow WNS %.1f ps, TNS %.1f ps, hold at fast WNS %.1f ps" $step \
    $setup_wns $setup_tns $hold_wns]
}

# Setup margin of the repair on global routes. After the last repair of this stage, the extraction of
# the detailed route read 24.1 ps (signoff-3) and 43.1 ps (signoff-4) worse at SS than the estimate here,
# so repair aims 25 ps above the flow's margin, near the smaller gap; the ECO round takes what is left.
set ::grt_setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 25}]

# setup and hold repair at both corners, with the changed nets routed again
proc repair_on_routes {report} {
  repair_timing -setup -setup_margin $::grt_setup_margin -repair_tns $::env(TNS_END_PERCENT)
  repair_timing -hold -hold_margin 15
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  check_placement
}

# Layers and capacity. M5 to M7 keep only 5% in reserve. With 20%, as below M5, release 1.1's clock-tree
# database needed 30 rounds to clear the overflow of the solver's band, and the rounds pushed its gated
# clock nets 30 to 67 um around the band (route-12-1): the estimate on the routes read hold -235.3 ps and
# setup -715.4 ps, against +4.7 ps and -4.8 ps on placement. M5 to M7 carry 11 to 31% of their capacity
# overall. With 5%, 16 rounds, hold -61.3 ps and setup -291.1 ps, where long data wires are left to the
# repair below. Global placement still reserves 20% on M4 to M7 in its estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.05

# global route, which stops the stage on any overflow
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
report_slack "global route"

# electrical and timing repair on the global routes, at both corners
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt
estimate_parasitics -global_routing
repair_on_routes $reports/5_1_congestion_timing.rpt

# Routes that incremental global routing updated after each repair read 68 ps better than a fresh global
# route of the same netlist (correlation-1), and the fresh one was within 22 ps of extraction. The design
# is routed again from scratch, and what that shows is repaired once more, electrical repair first: with
# timing repair alone here, route-12-1 ended this stage with 385 pins over the 320 ps slew limit, up to
# 633 ps, one of them on its worst path.
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion_fresh.rpt -verbose
estimate_parasitics -global_routing
report_slack "fresh global route"
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_fresh_design.rpt
estimate_parasitics -global_routing
repair_on_routes $reports/5_1_congestion_final.rpt

# ASAP7's LEFs carry no antenna rules, so this finds nothing unless the technology LEF gains them.
repair_antennas -iterations 5 -ratio_margin 10
check_placement
estimate_parasitics -global_routing
report_slack "global route after repair"
puts "pins over their slew limit: [sta::max_slew_violation_count], over their capacitance limit: [sta::max_capacitance_violation_count]"
global_connect
write_db $::env(FLOW_BUILD)/5_1_global_route.odb

