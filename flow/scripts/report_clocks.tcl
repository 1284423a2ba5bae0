set odb $::env(CHECK_ODB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_PS)] ? $::env(CLOCK_INSERTION_PS) : 350}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 80}]

# sessions
# Each corner and mode is timed in an openroad session of its own, because
# latencies mix when several corners are loaded and a mode's case analysis
# can't be taken back. The sessions are started four at a time, one thread each.
if {![info exists ::env(CLOCK_MODE)]} {
  set failed 0
  foreach input [list $odb $spef] {
    if {$input ne "" && ![file exists $input]} {
      puts "CLOCKS missing input $input"
      set failed 1
    }
  }
  if {$failed} {
    puts FAIL
    exit 1
  }
  set out $::env(OWN_OUT)
  file mkdir $out

  set sessions {}
  foreach corner {slow typical fast} {
    foreach mode {func shift capture} {
      lappend sessions [list $mode $corner]
    }
  }
  set running {}
  while {[llength $sessions] || [llength $running]} {
    while {[llength $sessions] && [llength $running] < 4} {
      lassign [lindex $sessions 0] mode corner
      set sessions [lrange $sessions 1 end]
      set log $out/clocks_${mode}_$corner.log
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set channel [open "|[info nameofexecutable] -exit -no_init -no_splash -threads 1 [info script] >& $log" w]
      lappend running [list $channel $mode $corner $log]
    }
    lassign [lindex $running 0] channel mode corner log
    set running [lrange $running 1 end]
    set status [catch {close $channel} message]

    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    set verdict ""
    foreach line $lines {
      if {[regexp {^(CONTROLLER|REGISTERS|GATED|MACROS) } $line]} {
        puts $line
      } elseif {[regexp "^SESSION $mode $corner (PASS|FAIL)$" $line -> verdict]} {
      } elseif {[regexp {^\[ERROR|^Error|^SESSION} $line]} {
        puts "CLOCKS $mode $corner tool error: $line"
        set failed 1
      }
    }
    if {$verdict eq ""} {
      puts "CLOCKS $mode $corner session stopped without a verdict ([lindex [split $message \n] 0]), see $log"
      set failed 1
    } elseif {$verdict ne "PASS" || $status} {
      puts "CLOCKS $mode $corner failed, see $log"
      set failed 1
    }
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
  exit $failed
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set failed 0

# one corner
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $odb

if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift the registers behind the clock gates from synthesis would have no
# clock. Their SE pins are held at 0 instead, with ENA left free. The rising
# edge then takes the unconditional CLK to GCLK arc, the only rise arc of the
# cell, so that insertion and skew are those of a gate held open by SE.
if {$mode eq "shift"} {
  foreach gate [get_cells -quiet clock_gate_* -filter "ref_name =~ ICG*"] {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [expr {[string match clock_gate_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]}]
}

# The source of a net through buffers and inverters: a port name, an
# instance output as INST/PIN, or NULL.
proc source_of {net} {
  while {1} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL"} {
      return NULL
    }
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock controllers
# Each fast pin must reach its burst gate, the gate one input of the shift
# mux and scan_clk the other, all through buffers alone.
set roots {}
foreach {domain port} {ck_dev ck_dev ck_bs ck_bs} {
  set prefix [string map {ck_ u_occ_} $domain]
  set gate NULL
  set mux NULL
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
    } elseif {[string match AO22* $master]} {
      set mux $inst
    }
  }
  if {$gate eq "NULL" || $mux eq "NULL"} {
    puts "CONTROLLER $mode $corner $domain burst gate or shift mux not found FAIL"
    set failed 1
    continue
  }

  set legs {}
  foreach pin [$mux getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend legs [source_of [$pin getNet]]
    }
  }
  set gate_source [source_of [[$gate findITerm CLK] getNet]]
  set gate_output [$gate getName]/GCLK
  set verdict PASS
  if {$gate_source ne $port || $gate_output ni $legs || "scan_clk" ni $legs} {
    set verdict FAIL
    set failed 1
  }
  lassign [centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] port_x port_y
  lassign [centre [$gate getBBox]] gate_x gate_y
  lassign [centre [$mux getBBox]] mux_x mux_y
  set gate_distance [expr {(abs($gate_x - $port_x) + abs($gate_y - $port_y)) / double($units)}]
  set mux_distance [expr {(abs($mux_x - $gate_x) + abs($mux_y - $gate_y)) / double($units)}]
  puts [format "CONTROLLER %s %s %s gate %s from %s, %.1f um from the pin, mux %s %.1f um from the gate, scan leg %s %s" \
    $mode $corner $domain [[$gate getMaster] getName] $gate_source $gate_distance [[$mux getMaster] getName] $mux_distance \
    [expr {"scan_clk" in $legs ? "scan_clk" : "missing"}] $verdict]
  dict set roots $domain $mux
}
foreach inst [$block getInsts] {
  if {[string match u_pclk_mux.* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
    dict set roots pclk $inst
  }
}

# domain trees
# Every pin below a root through buffers, inverters and the clock gates from
# synthesis is a sink of that domain. A gate is crossed from CLK to GCLK only,
# and the pins below one are marked as gated.
set domain_of {}
set gated {}
dict for {domain root} $roots {
  set nets {}
  foreach pin [$root getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [list [$pin getNet] 0]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net below_gate
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set through_gate [expr {[is_clock_gate $inst] && [[$pin getMTerm] getName] eq "CLK"}]
        if {![is_buffer $inst] && !$through_gate} {
          set name [$inst getName]/[[$pin getMTerm] getName]
          dict set domain_of $name $domain
          if {$below_gate} {
            dict set gated $name 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$below_gate || $through_gate}]]
          }
        }
      }
    }
    set nets $next
  }
}

