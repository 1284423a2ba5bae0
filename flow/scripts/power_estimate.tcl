# Power of a placed or tree-stage database at TT with placement parasitics and
# a workload activity from the sign-off command, by kind of cell. The SRAMs
# have typical views only, and the sign-off limits add a fixed figure per
# macro on top, so the total is an estimate to compare runs by.
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(POWER_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power

# kinds
set kinds {}
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF)} $cell]} {
    set kind flops
  } elseif {[regexp {^ICG} $cell]} {
    set kind clock_gates
  } elseif {[regexp {^(clkbuf|clkload|register_clock|ck_dev_|ck_bs_|scan_clk_)} $name]} {
    set kind clock_buffers
  } elseif {[regexp {^fake} $cell]} {
    set kind macros
  } else {
    set kind logic
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind 0.0
  }
  dict set kinds $kind [expr {[dict get $kinds $kind] + $power}]
  set total [expr {$total + $power}]
}
foreach kind {flops clock_gates clock_buffers macros logic} {
  puts [format "POWER %s %.2f mW" $kind [expr {[dict get $kinds $kind] * 1e3}]]
}
puts [format "POWER total %.2f mW" [expr {$total * 1e3}]]
