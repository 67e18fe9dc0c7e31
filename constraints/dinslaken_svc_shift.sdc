set svc_mode shift
set sdc_dir [file dirname [info script]]
source $sdc_dir/dinslaken_svc_clocks.sdc

# Scan shift, with the clock gates and clamps of the scan outputs open by test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/dinslaken_svc_ports.sdc
source $sdc_dir/dinslaken_svc_crossings.sdc
