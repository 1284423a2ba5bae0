# Port figures of the timing models, after flow/constraints/views.sdc: setup
# and hold of every data input with the constraints' derates, and as
# write_timing_model takes them, and the latest and earliest
# arrival at every output without derates.
# The session sets figures_out, figures_mode, figures_corner and figures_spef.

# clock pins
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
}

# The timer gathers the paths under set_max_delay in one group whatever their
# clock, so each clock gets a group of its own and so its own worst paths.
# In capture, scan_en reaches both fast domains under one bound.
foreach clock [all_clocks] {
  group_path -name [get_name $clock] -to $clock
}

# Every data input launches at time 0 of a virtual clock, and every output is
# an endpoint of it, so a path's own arrival is its delay from the pin. The
# period is a common multiple of 889, 1000 and 10000 ps, so the timer finds
# an edge pair with every clock.
create_clock -name port_reference -period 8890000
set_input_delay 0 -clock port_reference [all_inputs -no_clocks]
set_output_delay 0 -clock port_reference [all_outputs]
# A load set after a timing update drops the parasitics of the port's net, so
# the SPEF is read again behind it.
foreach load $::output_loads {
  set_load {*}$load
}
read_spef $figures_spef
set to_ps 1e12

# inputs
# Setup is the data delay minus the capture clock latency plus the register's
# setup time, and hold the latency minus the data delay plus the hold time,
# both from the clock pin and without uncertainty, worst over the paths.
# Both count from the input's driving cell, which the top adds again with its
# own driver in front of the model: scripts/write_views.py takes the top's
# driver delay into the model's pin (flow/scripts/port_drive.tcl) off the
# derated figures. The block's wire from the pin to its first cell, and the
# driver's delay and slew into its resistance, then stay in the arcs, which
# counted from the first cell in release 1.2 read up to 21.5 ps of setup too
# much at scan_in[26], the one input whose first cell stands far from its pin.
#
# The timer ranks a group's paths by slack. Under a bound that ignores clock
# latency (the resets, and scan_en in the test modes) that slack leaves the
# capture clock out, so the ten worst paths need not hold the worst figure:
# at scan_en in capture at SS they read 16 ps less than write_timing_model's
# own arc, and their derate came from other paths. Such an input's figures
# are taken over every endpoint, as flow/scripts/flat_slacks.tcl takes its
# bound correction.
proc input_paths {port input_edge side} {
  set path_ends [find_timing_paths -${input_edge}_from $port -path_delay $side \
                   -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    if {[$path_end is_path_delay]} {
      return [find_timing_paths -${input_edge}_from $port -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
  }
  return $path_ends
}

proc input_figures {} {
  global clock_pins to_ps
  set worst {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach input_edge {rise fall} {
      foreach side {max min} {
        foreach path_end [input_paths $port $input_edge $side] {
          if {[$path_end is_unconstrained]} {
            continue
          }
          set path [$path_end path]
          set arrival [expr {[$path arrival] * $to_ps}]
          set clock [get_name [$path_end target_clk]]
          if {$clock eq "port_reference"} {
            if {$side ne "max"} {
              continue
            }
            set key [list combinational $name [get_full_name [$path_end pin]] [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]]
            set value $arrival
          } else {
            set latency [expr {[$path_end target_clk_delay] * $to_ps}]
            set margin [expr {[$path_end margin] * $to_ps}]
            set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set key [list $check $name [dict get $clock_pins $clock] $edge $input_edge]
            set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          }
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
      }
    }
  }
  return $worst
}

set derated [input_figures]
unset_timing_derate
set nominal [input_figures]

set file [open $figures_out.part w]
puts $file "mode $figures_mode corner $figures_corner"
dict for {key value} $nominal {
  if {[lindex $key 0] eq "combinational"} {
    puts $file [format "%s %.3f" [join $key] $value]
  } elseif {[dict exists $derated $key]} {
    puts $file [format "%s %.3f %.3f" [join $key] [dict get $derated $key] $value]
  } else {
    puts $file "no derated path [join $key]"
  }
}
dict for {key value} $derated {
  if {![dict exists $nominal $key]} {
    puts $file "no nominal path [join $key]"
  }
}

# clocked outputs
# The latest and earliest arrival at each output from each clock edge,
# counted from that edge at the clock pin.
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  set found {}
  foreach output_edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $output_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])(?: |$)} [$path tag] -> clock mark]} {
          puts $file "unparsed tag $name [$path tag]"
          continue
        }
        if {$clock eq "port_reference"} {
          continue
        }
        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * $to_ps}]
        set key [list [dict get $clock_pins $clock] [expr {$mark eq "^" ? "rising" : "falling"}] $output_edge]
        if {![dict exists $found $key $side]} {
          dict set found $key $side $arrival
        } else {
          dict set found $key $side [tcl::mathfunc::$side $arrival [dict get $found $key $side]]
        }
      }
      $paths finish
    }
  }
  dict for {key sides} $found {
    if {[dict exists $sides max] && [dict exists $sides min]} {
      puts $file [format "output %s %s %.3f %.3f" $name $key [dict get $sides max] [dict get $sides min]]
    } else {
      puts $file "one-sided output $name $key"
    }
  }
}

puts $file "end"
close $file
file rename -force $figures_out.part $figures_out
