# Clock nets are routed on M5 and above, so the tree is sized against M5
# wires and not the platform's average clock wire.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The first cell of the given master pattern on a net, other than the driver.
proc load_of {net pattern} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match $pattern [[[$pin getInst] getMaster] getName]]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# clock controllers
# Each fast clock pin feeds its controller's burst gate, and the gate feeds
# the shift mux that drives the whole domain. Both cells move to the pin and
# take their SLVT twins, so the tree starts at the controller and the 75 ps
# budget for pin and controller holds.
foreach port {ck_dev ck_bs} {
  set term [$block findBTerm $port]
  set gate [load_of [$term getNet] ICG*]
  if {$gate eq "NULL"} {
    utl::error FLW 150 "$port reaches no burst gate"
  }
  set mux [load_of [[$gate findITerm GCLK] getNet] AO22*]
  if {$mux eq "NULL"} {
    utl::error FLW 151 "the burst gate of $port drives no shift mux"
  }

  set pin_box [$term getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$core yMin] + 2 * $row_height}]
  foreach inst [list $gate $mux] {
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]]
    if {$twin eq "NULL"} {
      utl::error FLW 152 "$master has no SLVT twin"
    }
    $inst swapMaster $twin
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    utl::info FLW 153 "[$inst getName] is [$twin getName] at the $port pin"
  }
}
