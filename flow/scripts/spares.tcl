set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# group contents
# The kit has no multiplexer cell, so AO22 with a spare inverter on the
# select serves as one. Flops 0, 1 and 2 of a group are on ck_dev, ck_bs
# and pclk, each only where its domain has registers within 20 um of the
# group: a metal change can use a flop only among its domain's logic, and a
# flop far from it is a far sink of that domain's tree. In trial11 the ck_bs
# flops of the groups west of x = 90 um were clocked 65 ps after the domain's
# other registers (runs/clock-gates.rst).
set logic_kinds {
  inv   INVx1   2
  buf   BUFx2   1
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2  XOR2x1  1
  xnor2 XNOR2x1 1
  mux   AO22x1  1
}
set flop_cell DFFHQNx1
set suffix _ASAP7_75t_L

proc kit_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 230 "$name is not in the kit"
  }
  return $master
}

# domain clocks
# Each spare flop hangs on the net after its domain's clock multiplexer, so
# the tree builder takes it as a sink like any other register.
set clock_nets {}
foreach mux_name {u_occ_dev.u_shift_mux.u_mux u_occ_bs.u_shift_mux.u_mux u_pclk_mux.u_mux} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL" || ![string match AO22* [[$mux getMaster] getName]]} {
    utl::error FLW 231 "$mux_name is not a clock multiplexer of the design"
  }
  set net [[$mux findITerm Y] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 232 "$mux_name drives no clock net"
  }
  lappend clock_nets $net
}

