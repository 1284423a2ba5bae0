# Slew repair after the timing repair of the global routing step.
#
# The step repairs slew, then setup and hold, and routes the changed nets
# again; nets that the incremental route takes round a crowded region are
# not looked at again. In signoff-2 the 48 scan-enable loads of net15343
# lie within 20 by 8 um, but the net's final global route ran from y = 15
# to 70 um (38 fF of wire, mostly on M2 and M3): its loads switched in
# 1.07 ns at SS, and the step's own estimate left 102 pins over the slew
# limit after its repairs had reported none. So the slew and capacitance
# repair runs once more on the final global routes, with the step's
# margins, and the hold repair after it keeps its margin.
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
