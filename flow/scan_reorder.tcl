set scan_start [clock seconds]
set scan_margin 15.0

proc scan_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_port_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# scan inputs and lockup latch inputs that a net reaches through buffers
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^D[HL]L} $master])} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $loads
}

# the input pin nearest the flop on the way from a net to a port through buffers, or the port
proc scan_port_load {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL" && [scan_port_load $next $port] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# A chain is read from its scan input to its scan output: flops, with a lockup latch wherever the clock
# or the edge changes, which cuts it into segments.
proc scan_read_chain {block chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan chain $chain has no connected scan_in\[$chain\] and scan_out\[$chain\]"
  }
  set net [$scan_in getNet]
  set segments {}
  set segment {}
  set latches {}
  set seen [dict create]
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan chain $chain forks after [llength [concat {*}$segments $segment]] flops, on [string map {\\ ""} [$net getName]]"
    }
    set inst [lindex $loads 0]
    if {[dict exists $seen $inst]} {
      error "scan chain $chain passes [scan_name $inst] twice"
    }
    dict set seen $inst 1
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend segment $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      if {[llength $segment] == 0} {
        error "scan chain $chain has a lockup latch [scan_name $inst] with no flop ahead of it"
      }
      lappend segments $segment
      lappend latches $inst
      set segment {}
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      error "scan chain $chain stops at the open output of [scan_name $inst]"
    }
  }
  if {[llength $segment] == 0} {
    error "scan chain $chain ends without a flop after scan_in\[$chain\] or a lockup latch"
  }
  set load [scan_port_load $net scan_out\[$chain\]]
  if {$load eq ""} {
    error "scan chain $chain ends at [scan_name [lindex $segment end]], which does not reach scan_out\[$chain\]"
  }
  lappend segments $segment
  return [list $segments $latches $load]
}

# Returns the clock port behind a clock pin and whether it is inverted, and the clock nets from the pin
# up to six levels of the tree, which the chains' link cost compares.
proc scan_clock {iterm} {
  global scan_clock_root scan_parent
  set net [$iterm getNet]
  set inverted 0
  set path {}
  set branch {}
  while 1 {
    if {$net eq "NULL"} {
      error "[scan_name [$iterm getInst]] has an open clock pin"
    }
    if {[llength $branch] < 7} {
      lappend branch [$net getId]
    }
    if {[info exists scan_clock_root([$net getId])] && [llength $branch] >= 7} {
      lassign $scan_clock_root([$net getId]) port parity
      set inverted [expr {$inverted ^ $parity}]
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    lappend path [$net getId] $inverted
    if {![info exists scan_parent([$net getId])]} {
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        error "clock net [string map {\\ ""} [$net getName]] has no driver"
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set scan_parent([$net getId]) [list [[$cell findITerm CLK] getNet] 0]
      } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
        set scan_parent([$net getId]) [list [[$cell findITerm A] getNet] 0]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set scan_parent([$net getId]) [list [[$cell findITerm A] getNet] 1]
      } else {
        error "the clock of [scan_name [$iterm getInst]] passes through [scan_name $cell] ($master)"
      }
    }
    lassign $scan_parent([$net getId]) net parity
    set inverted [expr {$inverted ^ $parity}]
  }
  foreach {id parity} $path {
    set scan_clock_root($id) [list $port [expr {$inverted ^ $parity}]]
  }
  return [list $port $inverted $branch]
}

# registers and macros that the given nets reach through logic alone, scan inputs left out as the
# stitching saw them
proc scan_fanout_registers {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_sequential $inst]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# registers and macros whose outputs reach the given nets through logic alone
proc scan_fanin_registers {nets} {
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[scan_sequential $inst]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# height above the flops of the lowest clock net that two flops share, six for none within six levels
proc scan_height {a b} {
  global scan_branch scan_level
  set height 0
  foreach net $scan_branch($b) {
    if {[dict exists $scan_level($a) $net]} {
      return [expr {max($height, [dict get $scan_level($a) $net])}]
    }
    incr height
  }
  return 6
}

proc scan_cost {a b} {
  global scan_x scan_y scan_share scan_miss_wire
  return [expr {abs($scan_x($a) - $scan_x($b)) + abs($scan_y($a) - $scan_y($b)) +
                $scan_miss_wire * $scan_share([scan_height $a $b])}]
}

proc scan_order_cost {order} {
  set cost 0.0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    set cost [expr {$cost + [scan_cost $a $b]}]
  }
  return $cost
}

