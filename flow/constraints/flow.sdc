source flow/constraints/func.sdc

# Place and route leave test_mode and scan_en free, so that the shift paths
# into the SI pins get hold repair on the functional clocks. Both pins are
# static within a mode, and sign-off times them in the shift and capture modes.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]

# Sign-off also times shift and capture, which the flow does not see. There
# the pclk registers, the ck_bs registers and the chain heads meet the tester
# ports against other clock arrivals than here, so the flow holds those ports
# to tighter minimum budgets, set from the misses of route-2 and signoff-2,
# and its hold repair adds the delay. The maximum budgets are unchanged.
# scan_stitch.tcl numbers the chains from the smallest domain, so chain 0 is
# the pclk chain. A second input delay on a scan_in port, against another
# clock's reference pin, crashed OpenROAD's arrival search after the tree,
# so the pclk and ck_bs chain heads get no budget of their own.
set_output_delay {*}[at_mean_arrival pclk] -min -170 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}[at_mean_arrival pclk] -min -280 [get_ports {scan_out[0]}]
set_input_delay {*}[at_mean_arrival ck_bs] -min -50 [get_ports {bl_req_ready bl_wb_ready bl_fill_valid bl_fill_data[*] bl_fill_sev[*]}]
set_input_delay {*}[at_mean_arrival ck_dev] -min -100 [get_ports {scan_in[*]}]
