source $::env(FLOW_BUILD)/objects/vars.tcl

read_db $::env(FLOW_BUILD)/2_1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 16.2 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing of the deck (V6 and V7 at 45 nm, V8 at 74 nm),
# so the cuts are spread to a fixed pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid, with M5 straps of its own at a quarter of the core pitch, so that the 5.51 um wide pulse
# macros get whole straps of both nets wherever they stand against the core grid
define_pdn_grid -name rams -macro -voltage_domains CORE -cells {fakeram_256x64 fakeram7_64x21} \
  -orient {R0 MX MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not on their net"
}

# Whether each supply net is whole is checked on this database by scripts/check_grid.tcl (make check_grid),
# outside the stage, so that the single-threaded check runs beside placement in CI.

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the later stages (PSM-0021).
# The extraction rules' values are stored with the grid.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

write_db $::env(FLOW_BUILD)/2_2_pdn.odb
