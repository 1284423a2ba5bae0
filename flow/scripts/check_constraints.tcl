source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# names that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach warning [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $sdc_log] {
  lappend failures $warning
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# so a gate whose ENA is tied high leaves its registers untimed in every
# mode. This names the gate behind the unconstrained endpoints that it causes.
foreach gate [get_cells -quiet clock_gate_* -filter "ref_name =~ ICG*"] {
  set net [[[sta::sta_to_db_inst $gate] findITerm ENA] getNet]
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
      [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
    lappend failures "[get_full_name $gate]/ENA is tied high, and OpenSTA passes no clock to its registers"
  }
}

# unconstrained endpoints, inputs and outputs
# An endpoint bounded only by set_max_delay is constrained, and so is an input
# that has one. An input that reaches only a blocked multiplexer leg or nothing
# at all, such as scan_in before the chains are stitched, is not held to a delay.
proc unconstrained_from {port} {
  foreach end [find_timing_paths -from [get_ports $port] -unconstrained -group_path_count 100] {
    set pin [$end pin]
    if {![$end is_unconstrained]} {
      continue
    }
    if {[$pin is_top_level_port] ||
        [regexp {^(SDFH|ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay
set setup_log [utl::teeStringEnd]
set message ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    set items($message) {}
  } elseif {$message ne "" && [regexp {^  (\S+)$} $line -> item]} {
    lappend items($message) $item
  }
}

foreach message [array names items] {
  set offending {}
  foreach item $items($message) {
    if {[string match "*missing set_input_delay*" $message]} {
      set open [unconstrained_from $item]
    } elseif {[string match "*unconstrained endpoints*" $message]} {
      set open [expr {![llength [find_timing_paths -to [concat [get_ports -quiet $item] [get_pins -quiet $item]]]]}]
    } else {
      set open 1
    }
    if {$open} {
      lappend offending $item
    }
  }
  if {[llength $offending] || ![llength $items($message)]} {
    lappend failures "$message [lrange $offending 0 4]"
  }
}

# Whether a register's SE pin comes from scan_en through buffers alone.
proc se_on_scan_en {inst} {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL"} {
    return 0
  }
  set net [$enable getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
}

# shift crossings
# The shift constraints leave hold unchecked between the domains' registers
# because scan_en is high through shift. That holds only if every one of them
# is a scan flop whose SE comes from scan_en through buffers alone.
# Spare flops of the committed map are plain, and stand in the domains with
# their output open, so that they start no path at all.
if {[file tail $::env(CHECK_SDC)] eq "shift.sdc"} {
  set spare_flops {}
  set map [open flow/spares.tsv]
  foreach line [split [read $map] \n] {
    set fields [split $line \t]
    if {[lindex $fields 2] eq "flop"} {
      dict set spare_flops [lindex $fields 0] 1
    }
  }
  close $map
  if {![dict size $spare_flops]} {
    lappend failures "flow/spares.tsv lists no spare flop"
  }
  set checked 0
  set spares 0
  foreach root {u_occ_dev.u_shift_mux.u_mux/Y u_occ_bs.u_shift_mux.u_mux/Y u_pclk_mux.u_mux/Y} {
    foreach cell [shift_domain $root] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $spare_flops [$inst getName]]} {
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
          lappend failures "spare flop [$inst getName] drives a load"
        }
        incr spares
        continue
      }
      if {[$inst findITerm SE] eq "NULL"} {
        lappend failures "[$inst getName] is not a scan flop but is in the shift domain of $root"
        continue
      }
      if {![se_on_scan_en $inst]} {
        lappend failures "[$inst getName]/SE does not come from scan_en"
      }
      incr checked
    }
  }
  utl::info FLW 132 "$checked shift-domain registers have SE on scan_en, and $spares spare flops were checked for an open output"

  # clock gates on scan_en
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_gate_* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![se_on_scan_en $inst]} {
      lappend failures "[$inst getName]/SE does not come from scan_en"
    }
    incr gates
  }
  utl::info FLW 136 "$gates clock gates have SE on scan_en"
}

