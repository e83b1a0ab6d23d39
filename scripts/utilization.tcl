source [file join [file dirname [info script]] checks.tcl]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

read_check_db CHECK_ODB
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "      die (%.3f %.3f) (%.3f %.3f) um, %.3f x %.3f um, %.1f um2" [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]] $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "      core (%.3f %.3f) (%.3f %.3f) um, %.3f x %.3f um, %.1f um2" [um [$core xMin]] [um [$core yMin]] \
  [um [$core xMax]] [um [$core yMax]] $core_width $core_height $core_area]
check core_inside [expr {$core_area > 0 && [$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] &&
                         [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}] "the core lies inside the die"
if {$die_height <= 0} {
  check aspect 0 "the die has no height"
  puts "utilization: $failures failed"
  exit 1
}
set aspect [expr {$die_width / $die_height}]
check aspect [expr {abs($aspect / 4.0 - 1.0) < 0.01}] \
  [format "die %.3f to 1, width over height, 4 to 1 with the long edges north and south, within 1%%" $aspect]

# areas by kind
foreach kind {logic tap tie fill macro} {
  set area($kind) 0.0
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach kind {logic tap tie fill macro} label {"logic and flops" "taps and end caps" "tie cells" "fill and decap" macros} {
  puts [format "      %-17s %7d %10.1f um2 %5.1f%% of the core" $label $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
}

# The 53% is the floorplan's starting figure, which check_floorplan holds. Repair and the clock tree add
# cells after it, so the figure here is recorded without a limit.
set cells [expr {$area(logic) + $area(tap) + $area(tie)}]
set utilization [expr {100.0 * ($cells + $area(macro)) / $core_area}]
set filled [expr {100.0 * ($cells + $area(fill) + $area(macro)) / $core_area}]
puts [format "      utilization with fill and decap %.1f%%" $filled]
check utilization [expr {$utilization > 0.0 && $utilization <= 100.0}] \
  [format "%.1f%% (%.1f um2 standard cells and %.1f um2 macros over %.1f um2), fill and decap aside, recorded" \
    $utilization $cells $area(macro) $core_area]

if {$failures > 0} {
  puts "utilization: $failures failed"
  exit 1
}
puts "utilization: all passed"
