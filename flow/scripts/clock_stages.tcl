# Procedures on the clock tree's stages, shared by the tree step
# (clock_tree_repair.tcl).

# The driver of a net and the input net of that driver, or NULL at a port.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

# clock gates
# Each gate copy and each pair of register buffers was a sink of the tree.
# The tree leaves its sinks some 50 ps apart and the copies' own delays
# differ with their load (trial6), so each copy and each pair's second buffer
# is sized in three rounds: a step stronger where its registers' mean arrival
# at the slow corner lies over 8 ps after their domain's mean, a step weaker
# where it lies over 8 ps before. The registers are then compared.
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc stage_registers_mean {stage pin} {
  set arrivals {}
  foreach load [[[$stage findITerm $pin] getNet] getITerms] {
    # registers only: a macro's clock buffer can hang on a stage's net
    if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
      set at [::clock_arrival::at_vertex [lindex [[get_pins [[$load getInst] getName]/CLK] vertices] 0] rise]
      dict for {clock corners} $at {
        if {[dict exists $corners slow]} {
          lappend arrivals [dict get $corners slow]
        }
      }
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 183 "[$stage getName] drives no clocked register"
  }
  return [list $clock [mean_of $arrivals]]
}

# The ends of both lists bound the balance: in trial16 the earliest ck_dev
# registers sat behind ICGx2 copies of two to six registers, 40 ps before the
# mean, and the latest behind BUFx8 pairs of 18 at the west edge, 35 ps after
# it; BUFx12f and BUFx16f serve the pairs. Each size serves at most the
# number of registers after it, so that the registers' clock pins keep under
# sign-off's 60 ps of slew at TT: ICGx2 copies of 17 to 25 registers gave
# them 55 to 73 ps with placement parasitics, and an ICGx1 copy of eight
# spread ones 79 ps (trial18, trial19). Sign-off's 17 register clock pins over
# 60 ps in so-trial25, 61 to 65 ps, all lay behind five ICGx1 copies of two
# to four registers, so ICGx1 serves one at most.
set stage_sizes {
  ICG {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  BUF {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
}
set stage_loads {
  ICG {1 12 20 26 99}
  BUF {8 12 16 24 99 99 99}
}
# the stages as {instance output kind}
proc clock_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_gate_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend stages [list $inst GCLK ICG]
    } elseif {[regexp {^register_clock_\d+_1$} [$inst getName]]} {
      lappend stages [list $inst Y BUF]
    }
  }
  return $stages
}

# The target of each domain is its stages' mean as the first call finds
# them, held through every round and call after: against a mean taken afresh
# each round, the stronger steps, which no load limit stops, pulled the mean
# earlier each round and left the stages at their strongest size later and
# later (trial20).
# {clock mean clock mean ...} of the stages, in their order, on the tree as it
# stands
proc stage_means {stages} {
  estimate_parasitics -placement
  report_worst_slack -max
  set means {}
  foreach entry $stages {
    lassign $entry stage pin kind
    lappend means {*}[stage_registers_mean $stage $pin]
  }
  return $means
}

proc size_stages {stages stage_sizes stage_loads pass} {
  for {set round 0} {$round < 3} {incr round} {
    set means [stage_means $stages]
    if {![info exists ::stage_targets]} {
      set domain {}
      foreach {clock mean} $means {
        dict lappend domain $clock $mean
      }
      set ::stage_targets {}
      dict for {clock values} $domain {
        dict set ::stage_targets $clock [mean_of $values]
      }
    }
    set faster 0
    set slower 0
    foreach entry $stages {clock mean} $means {
      lassign $entry stage pin kind
      set sizes [dict get $stage_sizes $kind]
      set index [lsearch $sizes [[$stage getMaster] getName]]
      set late [expr {$mean - [dict get $::stage_targets $clock]}]
      if {$late > 8e-12 && $index >= 0 && $index < [llength $sizes] - 1} {
        $stage swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr faster
      } elseif {$late < -8e-12 && $index > 0
                && [llength [[[$stage findITerm $pin] getNet] getITerms]] - 1 <= [lindex [dict get $stage_loads $kind] [expr {$index - 1}]]} {
        $stage swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
        incr slower
      }
    }
    utl::info FLW 184 "$pass, round $round: [llength $stages] clock stages, $faster made stronger, $slower weaker"
  }
}

