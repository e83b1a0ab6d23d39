source $::env(FLOW_BUILD)/objects/vars.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set num_gen $::env(NUM_GEN)

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc snap {value step {offset 0}} {
  return [expr {round(($value - $offset) / $step) * $step + $offset}]
}

# regions of the data flow, west to east
set order [list west solver scheduler pair0 spine]
for {set pair 1} {$pair <= ($num_gen - 1) / 2} {incr pair} {
  lappend order pair$pair
}

# the region that a cell belongs to, from its instance path
proc region_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^gen_gen\[(\d+)\]} $name -> gen]} {
    return pair[expr {$gen / 2}]
  }
  if {[regexp {^u_solver[./]} $name]} {
    return solver
  }
  if {[regexp {^u_(peak|sched)[./]} $name]} {
    return scheduler
  }
  if {[regexp {^u_(input|delay|combine)[./]} $name]} {
    return spine
  }
  return west
}

# cell and macro area of the synthesized netlist, by region
set cell_area 0.0
set macro_area 0.0
foreach region $order {
  set region_area($region) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set region [region_of [$inst getName]]
  set region_area($region) [expr {$region_area($region) + $area}]
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# outline
# The outline is fixed at RTL freeze: the frozen synthesis at 53% utilization over a 4:1 core. A later
# netlist keeps it. Macros stand flush with the core's north and south edges with their M4 pins on track.
# The pins sit at 0.060 um + k * 0.192 um in the macro and the M4 tracks at 0.012 um + k * 0.048 um. A
# south edge at a multiple of 0.048 um puts R0 and MY macros on track, and a north edge 0.024 um above one
# puts MX macros on track, so the core is a multiple of 0.048 um high plus 0.024 um, which is 4 rows
# modulo 8.
set die_width 411.804
set die_height 102.951
lassign {2.16 2.16 409.644 98.28} core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row 0.27
set site 0.054
set track 0.048
set rows [expr {round($core_height / $row)}]
if {abs($rows * $row - $core_height) > 1e-6 || $rows % 8 != 4} {
  error "the core is not 4 rows modulo 8 high"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# each region as wide as its share of the area, but wide enough for its macros with their halos, and the
# spine also for a channel that holds the 34 sample pins at a pitch of 4 tracks
set halo $::env(MACRO_HALO)
set pulse_master [[ord::get_db] findMaster fakeram7_64x21]
set delay_master [[ord::get_db] findMaster fakeram_256x64]
set pulse_width [um [$pulse_master getWidth]]
set pulse_height [um [$pulse_master getHeight]]
set delay_width [um [$delay_master getWidth]]
set channel_min [expr {35 * 4 * $track}]
foreach region $order {
  set least($region) 0.0
}
set least(solver) [expr {$pulse_width + 2 * $halo}]
set least(spine) [expr {2 * ($delay_width + 2 * $halo) + $channel_min}]
for {set pair 0} {$pair <= ($num_gen - 1) / 2} {incr pair} {
  set least(pair$pair) [expr {$pulse_width + 2 * $halo}]
}
set free_width $core_width
set free_area [expr {$cell_area + $macro_area}]
foreach region $order {
  set region_width($region) [expr {$region_area($region) / ($cell_area + $macro_area) * $core_width}]
  if {$region_width($region) < $least($region)} {
    set region_width($region) $least($region)
    set free_width [expr {$free_width - $least($region)}]
    set free_area [expr {$free_area - $region_area($region)}]
    set fixed($region) 1
  }
}
set x $core_x0
foreach region $order {
  if {![info exists fixed($region)]} {
    set region_width($region) [expr {$region_area($region) / $free_area * $free_width}]
  }
  set span($region) [list $x [expr {$x + $region_width($region)}]]
  set x [lindex $span($region) 1]
  puts [format "region %-9s %7.2f .. %7.2f um" $region {*}$span($region)]
}

# macros
set delay_rams {}
set solver_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^u_delay[./]} $name]} {
    lappend delay_rams [list $name $inst]
  } elseif {$master eq "fakeram7_64x21" && [regexp {^u_solver[./]} $name]} {
    lappend solver_rams $inst
  } elseif {$master eq "fakeram7_64x21" && [regexp {^gen_gen\[(\d+)\]} $name -> gen]} {
    lappend gen_ram($gen) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[llength $delay_rams] != 2 || [llength $solver_rams] != 1} {
  error "expected two delay-line macros and one solver macro, found [llength $delay_rams] and [llength $solver_rams]"
}
for {set gen 0} {$gen < $num_gen} {incr gen} {
  if {![info exists gen_ram($gen)] || [llength $gen_ram($gen)] != 1} {
    error "generator $gen has no single pulse macro"
  }
}
if {[llength [array names gen_ram]] != $num_gen} {
  error "found pulse macros for generators [lsort [array names gen_ram]], NUM_GEN is $num_gen"
}

