source [file join [file dirname [info script]] load.tcl]

load_design $::env(FLOW_BUILD)/3_place.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# clock gates whose registers spread over the band get a copy for each group of nearby registers
source [file join [file dirname [info script]] clone_gates.tcl]

# The scan enable reaches every flop, and the case analysis of both modes holds it constant, so the repair
# after placement sees no slew on it and leaves it unbuffered. It is buffered with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# The tree is routed on M5 and M6, whose resistance is a third of the platform's clock estimate.
set_wire_rc -clock -layer M5

# The macro clock pins leave the net while the tree is built, or the builder puts them on a macro tree of
# their own that is clocked well ahead of the registers. They are hung on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# register tree, through the clock gates, in LVT
# The reset inputs carry a 350 ps budget from the mean clock arrival and one clock period of bound with the
# clock latency ignored, so they pass only where the tree's insertion at SS stays well under 500 ps. The RVT
# tree of cts-1 gave 550 ps; LVT buffers are about a fifth faster. SLVT is barred while the tree is built,
# because the repair of its long root wire otherwise picks it.
set fast_flavours {*_ASAP7_75t_SL}
set_dont_use $fast_flavours
# The tree gets no non-default rule: its double spacing was what global routing gave up first in the
# crowded solver, one net a round.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets -apply_ndr none
unset_dont_use $fast_flavours

# registers and macros below a tree net, through the tree buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next]
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Each macro gets a buffer of its own beside its clock pin, driven from the input of the nearest leaf
# buffer of the ungated tree, so it is clocked one level as deep as the registers around it.
set leaves {}
foreach iterm [clock_sinks [[$block findBTerm clk_dsp] getNet]] {
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match clkbuf_leaf_* [$leaf getName]] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict set leaves [$leaf getName] $leaf
  }
}
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $pin connect $parent
  set name clkbuf_macro_[llength [$block getInsts]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_net
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean clock arrival over a list of clock pins, late at the slow corner or early at the fast one
proc mean_arrival {iterms side} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# The builder clocks the gated registers 30 to 50 ps ahead of the free ones. Delay buffers ahead of each
# gate bring its registers to the free mean, judged at both corners together.
set free {}
set gates {}
foreach iterm [clock_sinks [[$block findBTerm clk_dsp] getNet]] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {![$master isBlock]} {
    lappend free $iterm
  }
}
foreach gate $gates {
  set gated([$gate getName]) [clock_sinks [[$gate findITerm GCLK] getNet]]
}
set delays 0
for {set round 0} {$round < 4} {incr round} {
  set free_late [mean_arrival $free max]
  set free_early [mean_arrival $free min]
  set early_gates {}
  foreach gate $gates {
    set late [expr {[mean_arrival $gated([$gate getName]) max] - $free_late}]
    set early [expr {[mean_arrival $gated([$gate getName]) min] - $free_early}]
    if {$late + $early < -12e-12} {
      lappend early_gates $gate
    }
  }
  if {![llength $early_gates]} {
    break
  }
  foreach gate $early_gates {
    set pin [$gate findITerm CLK]
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_gate_delay_$delays -net_name clkbuf_gate_delay_${delays}_net
    incr delays
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "delay buffers ahead of the clock gates: $delays"

# arrival of each group against the free registers
set free_late [mean_arrival $free max]
set free_early [mean_arrival $free min]
set all_gated [concat {*}[lmap gate $gates { set gated([$gate getName]) }]]
set macro_pins [lmap inst $macros { $inst findITerm clk }]
puts [format "free registers: %d, mean arrival %.1f ps late at slow, %.1f ps early at fast" [llength $free] \
  $free_late $free_early]
foreach group {all_gated macro_pins} {
  puts [format "%s: %d, %+.1f ps late at slow, %+.1f ps early at fast" $group [llength [set $group]] \
    [expr {[mean_arrival [set $group] max] - $free_late}] [expr {[mean_arrival [set $group] min] - $free_early}]]
}

# Port budgets follow the tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc constraints/cfr_func.sdc
estimate_parasitics -placement

# latency and skew of each clock at both corners
report_cts -out_file $reports/4_cts_tree.rpt
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
  report_clock_skew -setup -scenes $corner
  foreach clock {clk_dsp pclk} {
    puts [format "%s mean arrival at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# port registers against the mean arrival of the registers of their clock
set registers(clk_dsp) [concat $free $all_gated]
set registers(pclk) [clock_sinks [[$block findBTerm pclk] getNet]]
foreach clock {clk_dsp pclk} {
  set mean_late($clock) [mean_arrival $registers($clock) max]
  set mean_early($clock) [mean_arrival $registers($clock) min]
  foreach iterm $registers($clock) {
    set clock_of([string map {\\ ""} [[$iterm getInst] getName]]) $clock
  }
}
set port_cells [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set port_cells [get_full_name $cell] $cell
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path startpoint]]
  dict set port_cells [get_full_name $cell] $cell
}
set worst 0.0
set counted 0
dict for {name cell} $port_cells {
  if {![info exists clock_of($name)]} {
    continue
  }
  set clock $clock_of($name)
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      break
    }
  }
  set late [expr {[get_property $pin arrival_max_rise] - $mean_late($clock)}]
  set early [expr {[get_property $pin arrival_min_rise] - $mean_early($clock)}]
  set worst [expr {max($worst, abs($late), abs($early))}]
  incr counted
}
puts [format "port registers: %d, at most %.1f ps from the mean arrival of their clock" $counted $worst]

# Shift paths between flops on different branches of the tree miss hold by the derates of the unshared
# part. The chains are stitched again along the tree before the repair below sees them.
source [file join [file dirname [info script]] scan_reorder.tcl]

write_db $::env(FLOW_BUILD)/4_1_tree.odb

# repair at both corners, setup then hold
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect
write_db $::env(FLOW_BUILD)/4_cts.odb

# timing after repair
estimate_parasitics -placement
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
puts [format "setup at slow: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "hold at fast: WNS %.1f ps" $hold_wns]
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/4_cts_hold.rpt