# SI hold slack at the fast corner, and shift setup slack at the slow one
proc scan_slacks {flops} {
  global scan_name_of
  set slacks {}
  foreach flop $flops {
    set pin [get_pins $scan_name_of($flop)/SI]
    lappend slacks [list $flop [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $slacks
}

proc scan_summary {slacks margin} {
  set under 0
  set negative 0
  set total 0.0
  set worst_hold ""
  set worst_setup ""
  foreach item $slacks {
    lassign $item flop hold setup
    if {$hold < $margin} {
      incr under
    }
    if {$hold < 0} {
      incr negative
      set total [expr {$total + $hold}]
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
  }
  return [format "%d scan inputs under %.0f ps of hold slack at fast, %d negative, total %.1f ps, worst %.1f ps, worst setup at slow %.1f ps" \
    $under $margin $negative $total $worst_hold $worst_setup]
}

# chains as stitched
set scan_chains 0
while {[$block findBTerm scan_in\[$scan_chains\]] ne "NULL"} {
  incr scan_chains
}
if {$scan_chains == 0} {
  error "the block has no scan_in ports"
}
set scan_flops {}
set scan_id 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_read_chain $block $chain] segments latches load
  set scan_latches($chain) $latches
  set scan_end($chain) $load
  set scan_segments($chain) {}
  foreach segment $segments {
    set ids {}
    foreach inst $segment {
      set scan_inst($scan_id) $inst
      set scan_name_of($scan_id) [$inst getName]
      lappend ids $scan_id
      lappend scan_flops $scan_id
      set scan_chain_of($scan_id) $chain
      set scan_index($inst) $scan_id
      incr scan_id
    }
    lappend scan_segments($chain) $ids
  }
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_total
    if {![info exists scan_index($inst)]} {
      error "scan flop [scan_name $inst] is in no chain"
    }
  }
}
if {$scan_total != [llength $scan_flops]} {
  error "the chains hold [llength $scan_flops] flops, the block $scan_total"
}

# The chains must be those that the stitching recorded.
set scan_record $reports/scan_chains.txt
set stream [open $scan_record]
set recorded [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $recorded] != $scan_chains} {
  error "$scan_record lists [llength $recorded] chains, the block has $scan_chains"
}
foreach line $recorded {
  if {![regexp {^(\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain port length first last] || $chain >= $scan_chains} {
    error "$scan_record has an unreadable line: $line"
  }
  set members [concat {*}$scan_segments($chain)]
  set found [list [llength $members] [scan_name $scan_inst([lindex $members 0])] [scan_name $scan_inst([lindex $members end])]]
  if {$found ne [list $length $first $last]} {
    error "chain $chain has $found (length, first, last) in the block and [list $length $first $last] in $scan_record"
  }
  set scan_port($chain) $port
}

# clock, edge and clock branch of every register
set scan_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF(ASR)?)([HL])} $master -> kind - edge]} {
    continue
  }
  lassign [scan_clock [$inst findITerm CLK]] port inverted branch
  set scan_clock_of($inst) $port
  lappend scan_registers $inst
  if {[info exists scan_index($inst)]} {
    set id $scan_index($inst)
    set scan_falling($id) [expr {($edge eq "L") ^ $inverted}]
    set scan_branch($id) $branch
    set scan_level($id) [dict create]
    set height 0
    foreach net $branch {
      dict set scan_level($id) $net $height
      incr height
    }
    lassign [scan_centre $inst] scan_x($id) scan_y($id)
  }
}

