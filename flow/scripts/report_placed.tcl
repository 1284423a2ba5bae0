source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst paths by capture clock
foreach clock {ck_dev ck_bs pclk} {
  puts "=== $clock setup, slow corner"
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -format full_clock_expanded -digits 1
  set ends [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 100000 -slack_max 0]
  puts "$clock failing endpoints: [llength $ends]"
}

# totals
puts "=== all corners"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells, flavours and outline
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "cells %d without taps and macros, area %.1f um2, slvt %d (%.1f%%)" $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
