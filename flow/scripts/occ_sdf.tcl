set corner $::env(OCC_CORNER)
set sdf $::env(OCC_SDF)

foreach input [list $::env(OCC_ODB) $::env(OCC_SPEF)] {
  if {![file exists $input]} {
    puts "OCC SDF missing input $input"
    exit 1
  }
}
file delete -force $sdf

# one corner
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib] {
  read_liberty $library
}
read_db $::env(OCC_ODB)
read_spef $::env(OCC_SPEF)

# The ports get the drive of the mode constraints but none of their case
# analysis, because the simulation passes through every mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

write_sdf -divider . -digits 2 -no_timestamp $sdf
puts "OCC SDF $corner written to $sdf from $::env(OCC_ODB) and $::env(OCC_SPEF)"
