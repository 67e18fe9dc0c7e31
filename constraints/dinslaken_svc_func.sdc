set svc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/dinslaken_svc_clocks.sdc

# Scan and test logic are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/dinslaken_svc_ports.sdc
source $sdc_dir/dinslaken_svc_crossings.sdc
