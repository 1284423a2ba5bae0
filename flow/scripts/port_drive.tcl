# Driver delay of the budgets into each data input of a timing model, as a top
# on the model times it: the budgets' driving cell into the pin's capacitance,
# lumped. scripts/write_views.py takes it off the port figures, which count
# from the same driver on the block's extracted net, so that the block's wire
# between the pin and its first cell stays in the setup and hold arcs.
# The session sets VIEW_CORNER, VIEW_MODE and HAND_OFF_OUT, and reads the
# model that write_timing_model wrote, whose pins already have their
# capacitance, with the abstract that make hand-off wrote before it.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(HAND_OFF_OUT)
set name [expr {$mode eq "func" ? "pickaxe_mdm_$corner" : "pickaxe_mdm_${mode}_$corner"}]
suppress_message STA 1212

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $out/pickaxe_mdm.lef
read_liberty $out/figures/$name.raw
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
read_liberty [lsearch -inline -glob $::env($libraries) *INVBUF_RVT*]
read_verilog flow/top/pickaxe_mdm_top.v
link_design pickaxe_mdm_top

# The driving cell and the derates are the block's, from common.sdc, whose
# other lines need the block's own cells.
set file [open flow/constraints/common.sdc]
set lines [split [read $file] \n]
close $file
set used 0
foreach line $lines {
  if {[regexp {^(set_driving_cell|set_timing_derate) } $line] && [string first {$} $line] < 0} {
    eval $line
    incr used
  }
}
if {$used != 5} {
  error "common.sdc: $used driver and derate lines, expected 5"
}

# Every data input of the figures launches at time 0 of a virtual clock.
set file [open $out/figures/$name.ports]
set inputs {}
foreach line [split [read $file] \n] {
  if {[regexp {^(?:setup|hold) (\S+) } $line -> port]} {
    dict set inputs $port 1
  }
}
close $file
create_clock -name port_reference -period 8890000
set_input_delay 0 -clock port_reference [get_ports [dict keys $inputs]]
report_checks -unconstrained -group_path_count 1 > /dev/null

set file [open $out/figures/$name.drive.part w]
puts $file "mode $mode corner $corner"
foreach port [dict keys $inputs] {
  set pin [get_pins u_mdm/$port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
      set arrival {}
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) port_reference } [$path tag]]} {
          set arrival [$path arrival]
          break
        }
      }
      $paths finish
      if {$arrival eq ""} {
        error "no arrival at u_mdm/$port"
      }
      puts $file [format "drive %s %s %s %.3f" $port $edge $side [expr {$arrival * 1e12}]]
    }
  }
}
puts $file "end"
close $file
file rename -force $out/figures/$name.drive.part $out/figures/$name.drive
puts "DRIVE [dict size $inputs] inputs of $name written to $out/figures/$name.drive"