# register arrivals
# The controllers' own flops and reset synchronisers run on the raw pin and
# are no sinks of the tree.
set expected [dict get {
  func {ck_dev ck_dev ck_bs ck_bs pclk pclk}
  capture {ck_dev ck_dev ck_bs ck_bs pclk scan_clk}
  shift {ck_dev scan_clk ck_bs scan_clk pclk scan_clk}
} $mode]
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set times {}
set gated_times {}
set free_times {}
set outside {}
set seen {}
set register_time {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[regexp {^u_occ_(dev|bs)(_reset)?\.} $name]} {
      continue
    }
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    if {![dict exists $domain_of $name]} {
      if {$clock in {ck_dev ck_bs}} {
        dict lappend outside $clock $name
      }
      continue
    }
    set domain [dict get $domain_of $name]
    if {[dict get $expected $domain] eq $clock} {
      dict lappend times $domain $time
      dict set seen $name 1
      dict set register_time [$iterm getInst] $time
      if {[dict exists $gated $name]} {
        dict lappend gated_times $domain $time
      } else {
        dict lappend free_times $domain $time
      }
    }
  }
}

# registers on no tree
# A register that no root reaches, such as one whose clock pin was cut from
# its gate, has no arrival and would drop out of the figures unseen.
set registers 0
set off_tree {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [regexp {^u_occ_(dev|bs)(_reset)?\.} [$inst getName]]} {
    continue
  }
  incr registers
  if {![dict exists $domain_of [$inst getName]/CLK]} {
    lappend off_tree [$inst getName]
  }
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# register sinks
set register_means {}
foreach domain {ck_dev ck_bs pclk} {
  set clock [dict get $expected $domain]
  set held [expr {$mode ne "shift" && $domain ne "pclk"}]
  set unclocked 0
  dict for {name sink_domain} $domain_of {
    if {$sink_domain eq $domain && ![dict exists $seen $name] && ![regexp {/(clk|wclk|rclk)$} $name]} {
      if {!$unclocked} {
        puts "first unclocked sink: $name"
      }
      incr unclocked
    }
  }
  set bypass [expr {[dict exists $outside $clock] && $clock eq $domain ? [llength [dict get $outside $clock]] : 0}]
  if {$bypass} {
    puts "first sink outside the controller: [lindex [dict get $outside $clock] 0]"
  }

  if {![dict exists $times $domain]} {
    puts "REGISTERS $mode $corner $domain $clock no register reached FAIL"
    set failed 1
    continue
  }
  lassign [summary [dict get $times $domain]] low mean high skew
  dict set register_means $domain $mean
  if {$unclocked || $bypass} {
    set verdict FAIL
  } elseif {!$held} {
    set verdict "not held to the limits"
  } elseif {$high <= $insertion_limit && $skew <= $skew_limit} {
    set verdict "within $insertion_limit and $skew_limit ps PASS"
  } else {
    set verdict "limits $insertion_limit and $skew_limit ps FAIL"
  }
  if {[string match *FAIL $verdict]} {
    set failed 1
  }
  puts [format "REGISTERS %s %s %s %s sinks %d, %d outside the controller, %d unclocked, insertion min %.1f mean %.1f max %.1f skew %.1f ps, %s" \
    $mode $corner $domain $clock [llength [dict get $times $domain]] $bypass $unclocked $low $mean $high $skew $verdict]
}

