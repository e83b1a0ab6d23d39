source $::env(FLOW_BUILD)/objects/vars.tcl

read_db $::env(FLOW_BUILD)/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain flop becomes its scan twin (DFFHQN to SDFH, DFFLQN to SDFL, same drive and Vt). The masters
# differ in their pins, so swapMaster refuses them and each flop is made again under its own name. SE is
# tied to scan_en, and SI to the flop's own D, which keeps the function in either state of scan_en until
# the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> edge drive library]} {
    continue
  }
  set twin [$db findMaster SDF$edge$drive\_$library]
  if {$twin eq "NULL"} {
    error "[$inst getName] ($name) has no scan twin"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach pin {CLK D QN} {
    if {![dict exists $nets $pin]} {
      error "[$inst getName] has no net on $pin"
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan flops swapped in: $swapped"

global_connect

write_db $::env(FLOW_BUILD)/2_3_scan_swap.odb
