# Placement adds port and repair buffers after the grid is built, so their
# supply pins are joined to it here. global_connect passes over dont_touch
# cells, the spares and the ID value's ties, so they are let go for it and
# held again after.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
