source $::env(FLOW_BUILD)/objects/vars.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source [file join [file dirname [info script]] pins_macros.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# The outline, the macros and the signal pins stay where release 1.0's final DEF has them, because the
# chip's top level is built on that release's abstract. A later netlist changes none of them.
set table_file [file join [file dirname [info script]] pins_macros.tsv]
set table [read_pins_macros $table_file]
if {[dict get $table dbu] != [$block getDbUnitsPerMicron]} {
  error "$table_file is in [dict get $table dbu] units a micron, the database in [$block getDbUnitsPerMicron]"
}

# outline
# Macros stand flush with the core's north and south edges with their M4 pins on track. The pins sit at
# 0.060 um + k * 0.192 um in the macro and the M4 tracks at 0.012 um + k * 0.048 um. A south edge at a
# multiple of 0.048 um puts R0 and MY macros on track, and a north edge 0.024 um above one puts MX macros
# on track, so the core is a multiple of 0.048 um high plus 0.024 um, which is 4 rows modulo 8.
lassign [dict get $table die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $table core] core_x0 core_y0 core_x1 core_y1
set row [ord::microns_to_dbu 0.27]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_height % $row != 0 || ($core_height / $row) % 8 != 4} {
  error "the core is not 4 rows modulo 8 high"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [lmap value [dict get $table die] { um $value }] \
  -core_area [lmap value [dict get $table core] { um $value }]
source $::env(MAKE_TRACKS)
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [dict get $table $kind]} {
    error "the $kind is not the one of $table_file"
  }
}
set core_width [um [expr {$core_x1 - $core_x0}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" [um [expr {$die_x1 - $die_x0}]] \
  [um [expr {$die_y1 - $die_y0}]] $core_width [um $core_height] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * [um $core_height])}]]

# macros, each at the row of its instance name
set halo $::env(MACRO_HALO)
set macro_rows [dict get $table macros]
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_rows $name]} {
    error "macro $name ($master) has no row in $table_file"
  }
  lassign [dict get $macro_rows $name] planned x y orient
  if {$master ne $planned} {
    error "macro $name is a $master, $table_file has a $planned"
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient
  $inst setPlacementStatus FIRM
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    error "macro $name is at ([$inst getLocation]) [$inst getOrient], not at ($x $y) $orient"
  }
  $inst setHalo {*}[lrepeat 4 [ord::microns_to_dbu $halo]] 0
  lappend placed $name
}
foreach name [dict keys $macro_rows] {
  if {$name ni $placed} {
    error "$table_file has a row for macro $name, which the netlist does not have"
  }
}

# signal pins, each at the row of its port and on the layer of its edge
set pin_rows [dict get $table pins]
set edge_layers [dict create north $::env(EDGE_PIN_LAYER) south $::env(EDGE_PIN_LAYER) west $::env(WEST_PIN_LAYER)]
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pin_rows $name]} {
    error "port $name has no place on the outline"
  }
  lassign [dict get $pin_rows $name] layer x y width height side
  if {![dict exists $edge_layers $side] || [dict get $edge_layers $side] ne $layer} {
    error "port $name is on $layer at the $side edge, which has no pins on that layer"
  }
  place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] \
    -pin_size [list [um $width] [um $height]] -force_to_die_boundary
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] + [$box xMax] != 2 * $x || [$box yMin] + [$box yMax] != 2 * $y ||
      [$box getDX] != $width || [$box getDY] != $height || [[$box getTechLayer] getName] ne $layer} {
    error "port $name is not placed as $table_file has it"
  }
  lappend placed $name
}
foreach name [dict keys $pin_rows] {
  if {$name ni $placed} {
    error "$table_file has a row for port $name, which the netlist does not have"
  }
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
