# ECO on the routed database, in sessions of one step each, because a
# mode's constraints can't be taken back once read (make eco, mk/eco.mk):
#   ECO_STEP=extract  writes the extracted parasitics and a list of every
#                     cell's master and place and every net's pins
#   ECO_STEP=repair   repairs hold (and slew and setup when asked) in the
#                     mode ECO_MODE (flow for the flow's constraints) against
#                     those parasitics
#   ECO_STEP=route    moves only new and resized cells, takes the wires off
#                     every net whose pins changed or moved, and routes them
# Each step reads ECO_INPUT_ODB and writes ECO_OUTPUT_ODB in RESULTS_DIR.
# ECO_ESTIMATE=1 uses global-route parasitics in place of extraction and
# ECO_SKIP_DRT=1 stops before detailed routing, to try the steps on a
# globally routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 5_1_grt.sdc
set block [ord::get_db_block]
set step $::env(ECO_STEP)
set spef $::env(RESULTS_DIR)/eco_extracted.spef
set snapshot $::env(RESULTS_DIR)/eco_snapshot.tcl

proc read_mode {mode} {
  set ::clock_tree_built 1
  if {$mode eq "flow"} {
    read_sdc $::env(CLOCK_TREE_SDC)
  } else {
    read_sdc [file dirname $::env(CLOCK_TREE_SDC)]/$mode.sdc
  }
  set_propagated_clock [all_clocks]
}

proc eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "ECO $label slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
  puts "ECO $label setup endpoints [sta::endpoint_violation_count max] hold endpoints [sta::endpoint_violation_count min]"
}

proc net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins [[$it getInst] getName]/[[$it getMTerm] getName]
  }
  foreach bt [$net getBTerms] {
    lappend pins [$bt getName]
  }
  return [lsort $pins]
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

switch $step {
  extract {
    if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE)} {
      set out [open $spef w]
      close $out
    } else {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
    }
    set out [open $snapshot w]
    foreach inst [$block getInsts] {
      puts $out [list inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        puts $out [list net [$net getName] [net_pins $net]]
      }
    }
    close $out
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
  }

  repair {
    set mode $::env(ECO_MODE)
    read_mode $mode
    if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE)} {
      estimate_parasitics -global_routing
    } else {
      # Nets that an earlier step changed keep the wire of the net they
      # came from or none; the repairs estimate what they change.
      foreach corner {slow fast} {
        read_spef -corner $corner $spef
      }
    }
    eco_report "$mode before"
    if {[info exists ::env(ECO_SLEW)] && $::env(ECO_SLEW)} {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
    }
    if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
      repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_report "$mode after"
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
  }

  route {
    read_mode flow
    set before_insts {}
    set before_nets {}
    set in [open $snapshot]
    while {[gets $in line] >= 0} {
      if {[lindex $line 0] eq "inst"} {
        dict set before_insts [lindex $line 1] [lrange $line 2 3]
      } else {
        dict set before_nets [lindex $line 1] [lindex $line 2]
      }
    }
    close $in

    global_route -start_incremental

    # only new and resized cells move
    set changed_cells {}
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before_insts $name] || [[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 0]} {
        dict set changed_cells $name 1
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    utl::info FLW 180 "[dict size $changed_cells] cells new or resized"
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed or moved lose their wires; a pin taken off and
    # put back marks the net for the incremental global route
    set rerouted 0
    set moved 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
      foreach it [$net getITerms] {
        set iname [[$it getInst] getName]
        if {[dict exists $changed_cells $iname]} {
          set changed 1
        } elseif {[[$it getInst] getLocation] ne [lindex [dict get $before_insts $iname] 1]} {
          set changed 1
          incr moved
        }
      }
      if {!$changed} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set pin [lindex [$net getITerms] 0]
      if {$pin ne ""} {
        set inst_pin [$pin getMTerm]
        set inst [$pin getInst]
        $pin disconnect
        [$inst findITerm [$inst_pin getName]] connect $net
      }
      incr rerouted
    }
    utl::info FLW 181 "$rerouted nets to route again, $moved pins of unchanged cells moved"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    if {![info exists ::env(ECO_SKIP_DRT)] || !$::env(ECO_SKIP_DRT)} {
      set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
      if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend drt_args -or_seed $::env(OR_SEED)
      }
      detailed_route {*}$drt_args
      set iterations 0
      while {[check_antennas] && $iterations < 3} {
        repair_antennas
        detailed_route {*}$drt_args
        incr iterations
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    } else {
      estimate_parasitics -global_routing
    }
    eco_report "routed"
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
  }
}
