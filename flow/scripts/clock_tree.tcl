# Clock nets are routed on M5 and above, so the tree is sized against M5
# wires and not the platform's average clock wire.
set_wire_rc -clock -layer M5

# At the fast corner, where hold is repaired, the clock wires take 15% more
# capacitance than M5's figure. Extraction read a data macro's 92 um clock
# feed 14% above it there (runs/signoff-6.rst), and a capture clock wire that
# reads slower than its estimate takes hold away, the more so the longer it
# is against its launch branch.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_resistance [est::layer_resistance $m5 fast]
set m5_capacitance [est::layer_capacitance $m5 fast]
est::set_layer_rc_cmd $m5 fast $m5_resistance [expr {$m5_capacitance * 1.15}]
set_wire_rc -clock -corner fast -layer M5
est::set_layer_rc_cmd $m5 fast $m5_resistance $m5_capacitance

set block [ord::get_db_block]
set db [ord::get_db]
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

# A buffer of the given master between a net and some of its loads, which
# move to a new net that the buffer drives. The buffer is placed at (x, y) on
# the site grid and legalised with the tree.
proc buffer_loads {net loads master name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 170 "$master is not in the kit"
  }
  set buffer [odb::dbInst_create $block $cell $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach pin $loads {
    $pin disconnect
    $pin connect $out
  }
  set x [expr {max([$core xMin], min(int($x), [$core xMax] - [$cell getWidth]))}]
  set y [expr {max([$core yMin], min(int($y), [$core yMax] - [$cell getHeight]))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $out
}

# The input pins of a net.
proc loads_of {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# The centre of a port's pin.
proc pin_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock controllers
# Each fast clock pin feeds its controller's burst gate, and the gate feeds
# the shift mux that drives the whole domain. Placement pulls the mux towards
# its sinks and repair then buffers the long wire from the gate, so those
# buffers are removed and both cells move to the pin with their SLVT twins.
# The controller's own flops and reset synchroniser run on the pin's port
# buffer and go beside it, which keeps the tree on the pin net to one level.
set root_nets {}
foreach {port domain} {ck_dev dev ck_bs bs} {
  set term [$block findBTerm $port]
  set gate [load_of [$term getNet] ICG*]
  if {$gate eq "NULL"} {
    utl::error FLW 150 "$port reaches no burst gate"
  }

  # Sign-off wants a buffer between every switching port and the logic, and
  # a tree between a clock pin and registers. A port buffer at the pin drives
  # the burst gate and the controller flops, which stay beside it.
  set pin_net [$term getNet]
  set pin_loads [loads_of $pin_net]

  set wire_buffers {}
  set net [[$gate findITerm GCLK] getNet]
  while {[set buffer [load_of $net BUF*]] ne "NULL"} {
    lappend wire_buffers [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
  }
  if {[llength $wire_buffers]} {
    remove_buffers {*}$wire_buffers
    utl::info FLW 154 "removed [llength $wire_buffers] buffers after the $port burst gate"
  }
  set mux [load_of [[$gate findITerm GCLK] getNet] AO22*]
  if {$mux eq "NULL"} {
    utl::error FLW 151 "the burst gate of $port drives no shift mux"
  }

  # The tree builder moves a clock mux to the centre of its sinks unless it
  # is fixed, and the gate would then drive that distance alone. The gate,
  # mux and root buffer take under 5 um and stay inside the core.
  set pin_box [$term getBBox]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set x [expr {min($x, [$core xMax] - 5 * [$block getDbUnitsPerMicron])}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + 2 * $row_height}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set orient [$row getOrient]
    }
  }
  set port_buffer_cell [$db findMaster BUFx6f_ASAP7_75t_SL]
  set port_x [expr {$x - [$port_buffer_cell getWidth]}]
  buffer_loads $pin_net $pin_loads BUFx6f_ASAP7_75t_SL "${port}_port_buffer" $port_x $y
  set port_buffer [$block findInst "${port}_port_buffer"]
  $port_buffer setOrient $orient
  $port_buffer setLocation $port_x $y
  $port_buffer setPlacementStatus FIRM
  utl::info FLW 171 "$port drives [llength $pin_loads] pins through ${port}_port_buffer"

  foreach inst [list $gate $mux] {
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]]
    if {$twin eq "NULL"} {
      utl::error FLW 152 "$master has no SLVT twin"
    }
    $inst swapMaster $twin
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    utl::info FLW 153 "[$inst getName] is [$twin getName] at the $port pin"
  }

  # The multiplexer has no strong drive, and the wire from the pin to the
  # centre of the domain is about 110 um, so a root buffer beside it drives
  # that wire and the tree starts at the buffer.
  set domain_net [[$mux findITerm Y] getNet]
  set root_net [odb::dbNet_create $block "${port}_root"]
  $root_net setSigType CLOCK
  [$mux findITerm Y] disconnect
  [$mux findITerm Y] connect $root_net
  set root_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] "${port}_root_buffer"]
  [$root_buffer findITerm A] connect $root_net
  [$root_buffer findITerm Y] connect $domain_net
  $root_buffer setOrient $orient
  $root_buffer setLocation $x $y
  $root_buffer setPlacementStatus FIRM
  lappend root_nets [$domain_net getName]

  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$core yMin] + 3 * $row_height}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "u_occ_${domain}*" [$inst getName]] || ![regexp {^S?DFF?H} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr moved
  }
  utl::info FLW 155 "$moved controller flops moved to the $port pin"
}

