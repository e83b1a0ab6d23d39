source $::env(FLOW_BUILD)/objects/vars.tcl

source [file join [file dirname [info script]] checks.tcl]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc clean {name} {
  return [string map {\\ ""} $name]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Every stage below reads the database, so a database that can't be read stops the check with exit 1.
if {[catch {
  read_db $::env(CHECK_ODB)
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOW_BUILD)/2_1_floorplan.odb
} message]} {
  puts "FAIL  read: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
set aspect [expr {$die_width / $die_height}]
check aspect [expr {abs($aspect / $::env(DIE_ASPECT) - 1.0) < 0.01}] \
  [format "die %.3f x %.3f um is %.3f to 1, %s to 1 planned within 1%%" $die_width $die_height $aspect $::env(DIE_ASPECT)]

# utilization at the floorplan, from the synthesized cells and the macros
set floorplan_block [[$floorplan_db getChip] getBlock]
set synthesized 0.0
foreach inst [$floorplan_block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set synthesized [expr {$synthesized + [area_of [$inst getMaster]]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100.0 * $synthesized / $core_area}]
# The outline is release 1.0's, set at CORE_UTILIZATION by that release's netlist, and the chip is built on
# it, so a later netlist fills it to whatever its area gives. The figure is reported; release_die and
# release_core hold the outline.
puts [format "note  utilization: %.2f%% at the floorplan (%.1f um2 over %.1f um2), outline set at %s%% by release 1.0" \
  $utilization $synthesized $core_area $::env(CORE_UTILIZATION)]
check core [expr {[$core xMin] == [$floorplan_core xMin] && [$core yMin] == [$floorplan_core yMin] &&
                  [$core xMax] == [$floorplan_core xMax] && [$core yMax] == [$floorplan_core yMax]}] \
  "the placed core equals the floorplan's"

# macros by role, from their master and instance path
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [clean [$inst getName]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "fakeram_256x64" && [regexp {^u_delay[./]} $name]} {
    lappend delay_rams [list $name $inst]
  } elseif {$master eq "fakeram7_64x21" && [regexp {^u_solver[./]} $name]} {
    lappend macros [list $inst "solver pulse copy" MY south]
  } elseif {$master eq "fakeram7_64x21" && [regexp {^gen_gen\[(\d+)\]} $name -> gen]} {
    if {$gen % 2 == 0} {
      lappend macros [list $inst "generator $gen" MX north]
    } else {
      lappend macros [list $inst "generator $gen" R0 south]
    }
  } else {
    lappend macros [list $inst "unplanned macro" none none]
  }
}
if {[info exists delay_rams] && [llength $delay_rams] == 2} {
  set delay_rams [lsort -index 0 $delay_rams]
  lappend macros [list [lindex $delay_rams 0 1] "delay line 0" MY south]
  lappend macros [list [lindex $delay_rams 1 1] "delay line 1" R0 south]
}
check macro_count [expr {[llength $macros] == $::env(NUM_GEN) + 3}] \
  "[llength $macros] macros found, NUM_GEN + 3 = [expr {$::env(NUM_GEN) + 3}] planned"

# macro placement
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]
foreach entry $macros {
  lassign $entry inst role orient edge
  set box [$inst getBBox]
  set name [clean [$inst getName]]
  check "macro $role placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name is [$inst getPlacementStatus]"
  check "macro $role inside core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                                        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    [format "(%.3f %.3f) (%.3f %.3f) um" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set flush [expr {$edge eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
  check "macro $role flush $edge" $flush "core edge at [um [expr {$edge eq "south" ? [$core yMin] : [$core yMax]}]] um"
  check "macro $role orientation" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], $orient planned"
  set location [$inst getLocation]
  check "macro $role on grid" [expr {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0}] \
    "origin ([um [lindex $location 0]] [um [lindex $location 1]]) um on the [um $grid] um grid"
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr pins
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_origin) % $track_pitch != 0} {
        incr off_track
      }
    }
  }
  check "macro $role pins on track" [expr {$pins > 0 && $off_track == 0}] "$off_track of $pins M4 pins off the M4 tracks"
}

