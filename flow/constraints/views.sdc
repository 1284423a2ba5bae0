# Each Liberty view times one mode, the functional one unless VIEW_MODE names
# another. write_timing_model counts the
# driving cell of a clock port into every arc of its clock, so the ports that
# carry a clock get none here, and every other input keeps the driver of
# common.sdc.
rename set_driving_cell set_driving_cell_of_inputs
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set_driving_cell_of_inputs {*}[lrange $args 0 end-1] $inputs
}

source flow/constraints/$::env(VIEW_MODE).sdc

rename set_driving_cell {}
rename set_driving_cell_of_inputs set_driving_cell
