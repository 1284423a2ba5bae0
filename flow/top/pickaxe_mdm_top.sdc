# The session sets top_mode (func, shift or capture), clock_insertion,
# clock_mean and bound_latency before it reads this file. clock_insertion
# gives, for each clock, the block's reference register and its early and
# late clock arrival in picoseconds, clock_mean the mean arrival at the
# block's registers, and bound_latency, for each reset input, scan_en and
# capture clock, the clock arrival that its bound must leave out, from the
# integration notes.

# clocks
create_clock -name ck_dev -period 889 [get_ports ck_dev]
set_clock_uncertainty -setup 27 [get_clocks ck_dev]
set_clock_uncertainty -hold 8 [get_clocks ck_dev]

create_clock -name ck_bs -period 1000 [get_ports ck_bs]
set_clock_uncertainty -setup 30 [get_clocks ck_bs]
set_clock_uncertainty -hold 8 [get_clocks ck_bs]

if {$top_mode eq "func"} {
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 300 [get_clocks pclk]
  set_clock_uncertainty -hold 8 [get_clocks pclk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

set_propagated_clock [all_clocks]

# test pins
# test_mode selects the mode, and scan_clk is held low outside the test
# modes. The models of shift and capture hold scan_en's value inside the
# block, so the top times it as a data input.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports {test_mode scan_en test_occ_sel scan_clk}]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
# The models' clock-to-output arcs carry no derate, so the top applies the
# block's to them, as to any cell. Their setup and hold arcs hold the block's
# derates already, and a timer does not derate check arcs.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets
# A budget counts from the block's reference register, the one nearest the
# mean clock arrival, while the top's clock reference is the block's clock
# pin. As in the flat timing of the block, with its derates, the register's
# late arrival counts for the maximum delays and its early arrival for the
# minimum ones, of inputs and outputs alike.
proc port_budget {clock inputs outputs budget} {
  lassign [dict get $::clock_insertion $clock] reference early late
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
    set_input_delay -clock $clock -min $early $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $outputs
    set_output_delay -clock $clock -min [expr {-$early}] $outputs
  }
}

set phy_inputs [get_ports {phy_cmd[*] phy_wdata[*] phy_wcrc[*]}]
set phy_outputs [get_ports {phy_rdata[*] phy_rcrc[*] phy_rsev[*]}]
set link_inputs [get_ports {bl_req_ready bl_wb_ready bl_fill_valid bl_fill_data[*] bl_fill_sev[*]}]
set link_outputs [get_ports {bl_req_valid bl_req_write bl_req_row[*] bl_wb_valid bl_wb_data[*] bl_wb_sev[*] bl_fill_ready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

if {$top_mode eq "func"} {
  port_budget ck_dev $phy_inputs $phy_outputs 355
  port_budget ck_bs $link_inputs $link_outputs 500
  port_budget pclk $apb_inputs $apb_outputs 5000

  # Each scan_in port keeps the budget of the clock of the chain that it
  # heads: scan_in[0] the pclk chain, scan_in[1] to [4] the ck_bs chains and
  # the rest the ck_dev chains.
  port_budget pclk [get_ports {scan_in[0]}] {} 5000
  port_budget ck_bs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}] {} 500
  set dev_heads {}
  for {set chain 5} {$chain < 28} {incr chain} {
    lappend dev_heads "scan_in\[$chain\]"
  }
  port_budget ck_dev [get_ports $dev_heads] {} 355
} elseif {$top_mode eq "shift"} {
  set tester_inputs [get_ports -filter "direction == input" {phy_* bl_* apb_* scan_in[*] presetn}]
  port_budget scan_clk $tester_inputs [all_outputs] 5000
} else {
  port_budget ck_dev $phy_inputs $phy_outputs 355
  port_budget ck_bs $link_inputs $link_outputs 500
  port_budget scan_clk [concat $apb_inputs [get_ports {scan_in[*]}]] [concat $apb_outputs [get_ports {scan_out[*]}]] 5000
}

# asynchronous inputs
# The resets, and test_occ_sel in shift, reach only synchronisers: their
# delay is bounded to one ck_dev period and hold is not checked.
if {$top_mode eq "shift"} {
  set_max_delay 889 -from [get_ports {rst_dev_n rst_bs_n test_occ_sel}]
  set_false_path -hold -from [get_ports {rst_dev_n rst_bs_n test_occ_sel}]
} else {
  # The models' setup arcs subtract the capture register's early clock
  # arrival, which this bound ignores, so the bound is shortened by the
  # arrival that the integration notes give for each reset.
  foreach port {rst_dev_n rst_bs_n} {
    dict for {clock latency} [dict get $::bound_latency $port] {
      set_max_delay -ignore_clock_latency [expr {889 - $latency}] -from [get_ports $port] -to [get_clocks $clock]
    }
  }
  set_false_path -hold -from [get_ports {rst_dev_n rst_bs_n}]
}

# scan_en
# As in shift.sdc and capture.sdc, scan_en has the scan ports' budget of
# 0 to 5 ns against scan_clk, counted from the block's mean scan_clk arrival
# itself, and its paths into the raw fast clocks are bounded to one ck_dev
# period after that window, less the capture clock arrival that the models'
# setup arcs already subtract.
if {$top_mode ne "func"} {
  set mean [dict get $::clock_mean scan_clk]
  set_input_delay -clock scan_clk -max [expr {$mean + 5000}] [get_ports scan_en]
  set_input_delay -clock scan_clk -min $mean [get_ports scan_en]
  dict for {clock latency} [dict get $::bound_latency scan_en] {
    set_max_delay -ignore_clock_latency [expr {5889 - $latency}] -from [get_ports scan_en] -to [get_clocks $clock]
  }
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {ck_dev ck_bs}]
}

# In capture the tester holds scan_in and strobes scan_out at the scan_clk
# rate, so the scan ports' paths into and out of the fast domains are bounded
# by one scan_clk period, as in capture.sdc, and test_occ_sel enters the
# clock controllers through synchronisers.
if {$top_mode eq "capture"} {
  set_max_delay 10000 -from [get_ports {scan_in[*]}] -to [get_clocks {ck_dev ck_bs}]
  set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {ck_dev ck_bs}]

  # Under this bound the block's own timing takes the scan_out budget from
  # the scan_clk edge, without the reference register's late arrival that
  # port_budget adds here, so the bound is shortened by that arrival.
  lassign [dict get $::clock_insertion scan_clk] reference early late
  set_max_delay [expr {10000 - $late}] -from [get_clocks {ck_dev ck_bs}] -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_clocks {ck_dev ck_bs}] -to [get_ports {scan_out[*]}]
  set_max_delay 889 -from [get_ports test_occ_sel]
  set_false_path -hold -from [get_ports test_occ_sel]
}

# crossings
# The block bounds every path between two of its asynchronous clocks to one
# ck_dev period without a hold check, and port paths that cross keep that
# bound here.
if {$top_mode eq "func"} {
  set crossings {{ck_dev ck_bs} {ck_bs ck_dev} {pclk ck_dev} {ck_dev pclk}}
} elseif {$top_mode eq "capture"} {
  set crossings {{ck_dev ck_bs} {ck_bs ck_dev} {scan_clk ck_dev} {ck_dev scan_clk}}
} else {
  set crossings {}
}
foreach pair $crossings {
  lassign $pair from to
  set_max_delay -ignore_clock_latency 889 -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
