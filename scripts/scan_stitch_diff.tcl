source [file join [file dirname [info script]] checks.tcl]


# connections of every instance pin and port, by name
proc connections {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result inst:[$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set result pin:[$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set result port:[$bterm getName] [$net getName]
    }
  }
  return $result
}

# the driver of a net: a scan flop's QN or an input port
proc chain_source {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"} {
        return [$inst getName]
      }
      return ""
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}

set before_db [odb::dbDatabase_create]
read_check_db CHECK_BEFORE $before_db
set before [connections [[$before_db getChip] getBlock]]
read_check_db CHECK_AFTER
set block [ord::get_db_block]
set after [connections $block]

# Stitching may only rewire scan inputs and scan outputs, and remove the tie cells that held the
# scan outputs low.
set removed {}
set added {}
set changed {}
set scan_pins 0
set scan_ports 0
dict for {key value} $before {
  if {![dict exists $after $key]} {
    if {[regexp {^inst:} $key] && [regexp {^TIELO} $value]} {
      continue
    }
    if {[regexp {^pin:(.*)/L$} $key -> inst] && [regexp {^TIELO} [dict get $before inst:$inst]]} {
      continue
    }
    lappend removed $key
  }
}
dict for {key value} $after {
  if {![dict exists $before $key]} {
    if {[regexp {^pin:.*/SI$} $key] || [regexp {^port:scan_out} $key]} {
      lappend changed $key
    } else {
      lappend added $key
    }
    continue
  }
  if {[dict get $before $key] eq $value} {
    continue
  }
  if {[regexp {^pin:(.*)/SI$} $key -> inst] && [regexp {^SDFH} [dict get $after inst:$inst]]} {
    if {[chain_source $block $value] ne ""} {
      incr scan_pins
      continue
    }
  }
  if {[regexp {^port:scan_out} $key] && [chain_source $block $value] ne ""} {
    incr scan_ports
    continue
  }
  lappend changed "$key: [dict get $before $key] -> $value"
}

check "instances and pins removed" [expr {[llength $removed] == 0}] \
  "[llength $removed] besides the scan outputs' tie cells[expr {[llength $removed] ? ": [lrange $removed 0 4]" : ""}]"
check "instances and pins added" [expr {[llength $added] == 0}] \
  "[llength $added][expr {[llength $added] ? ": [lrange $added 0 4]" : ""}]"
check "rewired" [expr {[llength $changed] == 0 && $scan_pins > 0}] \
  "$scan_pins scan inputs and $scan_ports scan outputs onto the chains, [llength $changed] other connections[expr {[llength $changed] ? ": [lrange $changed 0 4]" : ""}]"

if {$failures > 0} {
  puts "SCAN STITCH DIFF FAIL: $failures items"
  exit 1
}
puts "SCAN STITCH DIFF PASS"
