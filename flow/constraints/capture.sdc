# clocks
create_clock -name ck_dev -period 889 [get_ports ck_dev]
set_clock_uncertainty -setup 27 [get_clocks ck_dev]
set_clock_uncertainty -hold 8 [get_clocks ck_dev]

create_clock -name ck_bs -period 1000 [get_ports ck_bs]
set_clock_uncertainty -setup 30 [get_clocks ck_bs]
set_clock_uncertainty -hold 8 [get_clocks ck_bs]

# the pclk domain captures on scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode high moves the pclk domain onto scan_clk and arms the burst controllers
set_case_analysis 1 [get_ports test_mode]
# scan_en is low through capture, so each controller multiplexer passes its
# burst. The select pins are held there, so that scan_en itself is timed.
set_case_analysis 0 [get_pins {u_occ_dev.u_shift_mux.u_mux/B2 u_occ_bs.u_shift_mux.u_mux/B2}]
set_case_analysis 1 [get_pins {u_occ_dev.u_shift_mux.u_mux/A2 u_occ_bs.u_shift_mux.u_mux/A2}]

source flow/constraints/common.sdc

# ck_dev: phy interface
set outside [at_mean_arrival ck_dev]
set phy_inputs [get_ports {phy_cmd[*] phy_wdata[*] phy_wcrc[*]}]
set phy_outputs [get_ports {phy_rdata[*] phy_rcrc[*] phy_rsev[*]}]
set_input_delay {*}$outside -max 355 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 355 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# ck_bs: backing link
set outside [at_mean_arrival ck_bs]
set link_inputs [get_ports {bl_req_ready bl_wb_ready bl_fill_valid bl_fill_data[*] bl_fill_sev[*]}]
set link_outputs [get_ports {bl_req_valid bl_req_write bl_req_row[*] bl_wb_valid bl_wb_data[*] bl_wb_sev[*] bl_fill_ready}]
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# reset pins
# rst_dev_n and rst_bs_n are asynchronous to every clock. Each reaches the
# first flop of two-flop synchronisers only: the one of its domain and the one
# of its clock controller, ahead of the tree. Their delay is bounded
# to one ck_dev period, and hold is not checked.
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_dev_n rst_bs_n}]
set_false_path -hold -from [get_ports {rst_dev_n rst_bs_n}]

# scan_clk: apb, reset and scan
set outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] presetn scan_in[*]}]
set tester_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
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

# scan ports against the fast domains
# The tester holds scan_in and strobes scan_out at the scan_clk rate, so a
# path between a scan port and a ck_dev or ck_bs register is bounded by one
# scan_clk period and hold is not checked. scan_in meets those domains only
# at the SI pins of the chain heads, whose SE is on scan_en, low here, and
# each scan_out sees only its chain's last flop behind the test_mode gate.
# check_constraints.tcl proves both on the layout.
set_max_delay 10000 -from [get_ports {scan_in[*]}] -to [get_clocks {ck_dev ck_bs}]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks {ck_dev ck_bs}]
set_max_delay 10000 -from [get_clocks {ck_dev ck_bs}] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks {ck_dev ck_bs}] -to [get_ports {scan_out[*]}]

# scan_en against the fast domains
# A controller passes its first capture edge three fast cycles after its
# synchroniser has taken the fall of scan_en, and the burst ends at least
# 3.5 ns before scan_en may rise again. The paths from scan_en into the ck_dev
# and ck_bs domains are therefore bounded to one ck_dev period after the
# window, as in shift.sdc, and hold is not checked. check_constraints.tcl
# proves that scan_en meets those domains only at SE pins, macro enables and
# the synchronisers.
set_max_delay -ignore_clock_latency 5889 -from [get_ports scan_en] -to [get_clocks {ck_dev ck_bs}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {ck_dev ck_bs}]

# burst select
# test_occ_sel is set before scan_en falls and enters each clock controller
# through a synchroniser on its raw fast clock, so it is bounded as an
# asynchronous input and hold is not checked.
set_max_delay 889 -from [get_ports test_occ_sel]
set_false_path -hold -from [get_ports test_occ_sel]

# crossings
# ck_dev and ck_bs are asynchronous and capture in separate bursts. Every path
# between them ends in a synchroniser or reads a Gray pointer or held FIFO
# word, so only its delay is bounded, to one ck_dev period, and hold is not checked.
set_max_delay -ignore_clock_latency 889 -from [get_clocks ck_dev] -to [get_clocks ck_bs]
set_max_delay -ignore_clock_latency 889 -from [get_clocks ck_bs] -to [get_clocks ck_dev]
set_false_path -hold -from [get_clocks ck_dev] -to [get_clocks ck_bs]
set_false_path -hold -from [get_clocks ck_bs] -to [get_clocks ck_dev]

# The fill fifo carries one beat per ck_bs cycle only while the pointer round
# trip stays within seven ck_bs cycles, so each of its two pointer crossings is
# held to 0.2 ns from the launching clock pin to the first synchroniser flop.
set_max_delay -ignore_clock_latency 200 -from [get_pins u_fill_fifo.wr_code*/CLK] -to [get_pins u_fill_fifo.u_wr_code_sync.stage*/D]
set_max_delay -ignore_clock_latency 200 -from [get_pins u_fill_fifo.rd_code*/CLK] -to [get_pins u_fill_fifo.u_rd_code_sync.stage*/D]

# scan_clk stands in for pclk here, so the apb handshakes keep their
# functional bound of one ck_dev period without a hold check.
set_max_delay -ignore_clock_latency 889 -from [get_clocks scan_clk] -to [get_clocks ck_dev]
set_max_delay -ignore_clock_latency 889 -from [get_clocks ck_dev] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks ck_dev]
set_false_path -hold -from [get_clocks ck_dev] -to [get_clocks scan_clk]