# macros apart, and their halos free of standard cells
set boxes {}
foreach entry $macros {
  set inst [lindex $entry 0]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check "halo [clean [$inst getName]]" 0 "no halo"
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [clean [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $i] - ax0 ay0 ax1 ay1
    lassign [lindex $boxes $j] - bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
  }
}
check macro_overlap [expr {$overlaps == 0}] "$overlaps macro pairs overlap"
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach entry $boxes {
    lassign $entry name - - - - hx0 hy0 hx1 hy1
    if {[$box xMin] < $hx1 && $hx0 < [$box xMax] && [$box yMin] < $hy1 && $hy0 < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [clean [$inst getName]] is inside the halo of $name"
      }
    }
  }
}
check halos [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"
check placed [expr {$unplaced == 0}] "$unplaced standard cells unplaced"

# pin sides
set sample_order {valid ant}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend sample_order i\[$bit\]
}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend sample_order q\[$bit\]
}
set side_miss {}
set layer_miss {}
set inputs {}
set outputs {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend supply_layers [[$pin_box getTechLayer] getName]
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend side_miss "$name has [llength $bpins] pins"
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {[regexp {^in_(.*)$} $name -> bit] && [lsearch -exact $sample_order $bit] >= 0} {
    set planned north
    lappend inputs [list $bit $x]
  } elseif {[regexp {^out_(.*)$} $name -> bit] && [lsearch -exact $sample_order $bit] >= 0} {
    set planned south
    lappend outputs [list $bit $x]
  } else {
    set planned west
  }
  set side_of($name) $side
  if {$side ne $planned} {
    lappend side_miss "$name on the $side edge, $planned planned"
  }
  set level [[$pin_box getTechLayer] getRoutingLevel]
  if {$level < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] ||
      $level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend layer_miss "$name on $layer"
  }
}
check pin_sides [expr {[llength $side_miss] == 0}] \
  [expr {[llength $side_miss] ? [join [lrange $side_miss 0 4] ", "] : "samples in north and out south, the rest west, none east"}]
check pin_layers [expr {[llength $layer_miss] == 0}] \
  [expr {[llength $layer_miss] ? [join [lrange $layer_miss 0 4] ", "] : "every signal pin between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"}]
set input_order [lmap pin [lsort -integer -index 1 $inputs] { lindex $pin 0 }]
set output_order [lmap pin [lsort -integer -index 1 $outputs] { lindex $pin 0 }]
check pin_order [expr {$input_order eq $sample_order && $output_order eq $sample_order}] \
  "in_* and out_* run west to east as valid, ant, i\[15:0\], q\[15:0\]"
set input_x [lmap pin [lsort -integer -index 1 $inputs] { lindex $pin 1 }]
set output_x [lmap pin [lsort -integer -index 1 $outputs] { lindex $pin 1 }]
check pin_alignment [expr {[llength $inputs] == 34 && $input_x eq $output_x}] "each out_* pin below its in_* pin"
if {[info exists delay_rams] && [llength $delay_rams] == 2 && [llength $inputs] == 34} {
  set channel_x0 [[[lindex $delay_rams 0 1] getBBox] xMax]
  set channel_x1 [[[lindex $delay_rams 1 1] getBBox] xMin]
  check pin_channel [expr {[lindex $input_x 0] > $channel_x0 && [lindex $input_x end] < $channel_x1}] \
    [format "sample pins %.3f .. %.3f um, channel %.3f .. %.3f um" [um [lindex $input_x 0]] [um [lindex $input_x end]] \
      [um $channel_x0] [um $channel_x1]]
} else {
  check pin_channel 0 "no channel between two delay-line macros, or not 34 sample inputs"
}

# Outline, macros and pins must equal release 1.0's table (flow/pins_macros.tsv) exactly, because the chip's
# top level is built on that release's abstract.
set table_file [file normalize [file join [file dirname [info script]] .. flow pins_macros.tsv]]
if {[catch {
  source [file join [file dirname $table_file] pins_macros.tcl]
  set table [read_pins_macros $table_file]
} message]} {
  puts "FAIL  read: $message"
  exit 1
}

proc box_text {x0 y0 x1 y1} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# a pin shape from its layer, twice its centre and its size in database units
proc pin_text {layer x2 y2 width height {side ""}} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [string trim [format "%s (%.3f %.3f) %.3f x %.3f %s" $layer [expr {$x2 / 2.0 / $units}] \
    [expr {$y2 / 2.0 / $units}] [expr {double($width) / $units}] [expr {double($height) / $units}] $side]]
}

