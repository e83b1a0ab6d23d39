source [file join [file dirname [info script]] checks.tcl]

read_check_db CHECK_ODB
set block [ord::get_db_block]

# The RTL match compares the netlist with every scan flop's SE pin held low. This check shows that
# those pins follow the scan_en port through non-inverting buffers only, so that the hold is what
# scan_en = 0 gives. The clock gates' test enables are the only other loads.
set source [$block findBTerm scan_en]
if {$source eq "NULL"} {
  puts "FAIL  read: the block has no scan_en port"
  exit 1
}

# nets reached from scan_en through buffers
set reached([[$source getNet] getId]) 1
set queue [list [$source getNet]]
set buffers 0
set others {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next ne "NULL" && ![info exists reached([$next getId])]} {
        set reached([$next getId]) 1
        lappend queue $next
        incr buffers
      }
    } elseif {![regexp {^(SDFH|ICG)} $master] || [[$iterm getMTerm] getName] ne "SE"} {
      lappend others "[$inst getName]/[[$iterm getMTerm] getName] ($master)"
    }
  }
}

# every scan flop's SE pin on one of those nets
set flops 0
set outside {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![info exists reached([$net getId])]} {
    lappend outside [$inst getName]
  }
}

check "scan flops" [expr {$flops > 0}] "$flops SDFH cells"
check "SE pins from scan_en" [expr {[llength $outside] == 0}] \
  "[expr {$flops - [llength $outside]}] of $flops follow scan_en through $buffers buffers[expr {[llength $outside] ? ", not: [lrange $outside 0 4]" : ""}]"
check "other scan_en loads" [expr {[llength $others] == 0}] \
  "[llength $others] pins other than buffer inputs and the SE pins of scan flops and clock gates[expr {[llength $others] ? ": [lrange $others 0 4]" : ""}]"

if {$failures > 0} {
  puts "SCAN ENABLE FAIL: $failures items"
  exit 1
}
puts "SCAN ENABLE PASS"
