set svc_mode mbist
set sdc_dir [file dirname [info script]]
source $sdc_dir/dinslaken_svc_clocks.sdc

# Scan and test logic are off while the BIST engines run.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Every SRAM wrapper's BIST select register is held at 1, so that the macros are timed through their BIST ports. Case analysis does not pass a flip-flop, so the engines' busy registers would not do.
set_case_analysis 1 [get_pins *bist_en_q*/Q]

source $sdc_dir/dinslaken_svc_ports.sdc
source $sdc_dir/dinslaken_svc_crossings.sdc
