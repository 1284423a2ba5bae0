# Balance of the clock stages on the step's global routes, after its own
# repairs (sourced by global_route_repair.tcl, which repairs again after it).
#
# The tree step sizes the gate copies and buffer pairs against the placement
# estimate. Against the flow's extraction of the routed trial22, that
# estimate missed each register's clock arrival by 9.4 ps (one standard
# deviation), and by 34 to 94 ps behind a few nets whose routes took a long
# way round; the global-route estimate missed by 4.6 ps about a mean offset of
# 25 ps (runs/clock-gates.rst, Routed clock against its estimates). The
# stages are therefore sized again here, each change routed again before its
# arrivals are read, against each domain's mean on the global routes. Run
# before the step's own global route, in a session that routed twice, the
# step's repair then stopped on the estimator's state (EST-0104, trial25).
source [file join [file dirname [info script]] clock_stages.tcl]

set block [ord::get_db_block]
# the step's own routing flags
set ::stage_route_flags [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
set ::stage_routes 1
set ::stage_routes_open 0
unset -nocomplain ::stage_targets
set stages [clock_stages]
stage_parasitics
report_worst_slack -max
report_stages "on global routes, before the balance"
size_stages $stages $stage_sizes $stage_loads "on global routes"
shift_stages $stages $stage_sizes $stage_loads
size_stages $stages $stage_sizes $stage_loads "on global routes, after whole-buffer moves"
stage_parasitics
report_worst_slack -max
report_stages "on global routes, after the balance"
set ::stage_routes 0