proc place_ram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# solver pulse copy at the west side of the solver, pins east into the solver
set ram [lindex $solver_rams 0]
place_ram $ram [snap [expr {[lindex $span(solver) 0] + $halo}] $site $core_x0] $core_y0 MY

# generators centred in their pair's region, even numbers north and odd south, pins west
for {set gen 0} {$gen < $num_gen} {incr gen} {
  set ram $gen_ram($gen)
  set width [um [[$ram getMaster] getWidth]]
  set region pair[expr {$gen / 2}]
  set x [snap [expr {([lindex $span($region) 0] + [lindex $span($region) 1] - $width) / 2.0}] $site $core_x0]
  if {$gen % 2 == 0} {
    place_ram $ram $x [expr {$core_y1 - $pulse_height}] MX
  } else {
    place_ram $ram $x $core_y0 R0
  }
}

# delay-line macros at both ends of the spine, flush south, pins facing the channel between them
set delay_rams [lsort -index 0 $delay_rams]
set ram [lindex $delay_rams 0 1]
set width [um [[$ram getMaster] getWidth]]
set x [snap [expr {[lindex $span(spine) 0] + $halo}] $site $core_x0]
place_ram $ram $x $core_y0 MY
set channel_x0 [expr {$x + $width + $halo}]
set ram [lindex $delay_rams 1 1]
set x [snap [expr {[lindex $span(spine) 1] - $halo - $width}] $site $core_x0]
place_ram $ram $x $core_y0 R0
set channel_x1 [expr {$x - $halo}]
puts [format "sample channel %.2f .. %.2f um" $channel_x0 $channel_x1]

# every macro must have kept its planned place after snapping
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set flush_south [expr {[$box yMin] == [dbu $core_y0]}]
  set flush_north [expr {[$box yMax] == [dbu $core_y1]}]
  if {!$flush_south && !$flush_north} {
    error "[$inst getName] is not flush with the core edge after snapping"
  }
  $inst setHalo [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo] 0
}

# sample pins over the channel, inputs north and outputs south in the same x order
set sample_order {valid ant}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend sample_order i\[$bit\]
}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend sample_order q\[$bit\]
}
set pin_layer $::env(EDGE_PIN_LAYER)
set pitch [expr {min(8 * $track, floor(($channel_x1 - $channel_x0) / ([llength $sample_order] + 1) / $track) * $track)}]
if {$pitch < 2 * $track} {
  error "the sample channel is too narrow for its pins"
}
set x [snap [expr {($channel_x0 + $channel_x1) / 2.0 - $pitch * ([llength $sample_order] - 1) / 2.0}] $track 0.012]
foreach bit $sample_order {
  place_pin -pin_name in_$bit -layer $pin_layer -location [list $x [expr {$die_height - 0.12}]] -pin_size {0.024 0.24} -force_to_die_boundary
  place_pin -pin_name out_$bit -layer $pin_layer -location [list $x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# west pins, north to south
set west_order {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend west_order scan_in\[$bit\]
}
lappend west_order scan_en test_mode rst_dsp_n clk_dsp pclk presetn psel penable pwrite
for {set bit 11} {$bit >= 0} {incr bit -1} {
  lappend west_order paddr\[$bit\]
}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west_order pwdata\[$bit\]
}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend west_order prdata\[$bit\]
}
lappend west_order pready pslverr
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend west_order scan_out\[$bit\]
}
set placed [concat [lmap bit $sample_order { string cat in_ $bit }] [lmap bit $sample_order { string cat out_ $bit }] $west_order]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the outline"
  }
}
set pin_layer $::env(WEST_PIN_LAYER)
set pitch [expr {floor($core_height / ([llength $west_order] + 1) / $track) * $track}]
set y [snap [expr {($core_y0 + $core_y1) / 2.0 + $pitch * ([llength $west_order] - 1) / 2.0}] $track 0.012]
foreach name $west_order {
  place_pin -pin_name $name -layer $pin_layer -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# rows are cut around the macros by their halo, and every row gets taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
