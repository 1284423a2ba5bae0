# Each Liberty view times one mode, the functional one unless VIEW_MODE names
# another. write_timing_model counts the
# driving cell of a clock port into every arc of its clock, so the ports that
# carry a clock get none here, and every other input keeps the driver of
# common.sdc.
#
# write_timing_model also keeps the set_load of an output in the arrival at
# the port, and then tabulates the output driver's delay over the load index
# on top of it, so a top that puts its own load on the pin counts the 5 fF of
# common.sdc twice: every clock-to-output arc read 9.7 to 15.4 ps slow at SS in
# signoff-4's views. The mode constraints set a load only on the outputs, and
# here set_load is kept aside for flow/scripts/port_figures.tcl, so that the
# tables alone carry the load.
#
# The models count from the clock pins, so the port budgets are skipped as
# well. OpenSTA can't safely remove an input delay with a reference pin.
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

rename set_load set_load_of_outputs
proc set_load {args} {
  lappend ::output_loads $args
}
set ::output_loads {}

rename set_input_delay set_input_delay_of_budgets
rename set_output_delay set_output_delay_of_budgets
proc set_input_delay {args} {}
proc set_output_delay {args} {}

source flow/constraints/$::view_mode.sdc

rename set_driving_cell {}
rename set_driving_cell_of_inputs set_driving_cell
rename set_load {}
rename set_load_of_outputs set_load
rename set_input_delay {}
rename set_input_delay_of_budgets set_input_delay
rename set_output_delay {}
rename set_output_delay_of_budgets set_output_delay
