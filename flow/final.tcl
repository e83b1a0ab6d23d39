source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_design $::env(FLOW_BUILD)/5_vt.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each Vt
# needs its own, because the placer matches a filler's implant to its neighbours'.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

# supply pins and grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on their net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# routing
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
check_antennas -report_file $reports/final_antenna.rpt

# Written before extraction, which rewrites the routing it measures.
write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $::env(FLOW_BUILD)/final.v

# extracted parasitics, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/final.spef
}
read_constraints

# timing at both corners
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene fast] min] * 1e12}]
puts [format "setup at slow: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold at fast: WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
}

# cells, Vt mix and utilization, fill, taps and decaps aside
set counted 0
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
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  incr count($flavour)
  incr counted
}
puts [format "Vt mix of %d cells: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $counted \
  [expr {100.0 * $count(R) / $counted}] [expr {100.0 * $count(L) / $counted}] [expr {100.0 * $count(SL) / $counted}]]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
