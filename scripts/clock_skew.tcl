source [file join [file dirname [info script]] checks.tcl]

proc stop {} {
  global failures
  puts "clock skew: $failures failed"
  exit 1
}

foreach name {CHECK_ODB FLOW_BUILD} {
  if {![info exists ::env($name)]} {
    check read 0 "$name is not set"
    stop
  }
}
if {![file isfile $::env(CHECK_ODB)]} {
  check read 0 "no database at $::env(CHECK_ODB)"
  stop
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/cfr_func.sdc"}]

# libraries at the slow and fast corners, the database and the functional constraints
if {[catch {
  source $::env(FLOW_BUILD)/objects/vars.tcl
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(CHECK_ODB)
  read_sdc $sdc
} message]} {
  check read 0 $message
  stop
}
set block [ord::get_db_block]

# parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  if {[catch {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
  } message]} {
    check read 0 $message
    stop
  }
  puts "      parasitics from $::env(CHECK_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "      parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# Each sink is timed on its active edge, less that edge's time in the waveform. The timer gives a pin its
# latest arrival over both corners, which is the late one at SS, and its earliest, which is the early one
# at FF.
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks $clock
  }
}
if {[llength $clocks] == 0} {
  check clocks 0 "$sdc defines no clock on a port"
  stop
}
foreach clock $clocks {
  set name [get_name $clock]
  set rise_time [sta::time_sta_ui [$clock time rise]]
  set fall_time [sta::time_sta_ui [$clock time fall]]
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    check "tree $name" 0 "no register or macro clock pin is reached"
    continue
  }

  # A tree is built when no sink hangs on the net of the clock's own port.
  set port_nets {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend port_nets [[$port getNet] getName]
    }
  }
  if {[llength $port_nets] == 0} {
    check "tree $name" 0 "the clock has no port with a net, so its tree can't be judged"
    continue
  }
  set direct 0
  foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getName] in $port_nets} {
      incr direct
    }
  }
  if {$direct > 0} {
    check "tree $name" 0 "$direct of [llength $sinks] sinks hang on the clock port's net, so the clock tree is not built and nothing is judged"
    continue
  }
  check "tree $name" 1 "none of [llength $sinks] sinks hangs on the clock port's net"

  foreach kind {flop macro} {
    foreach corner {slow fast} {
      set arrivals($kind,$corner) {}
    }
  }
  set unclocked {}
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "flop"}]
    if {[regexp {^S?DFFL} [$master getName]]} {
      set edge fall
      set edge_time $fall_time
    } else {
      set edge rise
      set edge_time $rise_time
    }
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals($kind,slow) [expr {$late - $edge_time}]
    lappend arrivals($kind,fast) [expr {$early - $edge_time}]
  }
  check "arrival $name" [expr {[llength $unclocked] == 0}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] sinks have no arrival, such as [lindex $unclocked 0]" : "every one of [llength $sinks] sinks has an arrival"}]
  if {[llength $arrivals(flop,slow)] == 0} {
    check "flops $name" 0 "no flop clock pin has an arrival"
    continue
  }

  # Insertion delay and skew at the flops are recorded. The macros are leaves of the register tree, so
  # their clock pins must fall within the flops' range.
  foreach corner {slow fast} label {"SS late" "FF early"} {
    set flops $arrivals(flop,$corner)
    set least [tcl::mathfunc::min {*}$flops]
    set most [tcl::mathfunc::max {*}$flops]
    check "insertion $name $corner" 1 [format "%s %.1f / %.1f / %.1f ps (min / mean / max) over %d flops, skew %.1f ps, recorded" \
      $label $least [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] $most [llength $flops] [expr {$most - $least}]]
    set macros $arrivals(macro,$corner)
    if {[llength $macros] == 0} {
      continue
    }
    set macro_least [tcl::mathfunc::min {*}$macros]
    set macro_most [tcl::mathfunc::max {*}$macros]
    check "macros $name $corner" [expr {$macro_least >= $least && $macro_most <= $most}] \
      [format "%s %.1f .. %.1f ps over %d macro clock pins, within the flops' %.1f .. %.1f ps" \
        $label $macro_least $macro_most [llength $macros] $least $most]
  }
}

if {$failures > 0} {
  stop
}
puts "clock skew: all passed"
