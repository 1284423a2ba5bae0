# Port buffers at their pins
# buffer_ports puts a buffer on every data port ahead of global placement,
# which then places it anywhere along its two nets, often next to the logic:
# in signoff-4, 14 output buffers stood more than 40 um from their pins (117 um
# on bl_fill_ready), so the block's own wire sat between the buffer and the
# top's load, which a Liberty model cannot show, and the pin's slew was 160 ps
# at SS. Each one moves to the core's edge at its pin here, before the resizer
# repairs the nets to it and detailed placement legalises it. The clock and
# controller pin buffers of clock_tree.tcl are placed and fixed there already.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set distance 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set box [$inst getBBox]
  set distance [expr {$distance + abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 210 [format "%d port buffers moved to their pins, %.1f um in all" $moved \
  [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] connect_supplies.tcl]
