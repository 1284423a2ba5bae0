# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The free-running ck_dev and ck_bs still clock each controller's own burst
# logic while scan_clk shifts the chains.
create_clock -name ck_dev -period 889 [get_ports ck_dev]
set_clock_uncertainty -setup 27 [get_clocks ck_dev]
set_clock_uncertainty -hold 8 [get_clocks ck_dev]

create_clock -name ck_bs -period 1000 [get_ports ck_bs]
set_clock_uncertainty -setup 30 [get_clocks ck_bs]
set_clock_uncertainty -hold 8 [get_clocks ck_bs]

# test_mode high moves the pclk domain onto scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en is high through shift, so each controller multiplexer takes its
# scan_clk leg. The select pins are held there, so that scan_en itself is timed.
set_case_analysis 1 [get_pins {u_occ_dev.u_shift_mux.u_mux/B2 u_occ_bs.u_shift_mux.u_mux/B2}]
set_case_analysis 0 [get_pins {u_occ_dev.u_shift_mux.u_mux/A2 u_occ_bs.u_shift_mux.u_mux/A2}]

source flow/constraints/common.sdc

# scan_clk: every other port is timed against the tester
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {phy_* bl_* apb_* scan_in[*] presetn}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 5000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# scan_en has the scan ports' window, 0 to 5 ns from the mean scan_clk
# arrival. The tester moves it only in a cycle in which scan_clk gives no
# pulse, so both legs of each controller multiplexer are low when it
# switches. Setup is timed to the next rising edge, one period on, and hold
# to the skipped edge itself. The window takes the mean as a number and not
# the other ports' reference register, whose clock gate scan_en reaches at
# SE: OpenSTA does not finish a search from an input that gates the clock of
# its own reference pin. Its ends are rounded outward to 1 fs. With several
# corners in one session no number serves them all, and the reference
# register does.
if {[catch {mean_clock_arrival scan_clk} mean]} {
  set_input_delay {*}$outside -max 5000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
} else {
  set_input_delay -clock scan_clk -max [expr {ceil(($mean + 5000) * 1000) / 1000.0}] [get_ports scan_en]
  set_input_delay -clock scan_clk -min [expr {floor($mean * 1000) / 1000.0}] [get_ports scan_en]
}

# controller inputs
# rst_dev_n and rst_bs_n reach the reset synchronisers of their domain, which
# shifts on scan_clk, and of its clock controller, which runs on the raw fast
# clock. test_occ_sel reaches only the controllers' synchronisers. All three
# are bounded as asynchronous inputs, and hold is not checked.
set_max_delay 889 -from [get_ports {rst_dev_n rst_bs_n test_occ_sel}]
set_false_path -hold -from [get_ports {rst_dev_n rst_bs_n test_occ_sel}]

# scan_en meets the raw fast clocks only at the controllers' synchronisers, so
# it is bounded as an asynchronous input, to one ck_dev period after its
# window, and hold is not checked. The bound counts from the scan_clk edge
# and the window from the mean arrival, so the path from the pin gets one
# ck_dev period less that arrival.
set_max_delay -ignore_clock_latency 5889 -from [get_ports scan_en] -to [get_clocks {ck_dev ck_bs}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {ck_dev ck_bs}]

# shift domains
# The registers clocked through one clock controller or test clock
# multiplexer, found through the buffers, inverters and clock gates of its tree.
proc shift_domain {root} {
  set registers {}
  set pins [get_pins $root]
  while {[llength $pins]} {
    set next {}
    foreach pin [join $pins] {
      # an output left without a net after routing repair reads as NULL
      if {$pin eq "NULL"} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|HB|INV|CKINV)} $ref]} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[string match clock_gate_* [get_full_name $cell]] && [string match ICG* $ref] && [get_property $load lib_pin_name] eq "CLK"} {
          lappend next [get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[regexp {^(SDFH|DFF)} $ref]} {
          lappend registers $cell
        }
      }
    }
    set pins $next
  }
  return $registers
}

# Scan_en holds every SE pin at 1 in shift, so a D pin captures nothing and
# the only paths that shift data are into SI, none of which crosses between
# domains. Paths from one domain's registers into another's D pins are
# therefore functional crossings (pclk meets only ck_dev), which stay bounded by the scan_clk period
# and are not checked for hold. check_constraints.tcl proves that every
# register in these domains is a scan flop with SE on scan_en.
set dev_registers [shift_domain u_occ_dev.u_shift_mux.u_mux/Y]
set bs_registers [shift_domain u_occ_bs.u_shift_mux.u_mux/Y]
set p_registers [shift_domain u_pclk_mux.u_mux/Y]
set_false_path -hold -from $dev_registers -to $bs_registers
set_false_path -hold -from $bs_registers -to $dev_registers
set_false_path -hold -from $dev_registers -to $p_registers
set_false_path -hold -from $p_registers -to $dev_registers

# For the same reason the tester's data inputs reach the D pins of these
# registers without being captured. Those paths are bounded by one scan_clk
# period like an asynchronous input's, and hold is not checked.
set d_pins {}
foreach register [concat $dev_registers $bs_registers $p_registers] {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend d_pins $pin
    }
  }
}
set data_inputs [get_ports -filter "direction == input" {phy_* bl_* apb_* presetn}]
set_max_delay 10000 -from $data_inputs -to $d_pins
set_false_path -hold -from $data_inputs -to $d_pins

# Each clock gate from synthesis has its test pin on scan_en, which holds it at
# 1 in shift, so the gate's latch holds SE or ENA at 1 and GCLK follows CLK
# whatever ENA does: no enable path reaches a register in shift. The enables
# of ck_dev's configuration gates come from pclk registers, whose tree is
# 170 ps shorter, and read up to -109 ps of hold against scan_clk at FF
# (trial18's sign-off run). Their hold is not checked in shift; setup stays
# bounded by the scan_clk period, and the tester's data inputs that reach
# them are bounded by one scan_clk period as at the D pins above.
# check_constraints.tcl proves that every gate's SE comes from scan_en.
set gate_enables [get_pins -of_objects [get_cells clock_gate_* -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set_false_path -hold -to $gate_enables
set_max_delay 10000 -from $data_inputs -to $gate_enables
