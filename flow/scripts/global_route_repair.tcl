# The step does not look at slew again after its timing repair, and the
# incremental routes then take some nets round crowded regions (signoff-2:
# 102 pins over the limit in the step's own estimate, runs/wire-rc.rst). Slew
# is repaired once more on the final routes, and hold after it.
estimate_parasitics -global_routing
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::info FLW 190 "after the timing repair: $slew_before pins over the slew limit, $cap_before over the capacitance limit"
if {$slew_before + $cap_before > 0} {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_hold.rpt
  estimate_parasitics -global_routing
  utl::info FLW 191 "after the slew repair: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
  report_worst_slack -max
  report_worst_slack -min
  write_guides $::env(RESULTS_DIR)/route.guide
}