# gated registers
set counts {}
set gated_total 0
foreach domain {ck_dev ck_bs pclk} {
  set count [expr {[dict exists $gated_times $domain] ? [llength [dict get $gated_times $domain]] : 0}]
  set sinks [expr {[dict exists $times $domain] ? [llength [dict get $times $domain]] : 0}]
  set means ""
  if {$count && $count < $sinks} {
    set means [format " (mean %.1f ps gated, %.1f ps ungated)" \
      [lindex [summary [dict get $gated_times $domain]] 1] [lindex [summary [dict get $free_times $domain]] 1]]
  }
  lappend counts "$domain $count of $sinks$means"
  incr gated_total $count
}
if {[llength $off_tree]} {
  puts "first register on no tree: [lindex $off_tree 0]"
  set failed 1
}
puts "GATED $mode $corner gated registers: $gated_total of $registers, [join $counts {, }], [llength $off_tree] on no tree [expr {[llength $off_tree] ? "FAIL" : "PASS"}]"

# macro clock pins
# The macros join the ck_dev tree ahead of their channel registers on
# purpose, so only their insertion is held to the limit. Each pin is compared
# with the registers that drive its macro's inputs through buffers alone.
set macro_times {}
set macro_offsets {}
set macro_pins 0
set misplaced 0
set macro_cells {}
foreach master [::clock_arrival::macros] {
  lappend macro_cells {*}[get_cells * -filter "ref_name == $master"]
}
foreach cell $macro_cells {
  set inst [sta::sta_to_db_inst $cell]
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set source [source_of [$iterm getNet]]
      set driver [$block findInst [file dirname $source]]
      if {$driver ne "NULL" && [dict exists $register_time $driver]} {
        dict set drivers $driver [dict get $register_time $driver]
      }
    }
  }

  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {![regexp {/(clk|wclk|rclk)$} $name]} {
      continue
    }
    incr macro_pins
    set clock [dict get $expected ck_dev]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $domain_of $name] || [dict get $domain_of $name] ne "ck_dev" || ![dict exists $at $clock]} {
      puts "macro pin $name is not on the ck_dev tree or has no $clock arrival"
      incr misplaced
      continue
    }
    set time [expr {[lindex [dict values [dict get $at $clock]] 0] * 1e12}]
    lappend macro_times $time
    if {[dict size $drivers]} {
      set offset [expr {$time - [lindex [summary [dict values $drivers]] 1]}]
      lappend macro_offsets $offset
      puts [format "macro pin %s %s arrival %.1f ps, %+.1f ps from its %d input registers" $name $clock $time $offset [dict size $drivers]]
    } else {
      puts [format "macro pin %s %s arrival %.1f ps, no input register found" $name $clock $time]
    }
  }
}
set clock [dict get $expected ck_dev]
if {$macro_pins != 12 || $misplaced || ![dict exists $register_means ck_dev]} {
  puts "MACROS $mode $corner ck_dev $clock pins $macro_pins of 12, $misplaced not on the ck_dev tree FAIL"
  set failed 1
} else {
  lassign [summary $macro_times] low mean high skew
  if {$mode eq "shift"} {
    set verdict "not held to the limit"
  } elseif {$high <= $insertion_limit} {
    set verdict "within $insertion_limit ps PASS"
  } else {
    set verdict "limit $insertion_limit ps FAIL"
    set failed 1
  }
  set offsets unknown
  if {[llength $macro_offsets]} {
    lassign [summary $macro_offsets] first - last
    set offsets [format "%+.1f to %+.1f" $first $last]
  }
  puts [format "MACROS %s %s ck_dev %s pins 12 insertion min %.1f mean %.1f max %.1f skew %.1f ps, %+.1f ps from the registers' mean, %s ps from their input registers, %s" \
    $mode $corner $clock $low $mean $high $skew [expr {$mean - [dict get $register_means ck_dev]}] $offsets $verdict]
}

puts "SESSION $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
