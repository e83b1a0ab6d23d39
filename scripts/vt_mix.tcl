source [file join [file dirname [info script]] checks.tcl]

read_check_db CHECK_ODB
set block [ord::get_db_block]

# standard cells by Vt, fill, decap, taps, ties and macros aside
set flavours {R L SL}
foreach flavour $flavours {
  set count($flavour) 0
  set area($flavour) 0.0
}
set left_out [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW} || [string match ENDCAP* $type]} {
    dict incr left_out $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown "[$inst getName] ([$master getName])"
    continue
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
set cell_area [expr {$area(R) + $area(L) + $area(SL)}]

dict for {type number} $left_out {
  puts [format "      left out: %d %s" $number $type]
}
check flavours [expr {[llength $unknown] == 0}] \
  [expr {[llength $unknown] ? "[llength $unknown] cells of no known Vt, such as [join [lrange $unknown 0 2] ", "]" : "every counted cell is RVT, LVT or SLVT"}]
if {$cells == 0} {
  check cells 0 "no standard cell to count"
  puts "vt mix: $failures failed"
  exit 1
}
foreach flavour $flavours label {RVT LVT SLVT} {
  puts [format "      %-4s %7d cells %5.1f%%, %10.1f um2 %5.1f%%" $label $count($flavour) \
    [expr {100.0 * $count($flavour) / $cells}] $area($flavour) [expr {100.0 * $area($flavour) / $cell_area}]]
}

# shares by cell count
set slvt [expr {100.0 * $count(SL) / $cells}]
set rvt [expr {100.0 * $count(R) / $cells}]
check slvt_share [expr {$slvt <= 25.0}] [format "%.2f%% of %d cells, at most 25%%" $slvt $cells]
check rvt_share [expr {$rvt >= 35.0}] [format "%.2f%% of %d cells, at least 35%%" $rvt $cells]

if {$failures > 0} {
  puts "vt mix: $failures failed"
  exit 1
}
puts "vt mix: all passed"