check release_units [expr {[dict get $table dbu] == [$block getDbUnitsPerMicron]}] \
  "[$block getDbUnitsPerMicron] database units a micron, [dict get $table dbu] in the table"
foreach {kind box} [list die $die core $core] {
  set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  check release_$kind [expr {$actual eq [dict get $table $kind]}] \
    "[box_text {*}$actual], table [box_text {*}[dict get $table $kind]]"
}

set moved {}
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [clean [$inst getName]]
  lassign [$inst getLocation] x y
  set actual [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $table macros $name]} {
    lappend moved "$name has no row"
    continue
  }
  lappend found $name
  set planned [dict get $table macros $name]
  if {$actual ne $planned} {
    lassign $planned planned_master planned_x planned_y planned_orient
    lappend moved [format "%s %s at (%.3f %.3f) %s, table %s at (%.3f %.3f) %s" $name [lindex $actual 0] [um $x] [um $y] \
      [lindex $actual 3] $planned_master [um $planned_x] [um $planned_y] $planned_orient]
  }
}
foreach name [dict keys [dict get $table macros]] {
  if {$name ni $found} {
    lappend moved "$name of the table is missing"
  }
}
check release_macros [expr {[llength $moved] == 0}] [expr {[llength $moved] ?
  "[llength $moved] differ: [join [lrange $moved 0 4] {; }]" :
  "[llength $found] macros at their master, origin and orientation"}]

set moved {}
set found {}
set supply {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  set shapes [lmap pin_box $boxes {
    list [[$pin_box getTechLayer] getName] [expr {[$pin_box xMin] + [$pin_box xMax]}] \
      [expr {[$pin_box yMin] + [$pin_box yMax]}] [$pin_box getDX] [$pin_box getDY]
  }]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      lappend supply [concat [list $name] $shape]
    }
    continue
  }
  if {![dict exists $table pins $name]} {
    lappend moved "$name has no row"
    continue
  }
  lappend found $name
  lassign [dict get $table pins $name] layer x y width height side
  set planned [list $layer [expr {2 * $x}] [expr {2 * $y}] $width $height]
  if {[llength $shapes] != 1} {
    lappend moved "$name has [llength $shapes] shapes"
  } elseif {[lindex $shapes 0] ne $planned || $side_of($name) ne $side} {
    lappend moved "$name [pin_text {*}[lindex $shapes 0] $side_of($name)], table [pin_text {*}$planned $side]"
  }
}
foreach name [dict keys [dict get $table pins]] {
  if {$name ni $found} {
    lappend moved "$name of the table is missing"
  }
}
check release_pins [expr {[llength $moved] == 0}] [expr {[llength $moved] ?
  "[llength $moved] differ: [join [lrange $moved 0 4] {; }]" :
  "[llength $found] signal pins at their layer, centre, size and edge"}]

set planned [lmap shape [dict get $table supply] {
  lassign $shape name layer x y width height
  list $name $layer [expr {2 * $x}] [expr {2 * $y}] $width $height
}]
set extra {}
set missing {}
foreach shape [lsort $supply] {
  set index [lsearch -exact $planned $shape]
  if {$index < 0} {
    lappend extra "[lindex $shape 0] [pin_text {*}[lrange $shape 1 end]]"
  } else {
    set planned [lreplace $planned $index $index]
  }
}
foreach shape $planned {
  lappend missing "[lindex $shape 0] [pin_text {*}[lrange $shape 1 end]]"
}
check release_supply_pins [expr {[llength $supply] > 0 && [llength $extra] == 0 && [llength $missing] == 0}] \
  [expr {[llength $extra] + [llength $missing] ?
    "[llength $extra] shapes not in the table ([join [lrange $extra 0 2] {; }]), [llength $missing] of the table missing ([join [lrange $missing 0 2] {; }])" :
    "[llength $supply] shapes, every one in the table"}]

# routing layers
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check signal_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7" &&
                           $min_layer eq "M2" && $max_layer eq "M7"}] \
  "settings $::env(MIN_ROUTING_LAYER)..$::env(MAX_ROUTING_LAYER), database $min_layer..$max_layer, M2..M7 planned"
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq $::env(SUPPLY_PIN_LAYER) && $::env(SUPPLY_PIN_LAYER) eq "M9"}] \
  "supply pins on [expr {[llength $supply_layers] ? $supply_layers : "no layer"}], M9 planned"

