set slvt_limit [expr {[info exists ::env(CELLS_SLVT_PCT)] ? $::env(CELLS_SLVT_PCT) : 35}]
set planned 54.0
set failed 0

# The rows are cut back by a halo around each macro, so the halo is taken from the cells' room too.
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "CELLS $name is not set"
    set failed 1
  }
}

# Area of a union of boxes {x0 y0 x1 y1}, by strips between their x edges.
proc union_area {boxes} {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set top -1e9
    set covered 0.0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $top)}]
      if {$y1 > $y0} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

foreach variable {CHECK_PLACED_ODB CHECK_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "CELLS missing database for $variable"
    set failed 1
    continue
  }
  set path $::env($variable)
  set stage [file rootname [file tail $path]]
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # cell classes
  set count [dict create logic 0 tap 0 fill 0 decap 0 macro 0]
  set slvt [dict create logic 0 tap 0 fill 0 decap 0]
  set area [dict create logic 0.0 tap 0.0 fill 0.0 decap 0.0]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict incr count macro
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {[string match DECAP* $name]} {
      set class decap
    } elseif {[string match FILL* $name]} {
      set class fill
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      set class tap
    } else {
      set class logic
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_area}]
    if {[string match *_SL $name]} {
      dict incr slvt $class
    }
  }

  # slvt share
  set all_cells [expr {[dict get $count logic] + [dict get $count tap] + [dict get $count fill] + [dict get $count decap]}]
  set all_slvt [expr {[dict get $slvt logic] + [dict get $slvt tap] + [dict get $slvt fill] + [dict get $slvt decap]}]
  if {![dict get $count logic]} {
    puts "CELLS $stage has no standard cells"
    set failed 1
    continue
  }
  set logic_share [expr {100.0 * [dict get $slvt logic] / [dict get $count logic]}]
  set all_share [expr {100.0 * $all_slvt / $all_cells}]
  set verdict [expr {$logic_share <= $slvt_limit && $all_share <= $slvt_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "SLVT %s %d of %d cells (%.1f%%) without taps, fill and decap, %d of %d (%.1f%%) with %d taps, %d fill and %d decap, limit %s%% %s" \
    $stage [dict get $slvt logic] [dict get $count logic] $logic_share $all_slvt $all_cells $all_share \
    [dict get $count tap] [dict get $count fill] [dict get $count decap] $slvt_limit $verdict]

  # utilisation
  if {![info exists ::env(MACRO_ROWS_HALO_X)] || ![info exists ::env(MACRO_ROWS_HALO_Y)]} {
    continue
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
  set blocked {}
  set macro_area 0.0
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * double($y1 - $y0) / $units / $units}]
    lappend blocked [list [expr {max($x0 - $halo_x, [$core xMin])}] [expr {max($y0 - $halo_y, [$core yMin])}] \
      [expr {min($x1 + $halo_x, [$core xMax])}] [expr {min($y1 + $halo_y, [$core yMax])}]]
  }
  set blocked_area [expr {[union_area $blocked] / $units / $units}]
  set cell_area [expr {[dict get $area logic] + [dict get $area tap]}]
  set free_area [expr {$core_area - $blocked_area}]
  if {$free_area <= 0 || [dict get $count macro] != 10} {
    puts "UTILISATION $stage [dict get $count macro] macros, $free_area um2 left for cells FAIL"
    set failed 1
    continue
  }
  set utilisation [expr {100.0 * $cell_area / $free_area}]
  set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "UTILISATION %s cells with taps %.0f um2 over %.0f um2 of core outside %d macros and their halos, %.1f%% (%+.1f points on the %.0f%% plan), with macros over the whole core %.1f%% (%+.1f points) PASS" \
    $stage $cell_area $free_area [dict get $count macro] $utilisation [expr {$utilisation - $planned}] $planned \
    $whole [expr {$whole - $planned}]]
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
