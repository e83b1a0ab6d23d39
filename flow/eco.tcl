source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_design $::env(FLOW_BUILD)/5_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

proc report_slack {step} {
  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "%s: setup at slow WNS %.1f ps, TNS %.1f ps, hold at fast WNS %.1f ps" $step \
    $setup_wns $setup_tns $hold_wns]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Outline and pin shapes of a master. A Vt swap keeps them, so its wires still fit and it is neither
# moved nor routed again.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count]]
}

# Parasitics extracted after routing, for both corners. The placement estimate comes first, so that the
# nets that the repair changes get estimates in place of the extracted values it drops.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_route.spef
}
read_constraints
report_slack "routed, extracted"

# cells, connections and wires before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins([$net getName]) [net_pins $net]
    set wires([$net getName]) [wire_signature $net]
  }
}

# Repair at both corners. Incremental global routing is left off here, because on the routed database it
# stopped the first setup repair with GRT-0703. Changed nets are timed on placement estimates instead.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# No margin here, because these parasitics are extracted and each new cell brings two nets to route
# again. With a hold margin of 15 ps the first ECO on route-3 placed 745 cells, on a database whose worst
# hold was +4.8 ps. Setup repair tries Vt swaps first, because they keep every wire. A Vt swap ahead of
# any other repair in the session crashed in the global router's callback (signal 11 in addDirtyNet), so
# the electrical repair comes first.
repair_design
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin 2
report_slack "repaired, estimated"

# new cells and cells of another footprint
set db [ord::get_db]
set placed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[info exists before($name)]} {
    set old_master [lindex $before($name) 0]
    if {$old_master eq [[$inst getMaster] getName]
        || [footprint [$db findMaster $old_master]] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      continue
    }
  }
  lappend placed $inst
  set is_placed($name) 1
}
puts "cells placed by the repair: [llength $placed]"

# Legalize only those, each with a free site on both sides. Without the gap, a hold buffer went against
# the D side of an unchanged flop whose wire was kept, and detailed routing stopped on that pin (DRT-1231).
foreach inst $placed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $placed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or whose cells were placed again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins($name)] || $pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[info exists is_placed([[$iterm getInst] getName])]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $net
    set is_touched($name) 1
  }
}
puts "nets changed by the repair: [llength $touched]"

# Every signal net loses its wires and is routed again along the global guides that the database keeps
# from the route stage. Routing only the changed nets among the kept wires stopped on DRT-1231 at scan
# enable pins of untouched flops (eco-2, eco-4), and it did so on the routed database with no cell
# changed as well (eco-5), so the repair is not the cause. Clock nets keep their wires unless the repair
# changed them.
if {[llength $touched] > 0} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {![info exists is_touched([$net getName])] && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have no global guides: [lrange $unguided 0 9]"
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![info exists is_touched([$net getName])]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr routed
  }

  # New guides for the changed nets only. The other signal wires are gone by now, so these guides take
  # no detours around them (eco-1).
  foreach net $touched {
    grt::add_net_to_route $net
  }
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4 0.2
  set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.05
  global_route -congestion_iterations 30 -congestion_report_file $reports/5_eco_congestion.rpt -verbose

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} result]
  set messages [utl::teeStringEnd]

  # A kept clock wire can leave a pin without access in the same way. Should that stop the router, the
  # clock nets lose their wires too and the block is routed once more, along the same guides.
  if {$failed && [regexp {DRT-1231} "$messages\n$result"]} {
    puts "detailed routing stopped with the clock wires kept, so they are routed again: $result"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr routed
      }
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} result]
    set messages [utl::teeStringEnd]
  }
  if {$failed} {
    error "detailed routing stopped: $result"
  }

  # routing checks
  if {[regexp {\[(WARNING|ERROR) DRT-\d+\][^\n]*access point[^\n]*} $messages problem]} {
    error "detailed routing left a pin without access: $problem"
  }
  if {![regexp {.*Number of violations = (\d+)\.} $messages -> violations]} {
    error "detailed routing reported no violation count"
  }
  if {$violations > 0} {
    error "detailed routing left $violations violations"
  }
  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] nets left without wires: [lrange $open 0 9]"
  }

  # kept clock wires that the router changed all the same
  set clock_nets 0
  set moved_clock_wires 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [info exists is_touched($name)]
        || ![info exists wires($name)]} {
      continue
    }
    incr clock_nets
    if {$wires($name) ne [wire_signature $net]} {
      incr moved_clock_wires
    }
  }
  puts "nets routed again: $routed"
  puts "clock nets whose wires the router changed: $moved_clock_wires of $clock_nets"
} else {
  puts "The repair changed no net, so the routing is kept as it is."
}
global_connect
write_db $::env(FLOW_BUILD)/5_eco.odb

# Extracted after the database is written, because extraction rewrites the routing it measures.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_eco.spef
}
report_slack "eco, extracted"
