# Setup and hold ECO on the routed and filled database by threshold swaps
# alone. A cell and its twins of the other thresholds share size and pin
# shapes, so no cell moves and no wire changes, and only the GDS is written
# again. It runs in three sessions (mk/eco.mk), each reading and writing
# 6_1_fill.odb:
#   ECO_STEP=setup  both corners: setup swaps, and the list of cells with
#                   ECO_HOLD_SETUP_ROOM of setup slack at their output
#   ECO_STEP=hold   the fast corner alone (CORNERS=fast): hold swaps among
#                   those cells
#   ECO_STEP=check  both corners: hold swaps that took setup under its
#                   margin go back
# The port budgets follow the clock's mean arrival, and with both corners
# loaded the fast corner's input budgets took the slow corner's latency: on
# trial25 this session read hold at +8.1 ps where sign-off, one corner at a
# time, read +1.6 ps at the fill data inputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# write_sdc drops the fill FIFO's pointer bounds, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set step $::env(ECO_STEP)
set room_file $::env(RESULTS_DIR)/eco_setup_room.txt
set swap_file $::env(RESULTS_DIR)/eco_hold_swaps.txt

proc eco_report {label} {
  utl::info FLW 200 "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The data cells of each path under the given slack, as instance names, read
# in full before any cell changes: a path taken from the timer before a swap
# crashes it once read after one.
proc path_cells {delay slack} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    lappend paths [lsort -unique $cells]
  }
  return $paths
}

proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return NULL
  }
  # registers, clock gates and their clocks keep their threshold
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

eco_report "before ($step)"

set margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
if {$step eq "setup"} {
# cells on failing paths, worst first, a pass at a time
set swapped [dict create]
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set count 0
  foreach cells [path_cells max $margin] {
    foreach name $cells {
      set inst [$block findInst $name]
      if {[dict exists $swapped $name]} {
        continue
      }
      set twin [faster_twin $inst]
      if {$twin eq "NULL"} {
        continue
      }
      dict set swapped [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr count
    }
  }
  eco_report "pass $pass, $count cells to SLVT"
  if {!$count} {
    break
  }
}

# swaps on new hold misses go back
set reverted 0
foreach cells [path_cells min 0] {
  foreach name $cells {
    set inst [$block findInst $name]
    if {[dict exists $swapped $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr reverted
    }
  }
}
eco_report "after, [dict size $swapped] cells swapped, $reverted swapped back for hold"
}

# hold
# A top that times the block flat reads hold inside it 4 to 6 ps worse than
# the block alone ('signoff help closing'), so the block keeps at least 6 ps
# at FF. The repairs aim at HOLD_SLACK_MARGIN on estimated parasitics, and
# sign-off read +0.6 ps on trial18's routed layout and +1.6 ps on trial25's.
# In the fast corner's session, on each path whose hold is under
# ECO_HOLD_MARGIN, one data cell a pass takes its slower twin, which has the
# same size and pins: an SLVT cell its LVT twin, an LVT cell its RVT twin.
# The cell is the one with the most setup slack at its output among those
# that the setup session found with ECO_HOLD_SETUP_ROOM of it; the check
# session takes back a swap that leaves a setup path under ECO_SETUP_MARGIN.
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] || [[$inst getMaster] isBlock]} {
    return NULL
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    return [[ord::get_db] findMaster ${stem}L]
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return [[ord::get_db] findMaster ${stem}R]
  }
  return NULL
}
proc output_setup_slack {inst} {
  set worst 1e6
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
# in the timer's units, ps
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1.0}]
set setup_room [expr {$::env(ECO_HOLD_SETUP_ROOM) * 1.0}]

if {$step eq "setup"} {
  set out [open $room_file w]
  set kept 0
  foreach inst [$block getInsts] {
    if {[slower_twin $inst] ne "NULL" && [output_setup_slack $inst] >= $setup_room} {
      puts $out [$inst getName]
      incr kept
    }
  }
  close $out
  utl::info FLW 202 "$kept cells with $::env(ECO_HOLD_SETUP_ROOM) ps of setup slack at their output"
}

if {$step eq "hold"} {
set roomy [dict create]
set in [open $room_file]
foreach name [split [read $in] "\n"] {
  if {$name ne ""} {
    dict set roomy $name 1
  }
}
close $in
set slowed [dict create]
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set count 0
  # the cells are chosen on the timing before the pass, then swapped
  set chosen {}
  foreach cells [path_cells min $hold_margin] {
    set best NULL
    set best_room 0
    foreach name $cells {
      set inst [$block findInst $name]
      if {![dict exists $roomy $name] || [slower_twin $inst] eq "NULL"} {
        continue
      }
      set room [output_setup_slack $inst]
      if {$best eq "NULL" || $room > $best_room} {
        set best $inst
        set best_room $room
      }
    }
    if {$best ne "NULL"} {
      dict set chosen [$best getName] $best
    }
  }
  dict for {name inst} $chosen {
    if {![dict exists $slowed $name]} {
      dict set slowed $name [[$inst getMaster] getName]
    }
    $inst swapMaster [slower_twin $inst]
    incr count
  }
  eco_report "hold pass $pass, $count cells to a slower threshold"
  if {!$count} {
    break
  }
}
utl::info FLW 201 "[dict size $slowed] cells on hold paths at a slower threshold"
set out [open $swap_file w]
dict for {name master} $slowed {
  puts $out "$name $master"
}
close $out
report_checks -path_delay min -fields {slew cap} -digits 1
}

if {$step eq "check"} {
  # swaps that took setup under its margin go back
  set slowed [dict create]
  set in [open $swap_file]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] == 2} {
      dict set slowed {*}$line
    }
  }
  close $in
  set back 0
  foreach cells [path_cells max $margin] {
    foreach name $cells {
      if {[dict exists $slowed $name]} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $slowed $name]]
        dict unset slowed $name
        incr back
      }
    }
  }
  eco_report "after the hold swaps, $back swapped back for setup, [dict size $slowed] kept (hold here with both corners loaded)"
  report_checks -path_delay max -fields {slew cap} -digits 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
