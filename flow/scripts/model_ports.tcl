set corner $::env(PORTS_CORNER)
set out $::env(PORTS_OUT)

# one corner
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(PORTS_SPEF)

# functional constraints as the timing model sees them
# The model counts from the clock pins, so the port budgets of the SDC are
# skipped rather than removed afterwards (OpenSTA can't safely remove an input
# delay with a reference pin), and the clock ports get no driving cell, as in
# the session that writes the model.
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_driving_cell sdc_set_driving_cell
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_driving_cell {args} {
  set data [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set kept [lmap port [lindex $args end] { expr {[get_full_name $port] in $data ? $port : [continue]} }]
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves out set_timing_derate, so the models are nominal
# views and are held to the nominal layout; the chip top applies its own.
unset_timing_derate

rename set_input_delay {}
rename set_output_delay {}
rename set_driving_cell {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
rename sdc_set_driving_cell set_driving_cell

# clock pins
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
}

# Every data input launches at time 0 of a virtual clock, and every output is
# an endpoint of it, so a path's own arrival is its delay from the pin. The
# period is a common multiple of 889, 1000 and 10000 ps, so the timer finds
# an edge pair with every clock.
create_clock -name port_reference -period 8890000
set_input_delay 0 -clock port_reference [all_inputs -no_clocks]
set_output_delay 0 -clock port_reference [all_outputs]

set file [open $out.part w]
puts $file "corner $corner"

# inputs
# The figures are taken as the model defines them: setup is data delay minus
# capture clock latency plus the register's setup time, hold is latency minus
# data delay plus hold time, both from the clock pin, without uncertainty.
set to_ps 1e12
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach input_edge {rise fall} {
    foreach side {max min} {
      set worst {}
      foreach path_end [find_timing_paths -${input_edge}_from $port -path_delay $side \
                          -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$path_end is_unconstrained]} {
          continue
        }
        set arrival [expr {[[$path_end path] arrival] * $to_ps}]
        set clock [get_name [$path_end target_clk]]
        if {$clock eq "port_reference"} {
          if {$side eq "max"} {
            set key [list combinational $name [get_full_name [$path_end pin]] [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]]
            set value $arrival
          } else {
            continue
          }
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
      dict for {key value} $worst {
        puts $file [format "%s %.3f" [join $key] $value]
      }
    }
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
    }
  }
}

puts $file "end"
close $file
file rename -force $out.part $out
puts "MODEL flat figures of $corner written to $out"
