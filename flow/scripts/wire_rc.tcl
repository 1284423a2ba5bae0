# Extraction read the long paths of signoff-2 about 50 ps slower than the
# stock figures did after global routing. The slow corner's signal layers get
# 15% more resistance and 8% more capacitance, which reproduced the worst
# extracted path (runs/wire-rc.rst). The fast corner keeps the stock figures,
# because a slower wire would read hold better than extraction does.
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  est::set_layer_rc_cmd $layer slow \
    [expr {[est::layer_resistance $layer slow] * 1.15}] \
    [expr {[est::layer_capacitance $layer slow] * 1.08}]
}
