source flow/constraints/func.sdc

# Place and route leave test_mode and scan_en free, so that the shift paths
# into the SI pins get hold repair on the functional clocks. test_mode is
# static within a mode, and sign-off holds it constant in each.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports test_mode]
# scan_en is low in function, so the select pins of each controller
# multiplexer are held on the functional leg, and scan_en's paths end at its
# registers, clock gates and macros.
set_case_analysis 1 [get_pins {u_occ_dev.u_shift_mux.u_mux/A2 u_occ_bs.u_shift_mux.u_mux/A2}]
set_case_analysis 0 [get_pins {u_occ_dev.u_shift_mux.u_mux/B2 u_occ_bs.u_shift_mux.u_mux/B2}]

# Sign-off times scan_en in shift and capture 0 to 5 ns from the mean
# scan_clk arrival, so the enable must reach every pin in the 5 ns left to the
# next rising edge, less scan_clk's 300 ps of setup uncertainty, and its hold
# counts from the same edge, against how far each register's clock lies from
# the mean. The flow bounds its paths to 600 ps, so that repair builds and
# sizes its net, and does not repair their hold: the net's buffers outlast
# that spread, which sign-off checks.
set_max_delay -ignore_clock_latency 600 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Sign-off also times shift and capture, which the flow does not see. There
# some tester ports meet their registers against other clock arrivals than
# here, so the flow holds those ports to tighter minimum budgets, each set
# from the sign-off miss that it covers (runs/port-budgets.rst), and its hold
# repair adds the delay. The maximum budgets are unchanged.
#
# shift, output hold: the pclk registers shift on scan_clk some 240 ps ahead
# of scan_clk's mean arrival at SS, which the tester's strobe follows
# (signoff-2: -125.7 ps at scan_out[0] with no budget).
set_output_delay {*}[at_mean_arrival pclk] -min -170 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}[at_mean_arrival pclk] -min -280 [get_ports {scan_out[0]}]
# Each scan_in port is timed against its own chain's clock (func.sdc), so the
# flow repairs hold into every chain head. capture, pclk chain: scan_clk
# reaches the head as pclk does here (signoff-3: -10.7 ps at FF at scan_in[0]
# with no check in the flow). shift, ck_bs chains: scan_clk reaches the ck_bs
# controller last on its trunk, and the heads shift 53 ps after scan_clk's
# mean arrival at FF, against about 5 ps after ck_bs's mean here (signoff-3:
# -0.5 ps at FF at scan_in[2] with no check in the flow). The ck_dev heads
# shift as they run here and take the same small margin as the pclk head.
set_input_delay {*}[at_mean_arrival pclk] -min -20 [get_ports [dict get $::scan_in_clocks pclk]]
set_input_delay {*}[at_mean_arrival ck_bs] -min -70 [get_ports [dict get $::scan_in_clocks ck_bs]]
set_input_delay {*}[at_mean_arrival ck_dev] -min -20 [get_ports [dict get $::scan_in_clocks ck_dev]]

# Slew: in signoff-3 two buffers that drove 100 loads each missed the slew
# limit after extraction, so the repairs split nets above 40 loads.
set_max_fanout 40 [current_design]
