source flow/constraints/func.sdc

# Place and route leave test_mode and scan_en free, so that the shift paths
# into the SI pins get hold repair on the functional clocks. Both pins are
# static within a mode, and sign-off times them in the shift and capture modes.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]

# Sign-off also times the shift and capture modes, which the flow does not
# see. In shift the pclk registers, on a short tree, launch the APB outputs
# and the pclk chain's end against the mean scan_clk arrival of all three
# domains; the ck_bs registers, behind the longer scan_clk trunk, capture the
# link inputs later than that mean; and scan_in meets the chain heads of
# ck_dev on the deep tree. In capture, scan_in meets the pclk chain's head
# against the mean of the pclk tree alone. So the flow holds those ports to
# tighter minimum budgets than the functional ones, and its hold repair adds
# the delay; the maximum budgets and sign-off's constraints are unchanged.
# Misses that set each budget (signoff-2, worst corner):
#   APB outputs, shift FF        -7 ps at -150 (apb_pslverr)
#   scan_out[0], shift SS      -126 ps at 0 (chain end u_apb_regs.request_addr[0])
#   link inputs, shift FF        -8 ps at 0 (bl_fill_data into the fill FIFO)
#   scan_in[0], capture FF      -10 ps at 0 (pclk chain head)
#   scan_in, shift FF (route-2) -73 ps at 0 (ck_dev chain heads)
#   scan_in[1], shift SS         -3 ps at 0 (ck_bs chain head)
# scan_stitch.tcl numbers the chains from the smallest domain, pclk, so chain 0
# (scan_in[0], scan_out[0]) is the pclk chain and chains 1 to 4 are those of
# ck_bs. The ck_bs heads are timed from ck_dev for setup (the crossing bound),
# and their hold from ck_bs.
set_output_delay {*}[at_mean_arrival pclk] -min -170 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}[at_mean_arrival pclk] -min -280 [get_ports {scan_out[0]}]
set_input_delay {*}[at_mean_arrival ck_bs] -min -50 [get_ports {bl_req_ready bl_wb_ready bl_fill_valid bl_fill_data[*] bl_fill_sev[*]}]
set_input_delay {*}[at_mean_arrival ck_dev] -min -100 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival pclk] -min -30 -add_delay [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival ck_bs] -min -50 -add_delay [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
