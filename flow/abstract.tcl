source $::env(FLOW_BUILD)/objects/vars.tcl

read_db $::env(FLOW_BUILD)/final.odb
set views $::env(FLOW_BUILD)/views
file mkdir $views

# abstract
# write_abstract_lef obstructs each layer up to the bounding box of the block's shapes, which ends at the
# east end of the core, since that edge has no pin. Every obstruction is widened to the die afterwards, so
# that the chip routes nothing through the 2.16 um strip between the core and the east edge.
if {$::env(VIEW) eq "lef"} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set die_rect [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    format %.11g [ord::dbu_to_microns $value]
  }]]
  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set inside 0
  set widened 0
  set lines [lmap line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)[-+0-9.eE ]+;\s*$} $line -> head]} {
      set line "$head$die_rect ;"
      incr widened
    }
    set line
  }]
  if {$widened == 0} {
    error "$lef has no obstruction to widen"
  }
  set file [open $lef w]
  puts $file [join $lines \n]
  close $file
  puts "$widened obstructions widened to the die ($die_rect)"
}

# netlist without fill and taps
if {$::env(VIEW) eq "netlist"} {
  set physical [list TAPCELL_ASAP7_75t_R]
  foreach flavour {R L SL} {
    lappend physical FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -remove_cells $physical $views/$::env(DESIGN_NAME).v
}