# Stages that their sizes leave more than 12 ps from the domain's target
# move by a whole buffer: a pair at BUFx8 or stronger that is still late
# loses its first buffer, and a copy at its weakest size for its load that is
# still early takes a BUFx2 ahead of its clock pin. The sizes then take up
# the rest, in two passes. In trial19 the sizes left the latest pairs, at the
# west edge, 35 ps after the mean and copies of ten registers 36 ps before
# it; with one pass and only pairs at BUFx16f, a pair that reached BUFx16f
# after the pass stayed 45 ps late (trial21).
set ::delay_buffers 0
proc shift_stages {stages stage_sizes stage_loads} {
  set block [ord::get_db_block]
  set means [stage_means $stages]
  set bypassed 0
  set delayed 0
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  foreach entry $stages {clock mean} $means {
    lassign $entry stage pin kind
    set sizes [dict get $stage_sizes $kind]
    set index [lsearch $sizes [[$stage getMaster] getName]]
    set late [expr {$mean - [dict get $::stage_targets $clock]}]
    set loads [expr {[llength [[[$stage findITerm $pin] getNet] getITerms]] - 1}]
    if {$kind eq "BUF" && $index >= [llength $sizes] - 3 && $late > 12e-12} {
      set first [$block findInst [regsub {_1$} [$stage getName] _0]]
      if {$first eq "NULL"} {
        continue
      }
      set feed [[$first findITerm A] getNet]
      set middle [[$first findITerm Y] getNet]
      [$stage findITerm A] disconnect
      [$stage findITerm A] connect $feed
      odb::dbInst_destroy $first
      odb::dbNet_destroy $middle
      incr bypassed
    } elseif {$kind eq "ICG" && $late < -12e-12
              && ($index == 0 || $loads > [lindex [dict get $stage_loads $kind] [expr {$index - 1}]])} {
      set clock [[$stage findITerm CLK] getNet]
      # a later session counts on from the buffers that exist
      while {[$block findInst clkbuf_delay_[incr ::delay_buffers]] ne "NULL"} {}
      set name clkbuf_delay_$::delay_buffers
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $clock
      [$buffer findITerm Y] connect $net
      [$stage findITerm CLK] disconnect
      [$stage findITerm CLK] connect $net
      lassign [$stage getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr delayed
    }
  }
  utl::info FLW 185 "$bypassed buffer pairs late by over 12 ps lost their first buffer, $delayed gate copies early by over 12 ps took a delay buffer"
}

# The registers' arrivals at SS by domain: behind a gate, without one, and
# the spare flops, which the range counts as make report-clocks does.
proc report_stages {when} {
  set block [ord::get_db_block]
  set gated {}
  set ungated {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^S?DFF?H} [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    dict for {clock corners} $arrivals {
      if {![dict exists $corners slow]} {
        continue
      }
      if {[string match spare_* [$inst getName]]} {
        dict lappend spares $clock [dict get $corners slow]
      } elseif {$driver ne "NULL" && [string match clock_gate_* [$driver getName]]} {
        dict lappend gated $clock [dict get $corners slow]
      } else {
        dict lappend ungated $clock [dict get $corners slow]
      }
    }
  }
  dict for {clock arrivals} $gated {
    set free [expr {[dict exists $ungated $clock] ? [dict get $ungated $clock] : {}}]
    set spare [expr {[dict exists $spares $clock] ? [dict get $spares $clock] : {}}]
    set all [concat $arrivals $free $spare]
    utl::info FLW 182 [format "%s, %s at SS: %d gated registers %.1f ps mean, %d ungated %.1f ps, %d spare, all %.1f to %.1f ps" \
      $when $clock [llength $arrivals] [expr {[mean_of $arrivals] * 1e12}] \
      [llength $free] [expr {[llength $free] ? [mean_of $free] * 1e12 : 0}] [llength $spare] \
      [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}]]
  }
}
