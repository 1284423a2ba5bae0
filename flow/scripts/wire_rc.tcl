# Wire resistance and capacitance for the estimates after global routing.
#
# The platform's per-layer figures come from a correlation on other designs.
# On this block the signoff-2 database, read with those figures and its global
# routes, gave -26.3 ps of functional setup at SS on 26 endpoints, where the
# same database with sign-off's extracted parasitics gave -57.9 ps on 255
# endpoints; most of the extracted misses were on paths the estimate passed.
# Over a sample of 5,082 nets, the extracted wire capacitance of nets between
# 5 and 50 fF was 5 to 9% above the estimate (median ratio 1.09 to 1.12). With
# the signal layers' capacitance raised by 8% and their resistance by 15%, the
# estimate gave -80.1 ps on 304 endpoints, and -57.6 ps on the worst extracted
# path (fill_col[1] to beat_data[54]), with the same path families as the
# extraction (run gap-1, runs/wire-rc.rst). The estimate is then a little
# pessimistic for setup, which the repairs after global routing take as
# margin. Only the slow corner, where setup binds, is scaled: a slower wire
# reads hold better, and the fast corner's stock figures left functional hold
# within 4 ps of sign-off's in signoff-2 (+1.7 ps in the flow, -2.3 ps in
# sign-off). The figures are scaled where they stand, so the script is
# sourced once a session.
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  est::set_layer_rc_cmd $layer slow \
    [expr {[est::layer_resistance $layer slow] * 1.15}] \
    [expr {[est::layer_capacitance $layer slow] * 1.08}]
}
