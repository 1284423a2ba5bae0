# The worst setup and hold slack of the paths from an input or to an output,
# INF where there is none. The slack property of a port can't be used: a
# port held constant, or one that reaches no register, reads as its own
# delay there.
proc write_port_slacks {file} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst [dict create max INF min INF]
    foreach path_end [find_timing_paths $option $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      set side [$path_end min_max]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {[dict get $worst $side] eq "INF" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
    set figures {}
    foreach side {max min} {
      set slack [dict get $worst $side]
      lappend figures [expr {$slack eq "INF" ? "none" : [format %.3f $slack]}]
    }
    puts $file "port [get_full_name $port] [join $figures]"
  }
}
