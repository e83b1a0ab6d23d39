# The table as a dict, with every coordinate in database units. A value off that grid is an error, so
# that positions compare exactly.
proc read_pins_macros {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set columns [dict create units 2 die 5 core 5 macro 6 pin 8 supply 8]
  set orients {R0 R90 R180 R270 MX MY MXR90 MYR90}
  set table [dict create macros {} pins {} supply {}]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    set kind [lindex $fields 0]
    set where "$path:$number"
    if {![dict exists $columns $kind] || [llength $fields] != [dict get $columns $kind]} {
      error "$where: unreadable row \"$line\""
    }
    if {$kind eq "units"} {
      set units [lindex $fields 1]
      if {[dict exists $table dbu] || ![string is integer -strict $units] || $units <= 0} {
        error "$where: a second or unreadable units row"
      }
      dict set table dbu $units
      continue
    }
    if {![dict exists $table dbu]} {
      error "$where: a $kind row ahead of the units row"
    }
    set units [dict get $table dbu]
    switch $kind {
      die - core {
        if {[dict exists $table $kind]} {
          error "$where: a second $kind row"
        }
        dict set table $kind [lmap value [lrange $fields 1 4] { pins_macros_dbu $value $units $where }]
      }
      macro {
        lassign $fields - name master x y orient
        if {[dict exists $table macros $name] || $orient ni $orients} {
          error "$where: a second row for macro $name, or an unknown orientation"
        }
        dict set table macros $name [list $master [pins_macros_dbu $x $units $where] \
          [pins_macros_dbu $y $units $where] $orient]
      }
      pin {
        lassign $fields - name layer x y width height side
        if {[dict exists $table pins $name] || $side ni {north south west east}} {
          error "$where: a second row for pin $name, or an unknown edge"
        }
        dict set table pins $name [concat [list $layer] \
          [lmap value [list $x $y $width $height] { pins_macros_dbu $value $units $where }] [list $side]]
      }
      supply {
        lassign $fields - name layer x y width height
        dict lappend table supply [concat [list $name $layer] \
          [lmap value [list $x $y $width $height] { pins_macros_dbu $value $units $where }]]
      }
    }
  }
  foreach kind {dbu die core} {
    if {![dict exists $table $kind]} {
      error "$path has no $kind row"
    }
  }
  return $table
}

proc pins_macros_dbu {value units where} {
  if {![string is double -strict $value]} {
    error "$where: \"$value\" is not a number"
  }
  set scaled [expr {$value * $units}]
  set rounded [expr {round($scaled)}]
  if {abs($scaled - $rounded) > 1e-6} {
    error "$where: $value um is off the database grid"
  }
  return $rounded
}
