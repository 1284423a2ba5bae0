source flow/constraints/func.sdc

# Place and route leave test_mode and scan_en free, so that the shift paths
# into the SI pins get hold repair on the functional clocks. Both pins are
# static within a mode, and sign-off times them in the shift and capture modes.
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}]
