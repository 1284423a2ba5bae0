set_routing_layers -clock M5-M7

# write_sdc cannot write the fill FIFO's two pointer bounds back
# (set_max_delay -ignore_clock_latency), so the constraints are read again
# before the repairs after global routing.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

# Global routing keeps a quarter of every layer's tracks back (the platform's
# 0.25, set at the floorplan). M2 and M3 carry the pin access and keep that
# margin; M4 to M7 keep 0.15. With 0.25 on every layer, signoff-2 needed 89
# extra iterations in three rounds, with the double spacing taken off two
# clock root nets, and 33.4% of the tracks; with 0.15 above M3 the same
# clock-tree database routed after 16 iterations on 28.5% of the tracks, with
# 8% less wire and 45% fewer slew repairs after it (run grt-1).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# wire parasitics for the estimates after global routing
source [file join [file dirname [info script]] wire_rc.tcl]
