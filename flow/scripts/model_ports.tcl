set corner $::env(PORTS_CORNER)

# one corner
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(PORTS_SPEF)

# functional constraints as the timing model sees them
set ::clock_tree_built 1
set view_mode func
read_sdc flow/constraints/views.sdc
set_propagated_clock [all_clocks]
source $::env(PORTS_CLOCK_SLEWS)

set figures_out $::env(PORTS_OUT)
set figures_mode func
set figures_corner $corner
set figures_spef $::env(PORTS_SPEF)
source flow/scripts/port_figures.tcl
puts "MODEL flat figures of $corner written to $figures_out"
