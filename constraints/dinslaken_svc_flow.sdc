set svc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/dinslaken_svc_clocks.sdc

# scan_en and test_mode stay free, so that the flow repairs shift paths together with the functional ones. Sign-off holds them per mode.
source $sdc_dir/dinslaken_svc_ports.sdc
source $sdc_dir/dinslaken_svc_crossings.sdc
