source [file join [file dirname [info script]] load.tcl]

load_design $::env(FLOW_BUILD)/3_2_scan_stitch.odb
set block [ord::get_db_block]

# port buffers
# buffer_ports leaves out the inputs under case analysis (scan_en, test_mode), which get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# electrical repair and legalization, with a slew margin for the gap to the routed extraction
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement

# timing repair at both corners, setup then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect
write_db $::env(FLOW_BUILD)/3_place.odb

# timing
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
puts [format "setup at slow: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold at fast: WNS %.1f ps" $hold_wns]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/3_place_hold.rpt

# failing setup endpoints by unit, from the first name of their instance path
set units [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  regexp {^([^/.]+)} [get_full_name [get_property $path endpoint]] -> unit
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0]
  }
  lassign [dict get $units $unit] misses worst
  dict set units $unit [list [incr misses] [expr {min($worst, $slack)}]]
}
dict for {unit figures} $units {
  puts [format "setup misses in %-12s %6d endpoints, worst %.1f ps" $unit {*}$figures]
}

# Vt mix of the standard cells, fill, taps and decaps aside
set total 0
foreach flavour {R L SL} {
  set count($flavour) 0
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName] ([$master getName]) has no known Vt"
  }
  incr count($flavour)
  incr total
}
puts [format "Vt mix of %d cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(SL) / $total}]]

# utilization over the core, taps and macros included
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
