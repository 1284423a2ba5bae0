# Every DFFHQN flop behind a clock controller or test clock multiplexer becomes
# its SDFH twin of the same drive and threshold, by odb, because scan_replace
# does not work on this kit. Both cells have QN only, so D, CLK and QN carry
# over unchanged. SE goes to scan_en. Until the chains are stitched after
# global placement, SI takes the flop's own QN, which loads QN as a chain will
# and needs no tie cell. The controllers' own flops run on the raw fast clock
# pins, cannot shift on scan_clk and stay plain.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 100 "scan_en has no net to drive the scan enables"
}

# identification ties
# The tie fanout repair would replace the ID value's eight tie cells with
# ones of generated names, and a metal change finds them by their own.
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_apb_regs.g_id_tie* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 8} {
  utl::error FLW 104 "$kept tie cells of the ID value found, 8 expected"
}

# gates that never close
# Synthesis leaves a few gates whose enable its later logic optimisation
# found constant high (u_row_buffer.check_write loads in every cycle). Their
# registers take the gate's input clock, and the gate goes.
set opened 0
foreach gate [$block getInsts] {
  if {![string match clock_gate_* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $clock
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  incr opened
}
utl::info FLW 103 "$opened clock gates with an enable tied high removed"

set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive threshold]} {
    continue
  }
  if {[llength [[[$flop findITerm CLK] getNet] getBTerms]]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]

  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 101 "swapped $swapped flops to scan flops"

# The clock gates from synthesis come with SE tied low. On scan_en they pass
# every shift pulse, so that each gated register shifts, while the RTL and the
# netlist before this step keep their load enables in shift as well.
set gates 0
foreach gate [$block getInsts] {
  if {![string match clock_gate_* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set test_pin [$gate findITerm SE]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}
utl::info FLW 102 "$gates clock gates take scan_en on SE"
