set svc_mode trl_off
set sdc_dir [file dirname [info script]]
source $sdc_dir/dinslaken_svc_clocks.sdc

# Scan and test logic are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The trailer domain is unpowered, which closes every clamp but the AXI clamps through the inverted pwr_trl_good. The AXI clamps close through a clk_fabric register, which case analysis does not pass.
set_case_analysis 0 [get_ports pwr_trl_good]

source $sdc_dir/dinslaken_svc_ports.sdc
source $sdc_dir/dinslaken_svc_crossings.sdc
