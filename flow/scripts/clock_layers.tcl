set_routing_layers -clock M5-M7

# write_sdc cannot write the fill FIFO's two pointer bounds back
# (set_max_delay -ignore_clock_latency), so the constraints are read again
# before the repairs after global routing.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
