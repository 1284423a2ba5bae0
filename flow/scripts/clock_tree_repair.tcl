set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_stages.tcl]


# The registers that drive a macro's inputs, through up to two gates or
# buffers, such as the AND of scan_en into the enables.
proc channel_registers {inst} {
  set registers {}
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$pin getNet]
    }
  }
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      if {[$driver findITerm CLK] ne "NULL" && [string match *DF* [[$driver getMaster] getName]]} {
        dict set registers [$driver getName] $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict values $registers]
}

# macro clock pins
# Each macro has a clock buffer of its own at its clock pins, a sink of the
# register tree (clock_tree.tcl). Its size is chosen here: of the sizes that
# bring the pins in at most 40 ps before the mean arrival of the macro's
# channel registers at the slow corner, the one with the largest lead at the
# fast corner. The lead covers part of the macros' 50 ps input hold at the
# fast corner and gives the read data the same time back.
proc ck_dev_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals ck_dev $corner]} {
    utl::error FLW 163 "[get_full_name $pin] has no ck_dev arrival at the $corner corner"
  }
  return [dict get $arrivals ck_dev $corner]
}

# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

set stages [clock_stages]

size_stages $stages $stage_sizes $stage_loads "before the macro feeds"
for {set pass 0} {$pass < 2} {incr pass} {
  shift_stages $stages $stage_sizes $stage_loads
  size_stages $stages $stage_sizes $stage_loads "after whole-buffer moves $pass"
}
estimate_parasitics -placement
report_worst_slack -max
estimate_parasitics -placement
report_worst_slack -max
report_stages "before the macro feeds"

set candidates {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  if {[dict exists $candidates $inst_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  set registers [channel_registers $inst]
  if {![llength $registers]} {
    utl::error FLW 160 "$inst_name has no channel registers"
  }
  set buffer [driver_of [[$inst findITerm $pin_name] getNet]]
  if {$buffer eq "NULL" || ![string match clkbuf_macro_* [$buffer getName]]} {
    utl::error FLW 169 "$inst_name/$pin_name is not driven by its macro clock buffer"
  }
  dict set candidates $inst_name [list $buffer $registers $pin_name]
}

# The lead at FF, where hold is repaired, ranks the buffer sizes, and the lead
# at SS bounds them for the read data. Ranked at SS alone, the feed of one
# data macro flipped between two choices 1.8 ps apart there and 17 ps apart at
# FF, for 487 more hold buffers (runs/port-buffers.rst). The choice is of the
# buffer's size only, so that no net of the tree takes a new load.
proc macro_leads {inst_name macro_pin registers} {
  set leads {}
  foreach corner {slow fast} {
    set macro_at [ck_dev_arrival [get_pins $inst_name/$macro_pin] $corner]
    set register_at {}
    foreach register $registers {
      lappend register_at [ck_dev_arrival [get_pins [$register getName]/CLK] $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$register_at] / [llength $register_at]}]
    lappend leads [expr {($mean - $macro_at) * 1e12}]
  }
  return $leads
}

set macro_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set best {}
foreach size $macro_buffer_sizes {
  dict for {inst_name candidate} $candidates {
    [lindex $candidate 0] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  report_worst_slack -max
  dict for {inst_name candidate} $candidates {
    lassign $candidate buffer registers macro_pin
    lassign [macro_leads $inst_name $macro_pin $registers] slow_lead fast_lead
    utl::info FLW 162 [format "%s behind %s leads its %d channel registers by %.1f ps at SS and %.1f ps at FF" \
      $inst_name $size [llength $registers] $slow_lead $fast_lead]
    if {![dict exists $best $inst_name]} {
      dict set best $inst_name [list $size $slow_lead $fast_lead]
      continue
    }
    lassign [dict get $best $inst_name] best_size best_slow best_fast
    if {$slow_lead <= 40 ? ($best_slow > 40 || $fast_lead > $best_fast) : ($best_slow > 40 && $slow_lead < $best_slow)} {
      dict set best $inst_name [list $size $slow_lead $fast_lead]
    }
  }
}
dict for {inst_name choice} $best {
  [lindex [dict get $candidates $inst_name] 0] swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
}
estimate_parasitics -placement
report_worst_slack -max
dict for {inst_name choice} $best {
  lassign [dict get $candidates $inst_name] buffer registers macro_pin
  lassign [macro_leads $inst_name $macro_pin $registers] slow_lead fast_lead
  utl::info FLW 161 [format "%s is clocked through %s %s on %s, %.1f ps ahead of its channel registers at SS and %.1f ps at FF" \
    $inst_name [$buffer getName] [lindex $choice 0] [[[$buffer findITerm A] getNet] getName] $slow_lead $fast_lead]
}
estimate_parasitics -placement

# registers on trunk nets
# The tree builder leaves a few registers on a net that also drives clock
# buffers, some 20 ps ahead of the leaves. Each moves onto the leaf net of
# the nearest buffer that the trunk drives.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[[$pin getInst] getMaster] getName]
    if {[string match BUF* $master] && [string match clkbuf_* [[$pin getInst] getName]]} {
      lappend buffers [$pin getInst]
    } elseif {[string match SDFH* $master]} {
      lappend registers $pin
    }
  }
  if {![llength $buffers] || ![llength $registers]} {
    continue
  }
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < $best_distance} {
        set nearest $buffer
        set best_distance $distance
      }
    }
    $pin disconnect
    $pin connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