# A segment between lockup latches keeps one clock and edge, and the chain its recorded clock.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach segment $scan_segments($chain) {
    set head [lindex $segment 0]
    foreach id $segment {
      if {$scan_clock_of($scan_inst($id)) ne $scan_clock_of($scan_inst($head)) || $scan_falling($id) != $scan_falling($head)} {
        error "chain $chain passes from [scan_name $scan_inst($head)] to [scan_name $scan_inst($id)], of another clock or edge, without a lockup latch"
      }
    }
  }
  if {$scan_clock_of($scan_inst([lindex $scan_segments($chain) 0 0])) ne $scan_port($chain)} {
    error "chain $chain starts on $scan_clock_of($scan_inst([lindex $scan_segments($chain) 0 0])), $scan_port($chain) recorded"
  }
}

# Receivers of crossings, found as the stitching finds them, from both sides of every clock but the
# largest. A receiver whose output goes to its chain successor alone, of the same clock, is a
# synchronizer's first stage, and that link is kept.
foreach inst $scan_registers {
  incr scan_clock_count($scan_clock_of($inst))
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get scan_clock_count]] 0]
set scan_receivers {}
foreach inst $scan_registers {
  if {$scan_clock_of($inst) eq $largest} {
    continue
  }
  foreach source [scan_fanin_registers [list [[$inst findITerm D] getNet]]] {
    if {![info exists scan_clock_of($source)] || $scan_clock_of($source) ne $scan_clock_of($inst)} {
      lappend scan_receivers $inst
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  foreach target [scan_fanout_registers $outputs] {
    if {[info exists scan_clock_of($target)] && $scan_clock_of($target) ne $scan_clock_of($inst)} {
      lappend scan_receivers $target
    }
  }
}
set scan_receivers [lsort -unique $scan_receivers]
array set scan_glued {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach segment $scan_segments($chain) {
    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
      if {[lsearch -exact $scan_receivers $scan_inst($a)] >= 0 &&
          [scan_fanout_registers [list [[$scan_inst($a) findITerm QN] getNet]]] eq [list $scan_inst($b)] &&
          $scan_clock_of($scan_inst($a)) eq $scan_clock_of($scan_inst($b))} {
        set scan_glued($a) $b
        puts "synchronizer kept: [scan_name $scan_inst($a)] -> [scan_name $scan_inst($b)]"
      }
    }
  }
}
puts "crossing receivers: [llength $scan_receivers], synchronizer links kept: [array size scan_glued]"

# The share of links that miss the hold margin, by the height of the lowest clock net their flops
# share, is measured on the stitched chains. A link costs its Manhattan length plus that share of
# scan_miss_wire, the wire that is worth spending to keep one shift path out of hold repair.
set scan_miss_wire 10.0
set scan_before [scan_slacks $scan_flops]
foreach item $scan_before {
  lassign $item id hold
  set scan_hold($id) $hold
}
for {set height 0} {$height <= 6} {incr height} {
  set links($height) 0
  set misses($height) 0
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach segment $scan_segments($chain) {
    foreach a [lrange $segment 0 end-1] b [lrange $segment 1 end] {
      set height [scan_height $a $b]
      incr links($height)
      if {$scan_hold($b) < $scan_margin} {
        incr misses($height)
      }
    }
  }
}
set share 0.0
for {set height 0} {$height <= 6} {incr height} {
  if {$links($height) > 0} {
    set share [expr {max($share, double($misses($height)) / $links($height))}]
  }
  set scan_share($height) $share
  puts [format "links whose flops share a clock net %d levels up: %d, %d under the margin, cost share %.3f" \
    $height $links($height) $misses($height) $share]
}

# New order of each segment, its first and last flop kept. Flops are first gathered by the clock net
# one level above their own: those branches are placed in serpentine stripes, like the stitching, and
# inside a branch the flops of each leaf net are taken nearest first. The gathered order is kept only
# if it costs less than the stitched one. Both ends of a reversal are then searched among each flop's
# ten nearest neighbours (2-opt), with no reversal across a kept synchronizer link.
proc scan_gather {segment} {
  global scan_x scan_y scan_branch scan_glued
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set middle [lrange $segment 1 end-1]
  array set follows {}
  foreach id $middle {
    if {[info exists scan_glued($id)]} {
      set follows($scan_glued($id)) 1
    }
  }
  set items {}
  foreach id $middle {
    if {[info exists follows($id)]} {
      continue
    }
    set item [list $id]
    while {[info exists scan_glued([lindex $item end])]} {
      lappend item $scan_glued([lindex $item end])
    }
    lappend items $item
  }
  if {[info exists scan_glued($first)] || [lsearch -exact [array get scan_glued] $last] >= 0 || [llength $middle] < 3} {
    return $segment
  }

  # branches one level up, and their centres
  array set branch_items {}
  foreach item $items {
    set head [lindex $item 0]
    lappend branch_items([lindex $scan_branch($head) [expr {min(1, [llength $scan_branch($head)] - 1)}]]) $item
  }
  set units {}
  foreach {net members} [array get branch_items] {
    set x 0.0
    set y 0.0
    foreach item $members {
      set x [expr {$x + $scan_x([lindex $item 0])}]
      set y [expr {$y + $scan_y([lindex $item 0])}]
    }
    lappend units [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  set xs [lsort -real [lmap id $middle { set scan_x($id) }]]
  set ys [lsort -real [lmap id $middle { set scan_y($id) }]]
  set length [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set stripe_height [expr {sqrt(3.0 * max($length, 1.0) * max($height, 1.0) / [llength $units])}]
  set stripes [expr {2 * max(1, round($height / $stripe_height / 2.0))}]
  set units [lsort -real -decreasing -index 1 $units]

  set order [list $first]
  set x $scan_x($first)
  set y $scan_y($first)
  set count [llength $units]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set direction [expr {$stripe % 2 ? -1 : 1}]
    set part [lrange $units [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    foreach unit [lsort -real -index 0 [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $part] {
      array unset leaf_items
      foreach item [lindex $unit 2] {
        lappend leaf_items([lindex $scan_branch([lindex $item 0]) 0]) $item
      }
      set leaves {}
      foreach {net members} [array get leaf_items] {
        set sum 0.0
        foreach item $members {
          set sum [expr {$sum + $scan_x([lindex $item 0])}]
        }
        lappend leaves [list [expr {$direction * $sum / [llength $members]}] $members]
      }
      foreach leaf [lsort -real -index 0 $leaves] {
        set left [lindex $leaf 1]
        while {[llength $left] > 0} {
          set best 0
          set best_distance ""
          set index 0
          foreach item $left {
            set head [lindex $item 0]
            set distance [expr {abs($scan_x($head) - $x) + abs($scan_y($head) - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
            incr index
          }
          set item [lindex $left $best]
          set left [lreplace $left $best $best]
          lappend order {*}$item
          set x $scan_x([lindex $item end])
          set y $scan_y([lindex $item end])
        }
      }
    }
  }
  lappend order $last
  return $order
}

proc scan_neighbours {segment count} {
  global scan_x scan_y
  set size 3.0
  array set grid {}
  foreach id $segment {
    lappend grid([expr {int(floor($scan_x($id) / $size))}],[expr {int(floor($scan_y($id) / $size))}]) $id
  }
  set result [dict create]
  foreach id $segment {
    set column [expr {int(floor($scan_x($id) / $size))}]
    set row [expr {int(floor($scan_y($id) / $size))}]
    set candidates {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        if {[info exists grid([expr {$column + $dx}],[expr {$row + $dy}])]} {
          foreach other $grid([expr {$column + $dx}],[expr {$row + $dy}]) {
            if {$other != $id} {
              lappend candidates [list [expr {abs($scan_x($id) - $scan_x($other)) + abs($scan_y($id) - $scan_y($other))}] $other]
            }
          }
        }
      }
    }
    dict set result $id [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]] { lindex $candidate 1 }]
  }
  return $result
}

# whether positions from to through to can be reversed
proc scan_reversible {order position from to} {
  global scan_glued
  upvar $position at
  if {[info exists scan_glued([lindex $order [expr {$from - 1}]])] &&
      $scan_glued([lindex $order [expr {$from - 1}]]) == [lindex $order $from]} {
    return 0
  }
  if {[info exists scan_glued([lindex $order $to])] && $scan_glued([lindex $order $to]) == [lindex $order [expr {$to + 1}]]} {
    return 0
  }
  foreach {a b} [array get scan_glued] {
    if {[info exists at($a)] && $at($a) >= $from && $at($a) <= $to} {
      return 0
    }
  }
  return 1
}

proc scan_improve {order} {
  set neighbours [scan_neighbours $order 10]
  set last [expr {[llength $order] - 1}]
  set index 0
  foreach id $order {
    set at($id) $index
    incr index
  }
  set moves 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $last} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order [expr {$i + 1}]]
      set current [scan_cost $a $b]
      foreach c [dict get $neighbours $a] {
        set j $at($c)
        if {$j > $i + 1 && $j < $last} {
          set d [lindex $order [expr {$j + 1}]]
          set from [expr {$i + 1}]
          set to $j
          set gain [expr {$current + [scan_cost $c $d] - [scan_cost $a $c] - [scan_cost $b $d]}]
        } elseif {$j < $i && $j >= 0} {
          set e [lindex $order [expr {$j + 1}]]
          set from [expr {$j + 1}]
          set to $i
          set gain [expr {$current + [scan_cost $c $e] - [scan_cost $c $a] - [scan_cost $e $b]}]
        } else {
          continue
        }
        if {$gain > 1e-6 && [scan_reversible $order at $from $to]} {
          set order [lreplace $order $from $to {*}[lreverse [lrange $order $from $to]]]
          for {set k $from} {$k <= $to} {incr k} {
            set at([lindex $order $k]) $k
          }
          incr moves
          set improved 1
          break
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [list $order $moves [expr {$pass + 1}]]
}

set scan_wire_before 0.0
set scan_wire_after 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_new($chain) {}
  foreach segment $scan_segments($chain) {
    set gathered [scan_gather $segment]
    if {[lsort -integer $gathered] ne [lsort -integer $segment]} {
      error "the new order of chain $chain does not hold the flops of the old one"
    }
    set start [expr {[scan_order_cost $gathered] < [scan_order_cost $segment] ? $gathered : $segment}]
    lassign [scan_improve $start] order moves passes
    lappend scan_new($chain) $order
    puts [format "chain %d segment of %d flops: cost %.0f stitched, %.0f gathered, %.0f after %d reversals in %d passes" \
      $chain [llength $segment] [scan_order_cost $segment] [scan_order_cost $gathered] [scan_order_cost $order] $moves $passes]
  }
}

# Restitching. A scan input moves to the new predecessor's output, and a buffer that fed scan inputs
# alone is removed with its net once nothing is left on it.
set scan_rewired 0
set scan_orphans {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach order $scan_new($chain) {
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      set source [[$scan_inst($a) findITerm QN] getNet]
      set input [$scan_inst($b) findITerm SI]
      if {[$input getNet] eq $source} {
        continue
      }
      lappend scan_orphans [$input getNet]
      $input disconnect
      $input connect $source
      incr scan_rewired
    }
  }
}
set scan_removed 0
while {[llength $scan_orphans] > 0} {
  set scan_orphans [lassign $scan_orphans net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [scan_driver $net]
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr scan_removed
  if {$upstream ne "NULL"} {
    lappend scan_orphans $upstream
  }
}

# The chains are read again from the netlist and must be the new order exactly, with every flop, the
# same ends and lockup latches, and the synchronizer links.
set scan_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_read_chain $block $chain] segments latches load
  set found [lmap segment $segments { lmap inst $segment { set scan_index($inst) } }]
  if {$found ne $scan_new($chain)} {
    error "chain $chain does not read back as restitched"
  }
  if {$latches ne $scan_latches($chain) || $load ne $scan_end($chain)} {
    error "chain $chain has other lockup latches or another scan output load after restitching"
  }
  foreach old $scan_segments($chain) new $found {
    if {[llength $old] != [llength $new] || [lindex $old 0] != [lindex $new 0] || [lindex $old end] != [lindex $new end] ||
        [lsort -integer $old] ne [lsort -integer $new]} {
      error "a segment of chain $chain changed its length, ends or flops"
    }
    foreach id $new {
      if {$scan_clock_of($scan_inst($id)) ne $scan_clock_of($scan_inst([lindex $new 0])) || $scan_falling($id) != $scan_falling([lindex $new 0])} {
        error "chain $chain changes clock or edge at [scan_name $scan_inst($id)] inside a segment"
      }
    }
  }
  foreach a [array names scan_glued] {
    if {$scan_chain_of($a) == $chain} {
      set members [concat {*}$found]
      if {[lindex $members [expr {[lsearch -exact $members $a] + 1}]] != $scan_glued($a)} {
        error "synchronizer [scan_name $scan_inst($a)] is no longer followed by [scan_name $scan_inst($scan_glued($a))]"
      }
    }
  }
  if {[lsearch -exact $scan_receivers $scan_inst([lindex $found end end])] >= 0} {
    error "chain $chain ends on the crossing receiver [scan_name $scan_inst([lindex $found end end])]"
  }
  incr scan_count [llength [concat {*}$found]]
}
if {$scan_count != $scan_total} {
  error "the restitched chains hold $scan_count flops, the block $scan_total"
}

# Wire as the stitching counts it: from the scan input port through the flops and latches to the
# scan output or the buffer ahead of it.
proc scan_chain_wire {block chain segments latches load} {
  global scan_x scan_y
  set points [list [scan_port_centre [$block findBTerm scan_in\[$chain\]]]]
  foreach segment $segments latch [concat $latches [list {}]] {
    foreach id $segment {
      lappend points [list $scan_x($id) $scan_y($id)]
    }
    if {$latch ne ""} {
      lappend points [scan_centre $latch]
    }
  }
  if {[string match *dbBTerm* $load]} {
    lappend points [scan_port_centre $load]
  } else {
    lappend points [scan_centre [$load getInst]]
  }
  set wire 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $wire
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set before [scan_chain_wire $block $chain $scan_segments($chain) $scan_latches($chain) $scan_end($chain)]
  set after [scan_chain_wire $block $chain $scan_new($chain) $scan_latches($chain) $scan_end($chain)]
  set scan_wire_before [expr {$scan_wire_before + $before}]
  set scan_wire_after [expr {$scan_wire_after + $after}]
  puts [format "chain %d on %s: %d flops, wire estimate %.0f um stitched, %.0f um restitched" $chain $scan_port($chain) \
    [llength [concat {*}$scan_new($chain)]] $before $after]
}

# chain record, and every chain's flops in shift order
estimate_parasitics -placement
set scan_after [scan_slacks $scan_flops]
set stream [open $scan_record w]
set order_stream [open $reports/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [concat {*}$scan_new($chain)]
  puts $stream [format "%d %s %d %s %s" $chain $scan_port($chain) [llength $members] \
    [scan_name $scan_inst([lindex $members 0])] [scan_name $scan_inst([lindex $members end])]]
  set position 0
  foreach id $members {
    puts $order_stream "$chain $position [scan_name $scan_inst($id)]"
    incr position
  }
}
close $stream
close $order_stream

puts "scan inputs rewired: $scan_rewired, buffers removed: $scan_removed"
puts [format "scan wire estimate: %.0f um stitched, %.0f um restitched" $scan_wire_before $scan_wire_after]
puts "stitched: [scan_summary $scan_before $scan_margin]"
puts "restitched: [scan_summary $scan_after $scan_margin]"
puts "scan reorder took [expr {[clock seconds] - $scan_start}] s"