# Register places of each domain, through the clock gates from synthesis.
set domain_reach [expr {int(20.0 * $dbu)}]
set domain_points {}
foreach net $clock_nets {
  set points {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach pin [$current getITerms] {
      if {[[$pin getMTerm] getName] ne "CLK"} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk ne "NULL"} {
          lappend pending $gclk
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set box [$inst getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  lappend domain_points $points
}
proc domain_near {points x y reach} {
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) <= $reach && abs($py - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# keep-outs
# Groups stay clear of the macros and their 2 um halos (MACRO_ROWS_HALO_X and
# _Y, which the placement steps do not see), and of the rows along the pin
# edges, where the port buffers and the clock controllers stand.
set halo_x [expr {int(2.0 * $dbu)}]
set halo_y [expr {int(2.0 * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

set pin_band [expr {int(6.0 * $dbu)}]
set die [$block getDieArea]
set pin_edges {}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  if {[$box yMin] <= [$die yMin]} {
    dict set pin_edges south 1
  } elseif {[$box yMax] >= [$die yMax]} {
    dict set pin_edges north 1
  } elseif {[$box xMin] <= [$die xMin]} {
    dict set pin_edges west 1
  } elseif {[$box xMax] >= [$die xMax]} {
    dict set pin_edges east 1
  }
}
set left [$core xMin]
set bottom [$core yMin]
set right [$core xMax]
set top [$core yMax]
foreach edge [dict keys $pin_edges] {
  switch $edge {
    south {set bottom [expr {$bottom + $pin_band}]}
    north {set top [expr {$top - $pin_band}]}
    west {set left [expr {$left + $pin_band}]}
    east {set right [expr {$right - $pin_band}]}
  }
}

# group footprint
# The cells of a group stand in rows no wider than group_width, and a site
# is free when that footprint and a margin miss every keep-out.
set group_width [expr {int(5.0 * $dbu)}]
set group_height [expr {3 * $row_height}]
set margin [expr {int(1.0 * $dbu)}]

proc box_free {x0 y0 x1 y1 bounds keep_outs} {
  lassign $bounds left bottom right top
  if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# group sites
# A regular grid of about 32 by 28 um covers the core. Each grid cell gets
# one group at its centre, or at the free point of the cell nearest to the
# centre where a macro covers it, so that the register channels between the
# data macros get groups too. A cell with no free point gets none.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / (32.0 * $dbu)))}]
set rows [expr {max(1, round($core_height / (28.0 * $dbu)))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set step [expr {int(0.5 * $dbu)}]
set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_x0 [expr {[$core xMin] + $column * $pitch_x}]
    set cell_y0 [expr {[$core yMin] + $row * $pitch_y}]
    set centre_x [expr {$cell_x0 + ($pitch_x - $group_width) / 2}]
    set centre_y [expr {$cell_y0 + ($pitch_y - $group_height) / 2}]
    set best {}
    set best_distance {}
    for {set y $cell_y0} {$y + $group_height <= $cell_y0 + $pitch_y} {incr y $step} {
      for {set x $cell_x0} {$x + $group_width <= $cell_x0 + $pitch_x} {incr x $step} {
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          continue
        }
        if {[box_free [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $group_width + $margin}] \
            [expr {$y + $group_height + $margin}] [list $left $bottom $right $top] $keep_outs]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend groups [list "r${row}c${column}" {*}$best]
    }
  }
}
utl::info FLW 233 "[llength $groups] spare groups on a grid of $columns by $rows sites"

# spare cells
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

set tie_load_limit 20
set created 0
set domain_flops {}
foreach group $groups {
  lassign $group name group_x group_y
  set x0 [expr {[$core xMin] + ($group_x - [$core xMin]) / $site_width * $site_width}]
  set y0 [expr {[$core yMin] + ($group_y - [$core yMin]) / $row_height * $row_height}]
  set x $x0
  set y $y0

  set cells {}
  foreach {kind cell count} $logic_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $cell$suffix]
    }
  }
  for {set index 0} {$index < [llength $clock_nets]} {incr index} {
    if {[domain_near [lindex $domain_points $index] $x0 $y0 $domain_reach]} {
      lappend cells [list flop $index $flop_cell$suffix]
      dict incr domain_flops $index
    }
  }
  set inputs 0
  foreach entry $cells {
    foreach term [[kit_master [lindex $entry 2]] getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
  }
  # Every input is tied low, a few to each TIELO. The group's TIEHI drives
  # nothing and gives a metal change a constant one.
  set low_ties [expr {($inputs + $tie_load_limit - 1) / $tie_load_limit}]
  set tie_cells {}
  for {set index 0} {$index < $low_ties} {incr index} {
    lappend tie_cells [list tie $index TIELOx1$suffix]
  }
  lappend tie_cells [list tie $low_ties TIEHIx1$suffix]

  set tie_nets {}
  set tied 0
  foreach entry [concat $tie_cells $cells] {
    lassign $entry kind index cell
    set master [kit_master $cell]
    set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_${index}"]
    if {$inst eq "NULL"} {
      utl::error FLW 234 "spare_${name}_${kind}_${index} exists already"
    }
    if {$x + [$master getWidth] > $x0 + $group_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    incr created

    if {$kind eq "tie"} {
      if {[string match TIELO* $cell]} {
        set net [odb::dbNet_create $block "spare_${name}_tie_${index}_net"]
        [$inst findITerm L] connect $net
        lappend tie_nets $net
      }
      $inst setDoNotTouch 1
      continue
    }

    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {$kind eq "flop" && [$term getName] eq "CLK"} {
        $pin connect [lindex $clock_nets $index]
        continue
      }
      if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
        continue
      }
      $pin connect [lindex $tie_nets [expr {$tied / $tie_load_limit}]]
      incr tied
    }
    # A dont_touch flop would stop the clock tree builder (ODB-0370).
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}
utl::info FLW 235 "$created spare cells in [llength $groups] groups"
foreach net $clock_nets index {0 1 2} {
  set count [expr {[dict exists $domain_flops $index] ? [dict get $domain_flops $index] : 0}]
  if {!$count} {
    utl::error FLW 236 "no spare group lies within 20 um of a register on [$net getName]"
  }
  utl::info FLW 237 "$count spare flops on [$net getName]"
}