utl::info FLW 164 "$moved registers moved from trunk nets to leaf nets"
estimate_parasitics -placement

# registers behind a macro
# The leaf clusters take no account of the macros. A leaf with registers on
# both sides of a macro is routed round the macro's end: in signoff-3 three
# registers sat east of a check macro and their leaf buffer west of it, and
# the global route took their wire 30 um south and back on M2 and M3 (4 kohm),
# which gave 122 ps of clock slew at TT and the tree's three latest arrivals
# (runs/clock-leaves.rst). Each register whose box with its leaf buffer meets
# a macro, with 2 um of halo, moves to the nearest leaf buffer of the same
# tree whose box with it meets none, among leaves of at most 32 loads.
proc box_meets_macro {x0 y0 x1 y1 macros} {
  foreach box $macros {
    lassign $box xl yl xh yh
    if {min($x0, $x1) < $xh && max($x0, $x1) > $xl && min($y0, $y1) < $yh && max($y0, $y1) > $yl} {
      return 1
    }
  }
  return 0
}
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
# {tree {buffer {x y}}} and the load count of each leaf net
set leaves {}
set leaf_loads {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree]} {
    dict set leaves $tree [$inst getName] [centre_of $inst]
    dict set leaf_loads [$inst getName] [llength [[[$inst findITerm Y] getNet] getITerms]]
  }
}
set behind 0
set kept 0
dict for {tree buffers} $leaves {
  dict for {name point} $buffers {
    lassign $point bx by
    set net [[[$block findInst $name] findITerm Y] getNet]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal] || ![regexp {^S?DFF?H} [[[$pin getInst] getMaster] getName]]} {
        continue
      }
      lassign [centre_of [$pin getInst]] x y
      if {![box_meets_macro $bx $by $x $y $macro_boxes]} {
        continue
      }
      set nearest ""
      dict for {other other_point} $buffers {
        lassign $other_point ox oy
        if {$other eq $name || [dict get $leaf_loads $other] > 32 || [box_meets_macro $ox $oy $x $y $macro_boxes]} {
          continue
        }
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$nearest eq "" || $distance < $best_distance} {
          set nearest $other
          set best_distance $distance
        }
      }
      if {$nearest eq ""} {
        utl::warn FLW 167 "[[$pin getInst] getName] lies behind a macro from $name and no other leaf reaches it"
        incr kept
        continue
      }
      $pin disconnect
      $pin connect [[[$block findInst $nearest] findITerm Y] getNet]
      dict incr leaf_loads $nearest
      dict incr leaf_loads $name -1
      incr behind
    }
  }
}
utl::info FLW 166 "$behind registers behind a macro from their leaf buffer moved to another leaf, $kept left"
estimate_parasitics -placement

# late branches
# Registers that the tree reaches later than 340 ps at the slow corner lie
# in the corners farthest from the pins. Every tree buffer on their way takes
# the next drive strength once, which shortens the long upper wires there.
set stronger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
report_worst_slack -max
set late_buffers {}
set late 0
dict for {clock pins} [::clock_arrival::latencies] {
  if {$clock ni {ck_dev ck_bs}} {
    continue
  }
  dict for {pin corners} $pins {
    if {![dict exists $corners slow] || [dict get $corners slow] < 340e-12} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    incr late
    set net [[$inst findITerm CLK] getNet]
    # past the register's own stage, a gate copy or a register buffer pair
    while {[set driver [driver_of $net]] ne "NULL" && [regexp {^(clock_gate_|register_clock_)} [$driver getName]]} {
      set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    while {[set driver [driver_of $net]] ne "NULL" && [string match clkbuf_* [$driver getName]]} {
      dict set late_buffers [$driver getName] $driver
      set net [input_net $driver]
    }
  }
}
set upsized 0
dict for {name buffer} $late_buffers {
  set master [[$buffer getMaster] getName]
  if {[dict exists $stronger $master]} {
    $buffer swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr upsized
  }
}
utl::info FLW 165 "$late registers later than 340 ps, $upsized tree buffers on their way made stronger"

# The macro feeds load the upper nets that they hang on, and the steps above
# change the tree, after the stages were sized: in trial11 the registers
# below the two nets that fed eight macro buffers came 30 ps later than the
# tree step's own figure. The stages are sized again against the tree as it
# now stands.
size_stages $stages $stage_sizes $stage_loads "after the macro feeds"
estimate_parasitics -placement
report_worst_slack -max
report_stages "after the macro feeds"
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_stages "after the repair"
