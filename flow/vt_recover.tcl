source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_design $::env(FLOW_BUILD)/5_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

# extracted parasitics of the ECO round, for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/5_eco.spef
}
read_constraints

proc report_slack {step} {
  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "%s: setup at slow WNS %.1f ps, TNS %.1f ps, hold at fast WNS %.1f ps" $step \
    $setup_wns $setup_tns $hold_wns]
  return [list $setup_wns $setup_tns $hold_wns]
}

# standard cells by Vt, counted as the Vt mix check counts them
proc vt_mix {block} {
  set count [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
        || [string match ENDCAP* [$master getType]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      error "[$inst getName] ([$master getName]) is of no known Vt"
    }
    dict incr count $flavour
  }
  return $count
}

proc report_mix {step count} {
  set cells [tcl::mathop::+ {*}[dict values $count]]
  set shares {}
  foreach flavour {R L SL} label {RVT LVT SLVT} {
    lappend shares [format "%s %d (%.1f%%)" $label [dict get $count $flavour] \
      [expr {100.0 * [dict get $count $flavour] / $cells}]]
  }
  puts "Vt mix $step, $cells cells: [join $shares {, }]"
}

# Outline and pin shapes of a master, compared as in the ECO stage, so that a swap keeps every wire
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

# Endpoints below a margin at one corner, with their worst slack in ps. The path ends that a search
# returns are freed by the next search, so each is read here and not kept.
proc low_endpoints {delay scene margin} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path_end pin]] [get_property $path_end slack]
  }
  return $slacks
}

# The margins, in ps: 10 ps of setup at the slow corner and 10 ps of hold at the fast one. An endpoint
# that starts below a margin may not lose any slack. The stage times with the extraction rules that signoff
# uses (signoff-4: -24.6 / +6.4 ps here, -24.56 / +6.4 ps in signoff), so no margin goes to correlation. The
# setup margin, about 1% of the clock, keeps the paths that the swaps slow down clear of zero, and the
# hold margin is the one that repair after placement keeps (HOLD_SLACK_MARGIN).
#
# Shift mode is not timed here. Its paths are clocked at 10 ns except for the 941 ps bounds on the clock
# crossings, which func times alike, and on the resets through the test_mode bypass. Those share every
# cell behind the bypass multiplexer with the func paths from the reset synchronizers, which carry about
# 140 ps less slack (123.8 ps in func against 261.6 ps in shift through signoff-4's worst shift path), so
# the func margin bounds them as well. On signoff-4's database the swaps took shift setup to 183.8 ps
# (vt-1). Hold on the scan inputs is timed in func, because the case analysis on scan_en leaves their
# checks in place.
set setup_margin 10.0
set hold_margin 10.0

set before_slack [report_slack "before"]
set setup_before [low_endpoints max slow $setup_margin]
set hold_before [low_endpoints min fast $hold_margin]
set mix_before [vt_mix $block]
report_mix "before" $mix_before
puts "endpoints below the margin before: [dict size $setup_before] setup, [dict size $hold_before] hold"

# Candidates: LVT and SLVT cells whose RVT twin has the same footprint. Cells with a pin on the clock
# network keep their Vt, because the trees were balanced with it.
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour] || [$inst isDoNotTouch]} {
    continue
  }
  set twin_name ${base}_ASAP7_75t_R
  if {![info exists twin($master)]} {
    set twin($master) [$db findMaster $twin_name]
    if {$twin($master) eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""
        || [footprint $master] ne [footprint $twin($master)]} {
      set twin($master) NULL
    }
  }
  if {$twin($master) eq "NULL"} {
    continue
  }
  set outputs {}
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      set on_clock 1
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  lappend candidates $inst
  set output_pins($inst) $outputs
  set original($inst) $master
}
puts "candidates: [llength $candidates] LVT and SLVT cells, $clock_cells more on the clock network"

