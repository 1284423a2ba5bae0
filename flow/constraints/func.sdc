# clocks
create_clock -name ck_dev -period 889 [get_ports ck_dev]
set_clock_uncertainty -setup 27 [get_clocks ck_dev]
set_clock_uncertainty -hold 8 [get_clocks ck_dev]

create_clock -name ck_bs -period 1000 [get_ports ck_bs]
set_clock_uncertainty -setup 30 [get_clocks ck_bs]
set_clock_uncertainty -hold 8 [get_clocks ck_bs]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Functional mode holds every test pin low. The clock controllers then pass
# ck_dev and ck_bs straight through, and the pclk domain runs on pclk.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional leg of each clock controller and the D pin of every scan flop
set_case_analysis 0 [get_ports scan_en]
# test_occ_sel only steers capture bursts and is held low with test_mode
set_case_analysis 0 [get_ports test_occ_sel]
# scan_clk is held low outside the test modes
set_case_analysis 0 [get_ports scan_clk]

source flow/constraints/common.sdc

# ck_dev: phy interface
set outside [at_mean_arrival ck_dev]
set phy_inputs [get_ports {phy_cmd[*] phy_wdata[*] phy_wcrc[*]}]
set phy_outputs [get_ports {phy_rdata[*] phy_rcrc[*] phy_rsev[*]}]
set_input_delay {*}$outside -max 355 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 355 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# scan_in reaches only the SI pin at the head of each chain, which captures
# nothing while scan_en is held low. Each port keeps the port budget of the
# clock of the chain that it heads. scan_stitch.tcl numbers the chains from
# the smallest domain: scan_in[0] heads the pclk chain, scan_in[1] to [4] the
# ck_bs chains and the rest the ck_dev chains. check_constraints.tcl proves
# the list on the layout, and the flow's constraints take it from here.
set ::scan_in_clocks [dict create pclk {scan_in[0]} ck_bs {scan_in[1] scan_in[2] scan_in[3] scan_in[4]} ck_dev {}]
for {set chain 5} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  dict lappend ::scan_in_clocks ck_dev "scan_in\[$chain\]"
}
set_input_delay {*}$outside -max 355 [get_ports [dict get $::scan_in_clocks ck_dev]]
set_input_delay {*}$outside -min 0 [get_ports [dict get $::scan_in_clocks ck_dev]]

# ck_bs: backing link
set outside [at_mean_arrival ck_bs]
set link_inputs [get_ports {bl_req_ready bl_wb_ready bl_fill_valid bl_fill_data[*] bl_fill_sev[*]}]
set link_outputs [get_ports {bl_req_valid bl_req_write bl_req_row[*] bl_wb_valid bl_wb_data[*] bl_wb_sev[*] bl_fill_ready}]
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay {*}$outside -max 500 [get_ports [dict get $::scan_in_clocks ck_bs]]
set_input_delay {*}$outside -min 0 [get_ports [dict get $::scan_in_clocks ck_bs]]

# pclk: apb and reset
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
set_input_delay {*}$outside -max 5000 [get_ports [dict get $::scan_in_clocks pclk]]
set_input_delay {*}$outside -min 0 [get_ports [dict get $::scan_in_clocks pclk]]

# reset pins
# rst_dev_n and rst_bs_n are asynchronous to every clock. Each reaches the
# first flop of two-flop synchronisers only: the one of its domain and the one
# of its clock controller, ahead of the tree. Their delay is bounded
# to one ck_dev period, and hold is not checked.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_dev_n rst_bs_n}]
set_false_path -hold -from [get_ports {rst_dev_n rst_bs_n}]

# crossings
# ck_dev and ck_bs are asynchronous. Every path between them ends in a
# synchroniser or reads a Gray pointer or held FIFO word, so only its delay is
# bounded, to one ck_dev period, and hold is not checked.
set_max_delay -ignore_clock_latency 889 -from [get_clocks ck_dev] -to [get_clocks ck_bs]
set_max_delay -ignore_clock_latency 889 -from [get_clocks ck_bs] -to [get_clocks ck_dev]
set_false_path -hold -from [get_clocks ck_dev] -to [get_clocks ck_bs]
set_false_path -hold -from [get_clocks ck_bs] -to [get_clocks ck_dev]

# The fill fifo carries one beat per ck_bs cycle only while the pointer round
# trip stays within seven ck_bs cycles, so each of its two pointer crossings is
# held to 0.2 ns from the launching clock pin to the first synchroniser flop.
set_max_delay -ignore_clock_latency 200 -from [get_pins u_fill_fifo.wr_code*/CLK] -to [get_pins u_fill_fifo.u_wr_code_sync.stage*/D]
set_max_delay -ignore_clock_latency 200 -from [get_pins u_fill_fifo.rd_code*/CLK] -to [get_pins u_fill_fifo.u_rd_code_sync.stage*/D]

# pclk and ck_dev are asynchronous. The apb handshake toggles cross through
# synchronisers and the register data they qualify is held stable, so the
# delay is bounded to one ck_dev period and hold is not checked.
set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks ck_dev]
set_max_delay -ignore_clock_latency 889 -from [get_clocks ck_dev] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ck_dev]
set_false_path -hold -from [get_clocks ck_dev] -to [get_clocks pclk]
