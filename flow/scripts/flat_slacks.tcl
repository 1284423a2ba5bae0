set mode $::env(PORTS_MODE)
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

set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set file [open $out.part w]
puts $file "mode $mode corner $corner"

# clock arrival at a register's clock pin, from the clock's edge at its source
proc clock_arrival {pin clock side} {
  set name [get_name $clock]
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  set arrival {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $name} {
      set arrival [expr {$arrival eq "" ? [$path arrival] : [tcl::mathfunc::$side [$path arrival] $arrival]}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no arrival of $name at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {$arrival - [$clock time rise]}]]
}

# reference of the port budgets
# Each budget counts from the register that at_mean_arrival picks. Its
# early and late clock arrival, with the derates, are what the flat timing
# adds to the minimum and maximum delays.
foreach clock [all_clocks] {
  if {[catch {at_mean_arrival [get_name $clock]} reference] || ![dict exists $reference -reference_pin]} {
    continue
  }
  set pin [dict get $reference -reference_pin]
  puts $file [format "insertion %s %s %.3f %.3f" [get_name $clock] [get_full_name $pin] \
                [clock_arrival $pin $clock min] [clock_arrival $pin $clock max]]
  # the mean itself, from which scan_en's window counts
  puts $file [format "mean %s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# capture clock under the asynchronous bounds
# The bounds of the resets and of scan_en ignore clock latency, while a
# model's setup arc already subtracts the capture register's early clock
# arrival. A top on the models keeps the bound less the worst requirement
# without latency minus the worst one with it, over every endpoint of the
# port. scan_en reaches 16,000 endpoints in capture, and the worst one with
# latency can be a synchroniser at the clock root that the worst thousand
# without latency leave out.
foreach port [get_ports {rst_dev_n rst_bs_n scan_en}] {
  set without {}
  set with {}
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} {
      continue
    }
    set clock [$path_end target_clk]
    set required [expr {[sta::time_sta_ui [[$path_end path] arrival]] + [sta::time_sta_ui [$path_end margin]]}]
    set name [get_name $clock]
    dict set without $name [expr {[dict exists $without $name] ? max([dict get $without $name], $required) : $required}]

    # a register's CLK, or the clock pins of a macro that scan_en enables
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [$path_end pin]]] {
      if {[get_property $pin lib_pin_name] in {CLK clk rclk wclk}} {
        lappend arrivals [clock_arrival $pin $clock min]
      }
    }
    if {![llength $arrivals]} {
      error "no clock pin at [get_full_name [$path_end pin]]"
    }
    set required [expr {$required - [tcl::mathfunc::min {*}$arrivals]}]
    dict set with $name [expr {[dict exists $with $name] ? max([dict get $with $name], $required) : $required}]
  }
  dict for {name required} $without {
    puts $file [format "latency %s %s %.3f" [get_full_name $port] $name [expr {$required - [dict get $with $name]}]]
  }
}

# worst slack at each data port
source flow/scripts/port_slack.tcl
write_port_slacks $file

puts $file "end"
close $file
file rename -force $out.part $out
puts "PORTS flat slacks of $mode at $corner written to $out"