# scan_clk
# The test clock runs from the west edge to the pclk multiplexer near it and
# to the shift multiplexers of both controllers at the south edge, about 300
# um in all. It is held low in the functional mode that the flow times, so
# the repair leaves it alone: a chain of buffers no more than 60 um apart
# carries it, with a port buffer at the pin and a buffer at each multiplexer.
set scan_stops {}
foreach mux_name {u_pclk_mux.u_mux u_occ_dev.u_shift_mux.u_mux u_occ_bs.u_shift_mux.u_mux} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    utl::error FLW 172 "$mux_name is not in the design"
  }
  set pin [$mux findITerm B1]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "scan_clk"} {
    utl::error FLW 173 "$mux_name/B1 is not on scan_clk"
  }
  lassign [$mux getLocation] mx my
  lappend scan_stops [list $mx [expr {$my + $row_height}] $pin]
}
set net [[$block findBTerm scan_clk] getNet]
lassign [pin_centre scan_clk] px py
set stage 0
set net [buffer_loads $net {} BUFx6f_ASAP7_75t_SL scan_clk_buffer_$stage $px $py]
foreach stop $scan_stops {
  lassign $stop sx sy pin
  set span [expr {abs($sx - $px) + abs($sy - $py)}]
  set steps [expr {int(ceil($span / (60.0 * [$block getDbUnitsPerMicron])))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$px + ($sx - $px) * $step / $steps}]
    set y [expr {$py + ($sy - $py) * $step / $steps}]
    set loads {}
    if {$step == $steps} {
      set loads [list $pin]
    }
    incr stage
    set net [buffer_loads $net $loads BUFx6f_ASAP7_75t_SL scan_clk_buffer_$stage $x $y]
  }
  lassign [list $sx $sy] px py
}
utl::info FLW 174 "scan_clk reaches its three multiplexers through [expr {$stage + 1}] buffers"

# test_occ_sel is held by case analysis in every mode, so the flow's port
# buffering skips it; it gets a buffer at its pin like the other inputs.
set net [[$block findBTerm test_occ_sel] getNet]
lassign [pin_centre test_occ_sel] px py
buffer_loads $net [loads_of $net] BUFx4_ASAP7_75t_L test_occ_sel_port_buffer $px $py

# The chains reach the scan inputs after the flow has buffered its ports, so
# each scan input gets its buffer at the pin here. Without one, scan_in[26]
# drove 27.9 fF of wire to a repeater, which its timing model holds only for
# the budgets' driver (runs/views-drive.rst).
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
    continue
  }
  set net [$term getNet]
  lassign [pin_centre [$term getName]] px py
  buffer_loads $net [loads_of $net] BUFx4_ASAP7_75t_L scan_in_${chain}_port_buffer $px $py
}

# macro clock pins
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers that drive them. Each macro's clock pins are taken off
# the clock net here and driven by a buffer of its own at the pins, whose
# input is a sink of the register tree like a gate copy's. The buffer keeps
# the pins' 25 fF and their wire off the tree. Fed instead from nets of the
# built tree, up to four levels above a leaf, the macro buffers loaded those
# nets after the tree was balanced, and the registers below them came 20 to
# 30 ps later (trial11, trial15).
set ::macro_clock_pins {}
set macro_buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set buffer NULL
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$pin getNet]
    lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    if {$buffer eq "NULL"} {
      set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_buffers]
      set output [odb::dbNet_create $block clkbuf_macro_${macro_buffers}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set box [$pin getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr macro_buffers
    }
    $pin disconnect
    $pin connect $output
  }
}
utl::info FLW 156 "[llength $::macro_clock_pins] macro clock pins behind $macro_buffers buffers, which are sinks of the tree"