# worst slack in ps of any path through a cell, at either corner
proc cell_slack {inst} {
  set worst INF
  foreach pin $::output_pins($inst) {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The cells of a batch to put back so that every endpoint keeps its limit, or "all" when a broken endpoint
# has no cell of the batch in its fan-in. An RVT twin adds about 30% to a stage at the slow corner (BUFx2,
# 27.0 to 34.9 ps on the reset tree), so on a setup path a fifth of each swapped stage's delay (a third for
# SLVT) is taken back, longest stages first, until the deficit is covered. The next timing update shows
# whether it was enough. Endpoints also lose slack through cells beside their path (up to 0.2 ps on hold
# in vt-1): a swapped load has a smaller input capacitance, which speeds up a hold path, and a swapped cell
# on another input of a gate on the path gives a slower transition. Those neighbours go back next, then
# the swapped cells of the endpoint's whole fan-in.
proc breakers {in_batch} {
  upvar $in_batch batch
  set revert [dict create]
  foreach {delay scene margin before} [list max slow $::setup_margin $::setup_before \
                                             min fast $::hold_margin $::hold_before] {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [$path_end pin]
      set limit $margin
      if {[dict exists $before [get_full_name $endpoint]]} {
        set limit [expr {min($limit, [dict get $before [get_full_name $endpoint]])}]
      }
      set deficit [expr {$limit - [get_property $path_end slack]}]
      if {$deficit <= 0} {
        continue
      }

      # swapped stages on a setup path
      set on_path [dict create]
      set stages {}
      set previous ""
      foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm ne "NULL"} {
          set inst [$iterm getInst]
          dict set on_path $inst 1
          if {$delay eq "max" && $previous ne "" && [$iterm isOutputSignal] && [info exists batch($inst)]} {
            set share [expr {[regexp {_SL$} [$batch($inst) getName]] ? 0.33 : 0.2}]
            lappend stages [list $inst [expr {$share * ($arrival - $previous)}]]
          }
        }
        set previous $arrival
      }
      if {[llength $stages] > 0} {
        foreach stage [lsort -real -decreasing -index 1 $stages] {
          lassign $stage inst gain
          dict set revert $inst 1
          set deficit [expr {$deficit - $gain}]
          if {$deficit <= 0} {
            break
          }
        }
        continue
      }

      # swapped cells on the nets of the path's cells
      set beside {}
      foreach inst [dict keys $on_path] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[info exists batch($neighbour)] && ![dict exists $on_path $neighbour]} {
              lappend beside $neighbour
            }
          }
        }
      }
      if {[llength $beside] == 0} {
        foreach cell [all_fanin -to $endpoint -flat -only_cells] {
          set inst [sta::sta_to_db_inst $cell]
          if {[info exists batch($inst)]} {
            lappend beside $inst
          }
        }
      }
      if {[llength $beside] == 0} {
        return all
      }
      foreach inst $beside {
        dict set revert $inst 1
      }
    }
  }
  return [dict keys $revert]
}

# A swapped cell drives its net more slowly, so it also goes back when any pin of a net that it drives
# has a transition over 288 ps at either corner, 10% under signoff's limit of 320 ps. signoff-4 had 41 to
# 50 pins over that limit, so a swap may not add to them.
set slew_limit 288.0
proc slew_breakers {insts} {
  set revert {}
  foreach inst $insts {
    foreach pin $::output_pins($inst) {
      set worst [get_property $pin slew_max]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $::slew_limit} {
        lappend revert $inst
        break
      }
    }
  }
  return $revert
}