# scan flops, the reset synchronizers alone without scan
set scan 0
set gates 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[regexp {^SDF[HL]x} [$master getName]]} {
    incr scan
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend plain "[clean [$inst getName]] with $pin open"
      }
    }
  } elseif {[regexp {^ICG} [$master getName]]} {
    incr gates
  } else {
    lappend plain "[clean [$inst getName]] ([$master getName])"
  }
}
set synchronizers [lsearch -all -inline -regexp $plain {DFFASRHQN}]
set others [lsearch -all -inline -regexp -not $plain {DFFASRHQN}]
check scan_flops [expr {$scan > 0 && [llength $others] == 0}] \
  [expr {[llength $others] ? [join [lrange $others 0 4] ", "] : "$scan scan flops, $gates clock gates, no other flop or latch"}]
check reset_synchronizers [expr {[llength $synchronizers] == 4}] \
  "[llength $synchronizers] asynchronous-reset flops without scan, two synchronizers of two stages planned"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {inst} {
  global clock_port_of
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm clk]
  }
  set net [$pin getNet]
  set path {}
  while {$net ne "NULL" && ![info exists clock_port_of([$net getId])]} {
    lappend path [$net getId]
    if {[llength [$net getBTerms]] > 0} {
      set clock_port_of([$net getId]) [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(ICG|BUF|HB|CKBUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      set clock_port_of([$net getId]) none
      break
    }
    set cell [$driver getInst]
    set net [[$cell findITerm [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  if {$net eq "NULL"} {
    return none
  }
  foreach id $path {
    set clock_port_of($id) $clock_port_of([$net getId])
  }
  return $clock_port_of([$net getId])
}

# registers of another clock in the fan-in of a register's data input
proc foreign_sources {inst} {
  set clock [clock_port $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
      if {[clock_port $cell] ne $clock} {
        lappend found [clean [$cell getName]]
      }
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return $found
}

# Each chain is followed from its scan input, through one scan input on each net and any lockup latch,
# to a net that reaches its scan output through buffers alone.
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set planned [expr {$chain == 7 ? "pclk" : "clk_dsp"}]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  set clocks {}
  array unset visited
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^D[HL]L} $master])} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1 || [info exists visited([lindex $next 0])]} {
      break
    }
    set inst [lindex $next 0]
    set visited($inst) 1
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend members $inst
      lappend clocks [clock_port $inst]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set ends_at_port 0
  set nets [list $net]
  while {$net ne "NULL" && [llength $nets] > 0} {
    set nets [lassign $nets buffered]
    foreach bterm [$buffered getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        set ends_at_port 1
      }
    }
    foreach iterm [$buffered getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set length [llength $members]
  incr chained $length
  set other_clocks [lsort -unique [lsearch -all -inline -exact -not $clocks $planned]]
  if {$length == 0 || !$ends_at_port} {
    check "scan chain $chain" 0 "$length flops from scan_in\[$chain\], then no single scan input and no way to scan_out\[$chain\]"
    continue
  }
  if {$chain < 7} {
    lappend lengths $length
  }
  set tail [lindex $members end]
  set sources [foreign_sources $tail]
  check "scan chain $chain" [expr {[llength $other_clocks] == 0 && [llength $sources] == 0}] \
    [format "%d flops on %s, ends on %s%s%s" $length \
      [expr {[llength $other_clocks] ? "$planned and [join $other_clocks {, }]" : $planned}] [clean [$tail getName]] \
      [expr {[llength $sources] ? ", which takes data from another clock ([lindex $sources 0])" : ""}] \
      [expr {[llength $other_clocks] ? ", $planned planned" : ""}]]
}
set lengths [lsort -integer $lengths]
check scan_chain_balance [expr {[llength $lengths] == 7 && [lindex $lengths end] - [lindex $lengths 0] <= 4}] \
  [expr {[llength $lengths] == 7 ? "clk_dsp chains of [lindex $lengths 0] to [lindex $lengths end] flops, 4 apart at most" :
         "[llength $lengths] of 7 clk_dsp chains complete"}]
check scan_chain_cover [expr {$chained == $scan}] "$chained of $scan scan flops in the eight chains"

# every supply pin on its net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supply
    }
  }
}
check supply_connections [expr {$open_supply == 0}] "$open_supply supply pins off their net"

# taps
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
check taps [expr {$taps > 0}] "$taps tap and end cap cells"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