# clock gates
# The tree builder balances only the nets it is given and does not look
# through a gate. Gates hung high in the tree to make up for trees of their
# own slowed the trunk for every register, and one copy of a gate a leaf of
# an ungated tree took 3,579 copies (runs/clock-gates.rst). Each gate's
# registers are therefore split here into clusters of at most 24 within
# 40 um, and each cluster gets a copy of the gate beside it, which drives it
# directly. ICGx1 copies of 5 to 9 registers took 24 to 84 ps (trial6), so
# the copies start at ICGx2 to ICGx5 by their load, within the load limits of
# clock_tree_repair.tcl. The copies are the tree's sinks, beside
# the ungated registers' buffer pairs below. The first copy keeps the gate's
# name; each takes the nets of the gate's enable and test pin, so that the
# test pins stay on the buffered scan_en tree that placement built.
proc cluster_box {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member name x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
# The stage sits at its registers' centroid, so a register far from the rest
# gets a long wire of its own. In the routed trial22 the clock pins with the
# most slew (152 and 95 ps at TT) and the latest arrival lay 31 and 40 um from
# their stage; 18 of its 993 stages reached past 24 um from their registers'
# centroid (runs/clock-gates.rst). No register now lies more than 24 um from
# its cluster's centroid.
proc cluster_centroid {members} {
  set x 0
  set y 0
  foreach member $members {
    lassign $member name mx my
    set x [expr {$x + $mx}]
    set y [expr {$y + $my}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
proc cluster_reach {members} {
  lassign [cluster_centroid $members] x y
  set reach 0
  foreach member $members {
    lassign $member name mx my
    set reach [expr {max($reach, abs($mx - $x) + abs($my - $y))}]
  }
  return $reach
}
proc split_cluster {members} {
  lassign [cluster_box $members] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set limit [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set reach [expr {24 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $members] <= 24 && $width + $height <= $limit && ([llength $members] == 1 || [cluster_reach $members] <= $reach)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] [split_cluster [lrange $sorted $half end]]]
}

# The halving leaves a few clusters of two to six registers at the edges of a
# gate's group. Their copies, at the smallest size, clocked their registers
# 40 ps before the domain's mean (trial16, trial17), more than any sizing can
# take back. Each such cluster joins the nearest cluster of the same gate
# where the two together keep to 28 registers within 48 um, none of them
# more than 24 um from their centroid.
proc merge_small {clusters} {
  set limit [expr {48 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set reach [expr {24 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set merged 1
  while {$merged} {
    set merged 0
    set order [lsort -integer -index 1 [lmap cluster $clusters {list $cluster [llength $cluster]}]]
    foreach entry $order {
      lassign $entry small size
      if {$size > 6} {
        break
      }
      set index [lsearch -exact $clusters $small]
      lassign [cluster_box $small] x0 y0 x1 y1
      set best -1
      set best_distance 0
      for {set other 0} {$other < [llength $clusters]} {incr other} {
        if {$other == $index} {
          continue
        }
        set together [concat $small [lindex $clusters $other]]
        lassign [cluster_box $together] u0 v0 u1 v1
        if {[llength $together] > 28 || ($u1 - $u0) + ($v1 - $v0) > $limit || [cluster_reach $together] > $reach} {
          continue
        }
        lassign [cluster_box [lindex $clusters $other]] o0 p0 o1 p1
        set distance [expr {abs(($x0 + $x1) - ($o0 + $o1)) + abs(($y0 + $y1) - ($p0 + $p1))}]
        if {$best < 0 || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best >= 0} {
        set together [concat [lindex $clusters $best] $small]
        set clusters [lreplace $clusters $best $best $together]
        set clusters [lreplace $clusters $index $index]
        set merged 1
        break
      }
    }
  }
  return $clusters
}

set ::gate_copies {}
set gated_registers 0
set enable_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set enable_buffers 0
foreach inst [$block getInsts] {
  if {![string match clock_gate_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]
      || [string match *_copy_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set enable [[$inst findITerm ENA] getNet]
  set test_enable [[$inst findITerm SE] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  set members {}
  foreach pin [$gated getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set register [$pin getInst]
    if {![regexp {^S?DFF?H} [[$register getMaster] getName]]} {
      utl::error FLW 175 "[$inst getName] drives [$register getName], which is not a register"
    }
    lassign [$register getLocation] x y
    lappend members [list $register $x $y]
    $pin disconnect
  }
  [$inst findITerm GCLK] disconnect
  odb::dbNet_destroy $gated
  incr gated_registers [llength $members]

  set part 0
  set copies {}
  foreach cluster [merge_small [split_cluster $members]] {
    set count [llength $cluster]
    set master [$db findMaster ICGx[expr {$count <= 12 ? 2 : ($count <= 20 ? 3 : ($count <= 26 ? 4 : 5))}]_ASAP7_75t_SL]
    if {$part == 0} {
      set copy $inst
      $copy swapMaster $master
    } else {
      set copy [odb::dbInst_create $block $master [$inst getName]_copy_$part]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm CLK] connect $clock
      [$copy findITerm SE] connect $test_enable
    }
    set net [odb::dbNet_create $block [$copy getName]_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach member $cluster {
      lassign $member register rx ry
      [$register findITerm CLK] connect $net
      set x [expr {$x + $rx}]
      set y [expr {$y + $ry}]
    }
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    lappend ::gate_copies [$copy getName]
    lappend copies $copy
    incr part
  }
  # The copies' enable pins are spread over the gate's registers. Driven by
  # the enable's own gate, a NOR2x1 reached the 16 copies of the fill FIFO's
  # entry 5 with 276 ps of slew at SS, which took 75 ps of setup at the copies
  # and left -12 ps after the repair (trial13). Where there are four copies
  # or more, a buffer at their centre drives them, and the enable's gate
  # drives only the buffer.
  if {[llength $copies] >= 4} {
    set x 0
    set y 0
    set buffer [odb::dbInst_create $block $enable_master [$inst getName]_enable]
    set fanout [odb::dbNet_create $block [$inst getName]_enable_net]
    foreach copy $copies {
      set pin [$copy findITerm ENA]
      $pin disconnect
      $pin connect $fanout
      lassign [$copy getLocation] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $fanout
    $buffer setLocation [expr {$x / [llength $copies]}] [expr {$y / [llength $copies]}]
    $buffer setPlacementStatus PLACED
    incr enable_buffers
  }
}
utl::info FLW 178 "$enable_buffers gate enables of four copies or more behind a buffer"
utl::info FLW 176 [format "%d clock gate copies for %d registers" [llength $::gate_copies] $gated_registers]

# ungated registers
# A gate copy takes about 55 ps at SS before its registers, and lifting it a
# level in place of a leaf buffer overloaded the parents (trial5). The
# ungated registers get the same stage instead: their clusters, made as the
# gates' are, each hang behind two buffers in series, so that the tree
# balances copies and buffers, and the registers behind both come together.
set domain_nets [concat $root_nets [list [[[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet] getName]]]
set stage_master [$db findMaster BUFx4_ASAP7_75t_SL]
set staged 0
set groups 0
foreach net_name $domain_nets {
  set net [$block findNet $net_name]
  set members {}
  foreach pin [$net getITerms] {
    set register [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^S?DFF?H} [[$register getMaster] getName]]} {
      lassign [$register getLocation] x y
      lappend members [list $register $x $y]
    }
  }
  foreach cluster [merge_small [split_cluster $members]] {
    lassign [cluster_centroid $cluster] x y
    set feed $net
    # The second buffer drives the cluster: a size whose load limit in
    # clock_tree_repair.tcl covers it.
    set count [llength $cluster]
    set last_master [$db findMaster [expr {$count <= 16 ? "BUFx4" : ($count <= 24 ? "BUFx6f" : "BUFx8")}]_ASAP7_75t_SL]
    foreach stage {0 1} {
      set buffer [odb::dbInst_create $block [expr {$stage ? $last_master : $stage_master}] register_clock_${groups}_$stage]
      set output [odb::dbNet_create $block register_clock_${groups}_${stage}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    foreach member $cluster {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $feed
    }
    incr staged [llength $cluster]
    incr groups
  }
}
utl::info FLW 177 "$staged ungated registers in $groups clusters, each behind two buffers"

# tree roots
# Only the nets after the clock muxes get a tree. The pin nets reach the burst
# gate and the controller flops beside it, and a tree there would be balanced
# against the whole domain with delay buffers, which clocks the controller
# flops some 400 ps after the gate they drive.
set pclk_mux [$block findInst u_pclk_mux.u_mux]
if {$pclk_mux eq "NULL"} {
  utl::error FLW 157 "u_pclk_mux.u_mux is not in the design"
}
lappend root_nets [[[$pclk_mux findITerm Y] getNet] getName]
# Leaf clusters are sized by the sink buffer's load limit. With the builder's
# own choice (BUFx8) ck_dev's 13,530 sinks made 1,487 clusters of about nine
# and an H-tree eight buffers deep, and half the registers came later than
# 340 ps. BUFx16f leaves of up to 30 sinks within 60 um made 452 clusters, a
# third of the clock buffers, and 20 ps less mean insertion (run cts-7).
# With the gates, the sinks are gate copies, buffer pairs and macro buffers,
# whose clock pins take more than a register's, and leaves of 32 such sinks
# within 60 um gave them up to 78 ps of slew at TT with placement parasitics
# (trial18), against sign-off's 60 ps. The leaves take at most 20 within 45 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $root_nets \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 45]
utl::info FLW 158 "clock trees on [join $root_nets {, }]"