# The pins that a net drives, through buffers.
proc loads_through_buffers {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# loads of scan_en
# The test modes hold the select pins of each controller multiplexer at the
# mode's value of scan_en, and bound the paths from scan_en into the fast
# clocks as a crossing, since it meets them only at synchronisers or where a
# burst starts cycles later. That holds only if scan_en reaches, through
# buffers, nothing but the SE pins of scan flops and clock gates, B2 of both
# controller multiplexers, one inverter that drives both A2 pins, gates that
# drive only macro enables, and one gate into each controller's synchroniser.
if {[file tail $::env(CHECK_SDC)] in {shift.sdc capture.sdc}} {
  set muxes {u_occ_dev.u_shift_mux.u_mux u_occ_bs.u_shift_mux.u_mux}
  set found [dict create enables 0 scan_legs 0 fast_legs 0 macro_enables 0 synchronisers 0]
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      # a buffer left without a load after repair has no output net
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set input [[$pin getMTerm] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
          continue
        }

        # what the gate drives, through buffers
        set loads {}
        set macro_enables 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [loads_through_buffers [$output getNet]] {
            lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
            if {[string match fake* [[[$load getInst] getMaster] getName]] &&
                [[$load getMTerm] getName] in {ce_in we_in ren_in wen_in}} {
              incr macro_enables
            }
          }
        }

        if {$input eq "SE" && ([string match SDFH* $master] || ([string match clock_gate_* $name] && [string match ICG* $master]))} {
          dict incr found enables
        } elseif {$input eq "B2" && $name in $muxes} {
          dict incr found scan_legs
        } elseif {[string match INV* $master] && [lsort $loads] eq [lsort [lmap mux $muxes {string cat $mux /A2}]]} {
          dict incr found fast_legs 2
        } elseif {$macro_enables && $macro_enables == [llength $loads]} {
          dict incr found macro_enables $macro_enables
        } elseif {[llength $loads] == 1 && [regexp {^u_occ_(dev|bs)\.u_test_sync\.stage.*/D$} [lindex $loads 0]]} {
          dict incr found synchronisers
        } else {
          lappend failures "scan_en reaches $name/$input ($master), which is no scan enable, controller select, macro enable or synchroniser input"
        }
      }
    }
    set nets $next
  }
  foreach {kind words} {scan_legs "B2 pins" fast_legs "A2 pins through one inverter" synchronisers "synchroniser inputs"} {
    if {[dict get $found $kind] != 2} {
      lappend failures "scan_en reaches [dict get $found $kind] controller $words, not 2"
    }
  }
  utl::info FLW 137 "scan_en reaches [dict get $found enables] SE pins, [dict get $found macro_enables] macro enables and the controllers' selects and synchronisers"
}

# scan inputs in capture
# The capture constraints leave hold from scan_in into ck_bs unchecked
# because scan_in meets only chain heads at SI, which take D while scan_en is
# low. That holds only if every load of each scan_in port, through buffers,
# is the SI pin of a scan flop whose SE comes from scan_en.
if {[file tail $::env(CHECK_SDC)] eq "capture.sdc"} {
  set block [ord::get_db_block]
  set heads 0
  foreach port [$block getBTerms] {
    if {![string match {scan_in\[*} [$port getName]]} {
      continue
    }
    set nets [list [$port getNet]]
    set found 0
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach pin [$net getITerms] {
          if {![$pin isInputSignal]} {
            continue
          }
          set inst [$pin getInst]
          set master [[$inst getMaster] getName]
          if {[string match BUF* $master]} {
            lappend next [[$inst findITerm Y] getNet]
          } elseif {[[$pin getMTerm] getName] eq "SI" && [se_on_scan_en $inst]} {
            incr found
          } else {
            lappend failures "[$port getName] reaches [$inst getName]/[[$pin getMTerm] getName], which is not the SI pin of a scan flop with SE on scan_en"
          }
        }
      }
      set nets $next
    }
    if {!$found} {
      lappend failures "[$port getName] reaches no chain head"
    }
    incr heads $found
  }
  utl::info FLW 133 "$heads chain heads take scan_in at SI with SE on scan_en"
}