# Batches by slack, from the cells with the most. A batch is swapped, timed, and the cells that took an
# endpoint below its limit go back to their own Vt for good. Cells left below the last step stay as they are.
set swapped [dict create L 0 SL 0]
set all_swapped {}
set kept 0
foreach step {300 150 80 40 20} {
  array unset batch
  set remaining {}
  foreach inst $candidates {
    set slack [cell_slack $inst]
    if {$slack eq "INF" || $slack >= $step} {
      set batch($inst) $original($inst)
    } else {
      lappend remaining $inst
    }
  }
  set candidates $remaining

  # all slacks are read before the first swap, so that timing is updated once a batch
  foreach inst [array names batch] {
    $inst swapMaster $twin($batch($inst))
  }
  set tried [array size batch]

  set rounds 0
  while {[array size batch] > 0} {
    set revert [breakers batch]
    if {$revert eq "all"} {
      set revert [array names batch]
    }

    # a slower input transition can also take a cell of an earlier batch over the limit
    set earlier {}
    foreach inst [slew_breakers [concat [array names batch] $all_swapped]] {
      if {![info exists batch($inst)]} {
        lappend earlier $inst
      } elseif {$inst ni $revert} {
        lappend revert $inst
      }
    }
    foreach inst $earlier {
      $inst swapMaster $original($inst)
      set all_swapped [lsearch -all -inline -not -exact $all_swapped $inst]
    }
    incr kept [llength $earlier]
    if {[llength $revert] + [llength $earlier] == 0} {
      break
    }
    foreach inst $revert {
      $inst swapMaster $batch($inst)
      unset batch($inst)
    }
    incr kept [llength $revert]
    incr rounds
  }

  lappend all_swapped {*}[array names batch]
  puts [format "slack over %d ps: %d cells tried, %d swapped, %d put back in %d rounds, %d s" $step $tried \
    [array size batch] [expr {$tried - [array size batch]}] $rounds [expr {[clock seconds] - $start_time}]]
}

# Timed again from scratch on the same parasitics, because the batches were timed incrementally
sta::delays_invalid
set after_slack [report_slack "after"]
set setup_after [low_endpoints max slow $setup_margin]
set hold_after [low_endpoints min fast $hold_margin]
set mix_after [vt_mix $block]

foreach inst $all_swapped {
  dict incr swapped [expr {[regexp {_SL$} [$original($inst) getName]] ? "SL" : "L"}]
}
puts "cells swapped to RVT: [dict get $swapped L] LVT, [dict get $swapped SL] SLVT; $kept put back"
report_mix "before" $mix_before
report_mix "after" $mix_after
lassign $before_slack setup_wns setup_tns hold_wns
puts [format "before: setup at slow WNS %.1f ps, TNS %.1f ps, hold at fast WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
lassign $after_slack setup_wns setup_tns hold_wns
puts [format "after:  setup at slow WNS %.1f ps, TNS %.1f ps, hold at fast WNS %.1f ps" $setup_wns $setup_tns $hold_wns]

# result checks
set problems {}
foreach {check after before margin} [list setup $setup_after $setup_before $setup_margin \
                                          hold $hold_after $hold_before $hold_margin] {
  set low 0
  set shortfall 0.0
  dict for {endpoint slack} $after {
    set limit $margin
    if {[dict exists $before $endpoint]} {
      set limit [expr {min($limit, [dict get $before $endpoint])}]
    }
    if {$slack < $limit} {
      incr low
      if {$limit - $slack > $shortfall} {
        set shortfall [expr {$limit - $slack}]
        set worst [format "%s at %.3f ps against %.3f ps" $endpoint $slack $limit]
      }
    }
  }
  if {$low > 0} {
    lappend problems "$low $check endpoints below their limit, the worst $worst"
  }
}
# The swaps spend slack down to the margin, so a worst slack may fall, but not below the margin or, where
# it began below the margin, not below where it began.
if {[lindex $after_slack 0] < min($setup_margin, [lindex $before_slack 0])} {
  lappend problems [format "setup WNS at slow fell from %.2f to %.2f ps" [lindex $before_slack 0] [lindex $after_slack 0]]
}
if {[lindex $after_slack 2] < min($hold_margin, [lindex $before_slack 2])} {
  lappend problems [format "hold WNS at fast fell from %.2f to %.2f ps" [lindex $before_slack 2] [lindex $after_slack 2]]
}
set slow_nets [llength [slew_breakers $all_swapped]]
if {$slow_nets > 0} {
  lappend problems "$slow_nets swapped cells drive a net with a transition over $slew_limit ps"
}
set cells [tcl::mathop::+ {*}[dict values $mix_after]]
if {[dict get $mix_after SL] > 0.25 * $cells} {
  lappend problems "SLVT is over 25% of standard cells"
}
if {[dict get $mix_after R] < 0.35 * $cells} {
  lappend problems "RVT is under 35% of standard cells"
}
if {[llength $problems] > 0} {
  error "Vt recovery fails: [join $problems {; }]"
}

write_db $::env(FLOW_BUILD)/5_vt.odb
puts "Vt recovery took [expr {[clock seconds] - $start_time}] s after the database was read"
