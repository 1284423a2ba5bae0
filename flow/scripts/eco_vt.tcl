# Setup ECO on the routed and filled database by threshold swaps alone. An
# LVT cell and its SLVT twin share size and pin shapes, so no cell moves and
# no wire changes, and only the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# write_sdc drops the fill FIFO's pointer bounds, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc eco_report {label} {
  utl::info FLW 200 "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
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

eco_report "before"

# cells on failing paths, worst first, a pass at a time
set margin [expr {$::env(ECO_SETUP_MARGIN) * 1.0}]
set swapped [dict create]
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $swapped [$inst getName]]} {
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
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {[dict exists $swapped $name]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr reverted
    }
  }
}
eco_report "after, [dict size $swapped] cells swapped, $reverted swapped back for hold"
report_checks -path_delay max -fields {slew cap} -digits 1

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
