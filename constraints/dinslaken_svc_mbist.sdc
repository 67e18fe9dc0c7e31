set svc_mode mbist
set sdc_dir [file dirname [info script]]
source $sdc_dir/dinslaken_svc_clocks.sdc

# Scan and test logic are off while the BIST engines run.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The BIST select is held, so that every SRAM is timed through its BIST ports.
set_case_analysis 1 [get_pins -of_objects [get_nets bist_en_q] -filter "direction == output"]

source $sdc_dir/dinslaken_svc_ports.sdc
source $sdc_dir/dinslaken_svc_crossings.sdc
