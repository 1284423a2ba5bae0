source flow/constraints/func.sdc

# Place and route leave test_mode and scan_en free, so that the shift paths
# into the SI pins get hold repair on the functional clocks. Both pins are
# static within a mode, and sign-off times them in the shift and capture modes.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]

# Sign-off also times the shift mode, which the flow does not see. There the
# pclk registers, on a short tree, launch the APB outputs against the mean
# scan_clk arrival of all three domains, and scan_in meets the chain heads of
# ck_dev on the deep tree. In route-2 the APB outputs missed hold by 173 ps
# at SS and the chain heads by 73 ps at FF, so the flow holds those ports to
# tighter minimum budgets than the functional ones, and its hold repair adds
# the delay. The maximum budgets and sign-off's constraints are unchanged.
set_output_delay {*}[at_mean_arrival pclk] -min -150 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}[at_mean_arrival ck_dev] -min -100 [get_ports {scan_in[*]}]
