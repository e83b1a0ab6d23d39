# Clock gates cloned by place, ahead of the tree.
#
# Each row gate of the solver clocks 191 to 245 registers spread over the whole band, x = 75 to 233 um and
# y = 2 to 97 um, and the 24 gates sit beside their enables at about (155, 48). Each got a tree of its own
# from there across the band, so 24 trees laid their long wires over the same crowded area: on the global
# routes of route-12-1 those wires ran far around it, and the gated registers were clocked 50 to 117 ps
# later than the tree stage had estimated. Here the registers of a gate whose loads span more than
# clone_span are split, by halving the longer side at the median, until each group spans no more; each
# group gets a copy of the gate at its centre, and the free clock's tree carries the clock to the copies.
# A copy has the same clock, enable and test enable as its gate, so every register keeps its function.

set clone_span 90.0

# the loads of a gate's output, or nothing where a load is not a register's clock pin
proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

# {x y iterm} of each load, in microns
proc load_points {loads} {
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  return $points
}

proc span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# groups of points, each spanning at most limit (width plus height), halved at the median of the longer side
proc split_points {points limit} {
  lassign [span $points] width height
  if {$width + $height <= $limit || [llength $points] < 2} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]]
}

proc centre {points} {
  set n [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $n}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $n}]]
}

proc place_at {inst xy} {
  lassign $xy x y
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set cloned 0
set copies 0
foreach gate $gates {
  set loads [gate_loads $gate]
  if {![llength $loads]} {
    puts "clock gate [$gate getName]: a load is not a register, left as it is"
    continue
  }
  set points [load_points $loads]
  lassign [span $points] width height
  if {$width + $height <= $clone_span} {
    continue
  }
  set groups [split_points $points $clone_span]
  set name [$gate getName]
  set output [[$gate findITerm GCLK] getNet]
  # the gate itself keeps the first group
  place_at $gate [centre [lindex $groups 0]]
  for {set k 1} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$k]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_copy${k}_gclk]
    $net setSigType [$output getSigType]
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy [centre $group]
    incr copies
  }
  incr cloned
  puts [format "clock gate %s: %d loads over %.1f x %.1f um, %d groups" $name [llength $loads] $width $height \
    [llength $groups]]
}
puts "clock gates cloned: $cloned, copies added: $copies"
global_connect
detailed_placement
check_placement
