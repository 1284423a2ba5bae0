set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(HAND_OFF_OUT)
suppress_message STA 1212

# one corner
# With several corners loaded, every model took the slow clock-to-output
# delays, so each corner is written in a session of its own.
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_PARASITICS)/$corner.spef

set ::clock_tree_built 1
set view_mode $mode
read_sdc flow/constraints/views.sdc
set_propagated_clock [all_clocks]

# The functional models carry the corner alone in their names, and the test
# modes' models, which the chip top needs to time shift and capture, the mode too.
set name [expr {$mode eq "func" ? "pickaxe_mdm_$corner" : "pickaxe_mdm_${mode}_$corner"}]
file mkdir $out/figures

# clock pin slews
# The clock ports have no driving cell here, but the budgets' driver still
# sets the slew that the first cell of each tree sees, about 18 ps at SS,
# which moves every arc by up to 3 ps. A first model gives the clock pins'
# capacitance, and the driver's slew into it is set before the model is
# written again.
write_timing_model -library_name $name -cell_name pickaxe_mdm $out/figures/$name.clocks.raw
set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]]
exec python3 scripts/clock_slews.py --liberty [lsearch -inline -glob $::env($libraries) *INVBUF_RVT*] \
  --model $out/figures/$name.clocks.raw --ports $clock_ports --out $out/figures/$name.clock_slews.tcl
source $out/figures/$name.clock_slews.tcl
write_timing_model -library_name $name -cell_name pickaxe_mdm $out/figures/$name.raw

# port figures for scripts/write_views.py
set figures_out $out/figures/$name.ports
set figures_mode $mode
set figures_corner $corner
set figures_spef $::env(VIEW_PARASITICS)/$corner.spef
source flow/scripts/port_figures.tcl
