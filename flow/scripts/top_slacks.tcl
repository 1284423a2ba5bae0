set top_mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set views $::env(VIEWS)
set out $::env(TOP_OUT)

# views only
# The block comes in as its abstract and the late and early timing models of
# the mode and corner. The port driver of the budgets is the one standard cell read.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set model [expr {$top_mode eq "func" ? "$views/pickaxe_mdm_$corner" : "$views/pickaxe_mdm_${top_mode}_$corner"}]
foreach view [list $views/pickaxe_mdm.lef $model.lib ${model}_early.lib] {
  if {![file exists $view]} {
    puts "TOP missing view $view"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/pickaxe_mdm.lef
read_liberty -max $model.lib
read_liberty -min ${model}_early.lib
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
read_liberty [lsearch -inline -glob $::env($libraries) *INVBUF_RVT*]

read_verilog flow/top/pickaxe_mdm_top.v
link_design pickaxe_mdm_top

# reference arrivals and mean arrivals of the block's clocks, and the capture
# clock arrivals under the reset bounds, from the flat layout of the same mode
# and corner
set clock_insertion {}
set clock_mean {}
set bound_latency {}
set file [open $::env(TOP_INSERTION)]
foreach line [split [read $file] \n] {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    insertion {
      dict set clock_insertion [lindex $fields 1] [lrange $fields 2 4]
    }
    mean {
      dict set clock_mean [lindex $fields 1] [lindex $fields 2]
    }
    latency {
      dict set bound_latency [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
  }
}
close $file

read_sdc flow/top/pickaxe_mdm_top.sdc

# worst slack at each data port
source flow/scripts/port_slack.tcl
set file [open $out.part w]
puts $file "mode $top_mode corner $corner"
write_port_slacks $file
puts $file "end"
close $file
file rename -force $out.part $out
puts "TOP slacks of $top_mode at $corner written to $out"
