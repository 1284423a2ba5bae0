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

# reference of the port budgets
# Each budget counts from the register that at_mean_arrival picks. Its
# early and late clock arrival, with the derates, are what the flat timing
# adds to the minimum and maximum delays.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {at_mean_arrival $name} reference] || ![dict exists $reference -reference_pin]} {
    continue
  }
  set vertex [lindex [[dict get $reference -reference_pin] vertices] 0]
  set arrival {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $name} {
        dict set arrival $side [expr {[dict exists $arrival $side] ? [tcl::mathfunc::$side [$path arrival] [dict get $arrival $side]] : [$path arrival]}]
      }
    }
    $paths finish
  }
  puts $file [format "insertion %s %s %.3f %.3f" $name [get_full_name [dict get $reference -reference_pin]] \
                [sta::time_sta_ui [expr {[dict get $arrival min] - [$clock time rise]}]] \
                [sta::time_sta_ui [expr {[dict get $arrival max] - [$clock time rise]}]]]
}

# worst slack at each data port
source flow/scripts/port_slack.tcl
write_port_slacks $file

puts $file "end"
close $file
file rename -force $out.part $out
puts "PORTS flat slacks of $mode at $corner written to $out"
