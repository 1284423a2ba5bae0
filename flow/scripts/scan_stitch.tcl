# Chains are built per clock domain, so that no chain crosses one, from the
# scan flops behind each domain's clock controller or test clock multiplexer.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]

# The driver at the root of a clock net, through buffers, inverters and the
# clock gates from synthesis.
# Roots are kept per net, because a clock net has thousands of pins.
proc clock_root {net} {
  global clock_roots
  set first [$net getName]
  if {[info exists clock_roots($first)]} {
    return $clock_roots($first)
  }
  set clock_roots($first) [find_clock_root $net]
  return $clock_roots($first)
}

proc find_clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {[string match clock_gate_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

# The clock gate in front of a register, or the empty name for one without.
proc clock_group {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clock_gate_* [[$driver getInst] getName]] &&
      [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

# position along the bands, west to east and back
proc band_key {x y} {
  set row [expr {$y / $::stitch_band}]
  if {$row % 2} {
    set x [expr {$::stitch_width - $x}]
  }
  return [expr {$row * $::stitch_width + $x}]
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[regexp {^(u_occ_dev|u_occ_bs)\.u_shift_mux|^u_pclk_mux} $root]} {
    dict lappend domains $root $inst
  }
}

# chains per domain
# Each domain gets chains in proportion to its flops, at least one, and the
# largest domain takes the rounding.
set total 0
set sizes {}
dict for {root flops} $domains {
  incr total [llength $flops]
  lappend sizes [list $root [llength $flops]]
}
set counts [dict create]
set given 0
foreach entry [lsort -integer -index 1 $sizes] {
  lassign $entry root size
  set count [expr {max(1, int(round(double($size) * $chain_count / $total)))}]
  dict set counts $root $count
  incr given $count
}
dict incr counts $root [expr {$chain_count - $given}]

set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode [[$block findBTerm test_mode] getNet]
set ::stitch_band [expr {10 * [$block getDbUnitsPerMicron]}]
set ::stitch_width [[$block getDieArea] dx]
set chain 0
dict for {root count} $counts {

  # The die is walked in bands of 10 um, west to east and back, so that
  # neighbours in a chain are neighbours on the die. The registers behind one
  # clock gate are walked together, gate after gate in the order of their
  # centres, because the tree step gives each gate's registers their own
  # clock stage: walked across gates, neighbours sat behind different stages
  # and 3,885 SI pins needed hold buffers (trial6).
  set groups {}
  foreach inst [dict get $domains $root] {
    dict lappend groups [clock_group [[$inst findITerm CLK] getNet]] $inst
  }
  set ordered {}
  dict for {group members} $groups {
    set x 0
    set y 0
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      lappend keyed [list [band_key $ix $iy] $inst]
    }
    set centre [band_key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    lappend ordered [list $centre [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]]
  }
  set flops [concat {*}[lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]]

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $flops] / $count}]
    set last [expr {($part + 1) * [llength $flops] / $count - 1}]
    set members [lrange $flops $first $last]

    # A chain must not end on the first stage of a synchroniser, whose
    # capture in shift would be timed across domains. Synchroniser flops are
    # not told apart by stage, so the last flop that is none of them goes last.
    set tail [llength $members]
    while {$tail > 0 && [regexp {\.(stage\[|first\M)} [[lindex $members [expr {$tail - 1}]] getName]]} {
      incr tail -1
    }
    if {$tail == 0} {
      utl::error FLW 141 "chain $chain holds only synchroniser flops"
    }
    if {$tail < [llength $members]} {
      set last [lindex $members [expr {$tail - 1}]]
      set members [concat [lreplace $members [expr {$tail - 1}] [expr {$tail - 1}]] [list $last]]
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $previous
    }
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # scan_out holds 0 outside the test modes, so its tie cell gives way to a
    # gate on test_mode
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach pin [$out_net getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED

    utl::info FLW 140 "chain $chain: [llength $members] flops on $root"
    incr chain
  }
}

global_connect