# The first scan flop behind a scan_in port, through buffers.
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
    }
    set net $next
  }
  return NULL
}

# The clock multiplexer above a register, through the tree's buffers and
# inverters and from GCLK to CLK of the clock gates from synthesis.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell getName] in {u_pclk_mux.u_mux u_occ_bs.u_shift_mux.u_mux u_occ_dev.u_shift_mux.u_mux}} {
      return [$cell getName]
    }
    if {[string match clock_gate_* [$cell getName]] && [string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# scan_in ports by chain clock
# func.sdc times each scan_in port against the clock of the chain that it
# heads, from its own list. That holds only if each listed port reaches a head
# below that clock's multiplexer and the list holds every port.
if {[info exists ::scan_in_clocks]} {
  set roots [dict create pclk u_pclk_mux.u_mux ck_bs u_occ_bs.u_shift_mux.u_mux ck_dev u_occ_dev.u_shift_mux.u_mux]
  set listed 0
  dict for {clock ports} $::scan_in_clocks {
    foreach port $ports {
      incr listed
      set head [chain_head $port]
      if {$head eq "NULL"} {
        lappend failures "$port reaches no chain head"
      } elseif {[clock_root $head] ne [dict get $roots $clock]} {
        lappend failures "$port heads [$head getName], clocked below [clock_root $head], but is timed against $clock"
      }
    }
  }
  set ports [llength [lsearch -all [lmap term [[ord::get_db_block] getBTerms] {$term getName}] {scan_in*}]]
  if {$listed != $ports} {
    lappend failures "the scan_in clock list holds $listed ports of $ports"
  }
  utl::info FLW 134 "$listed scan_in ports head chains on the clocks they are timed against"
}

# scan outputs in capture
# The capture constraints bound the fast domains' paths into scan_out by the
# scan_clk period. That holds only if each scan_out is driven through
# buffers by one AND gate whose inputs come from test_mode and from the QN
# pin of a scan flop.
if {[file tail $::env(CHECK_SDC)] eq "capture.sdc"} {
  set block [ord::get_db_block]
  set tails 0
  foreach port [$block getBTerms] {
    if {![string match {scan_out\[*} [$port getName]]} {
      continue
    }
    set net [$port getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
           [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set gate [expr {$net eq "NULL" || [$net getFirstOutput] eq "NULL" ? "NULL" : [[$net getFirstOutput] getInst]}]
    if {$gate eq "NULL" || ![string match AND2* [[$gate getMaster] getName]]} {
      lappend failures "[$port getName] is not driven by an AND gate through buffers"
      continue
    }
    set sources {}
    foreach input {A B} {
      set net [[$gate findITerm $input] getNet]
      while {$net ne "NULL" && ![llength [$net getBTerms]] && [set driver [$net getFirstOutput]] ne "NULL" &&
             [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        lappend sources [[lindex [$net getBTerms] 0] getName]
      } elseif {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" &&
                [[$driver getMTerm] getName] eq "QN" && [[$driver getInst] findITerm SI] ne "NULL"} {
        lappend sources flop
      } else {
        lappend sources other
      }
    }
    if {[lsort $sources] ne {flop test_mode}} {
      lappend failures "[$port getName] sees [join $sources { and }] at its gate, not a chain's last flop and test_mode"
      continue
    }
    incr tails
  }
  utl::info FLW 135 "$tails scan_out ports see only a chain's last flop and test_mode"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 130 "$::env(CHECK_SDC): [llength $failures] constraint checks failed"
}
utl::info FLW 131 "$::env(CHECK_SDC): constraint checks passed"
