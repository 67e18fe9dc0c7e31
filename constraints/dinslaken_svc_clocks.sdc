# CLOCKS
# Scan shift runs both functional clocks at 25 MHz.
if {$svc_mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
} else {
    set core_period 6.4516
    set fabric_period 6.6667
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name tck -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
# The kit's sign-off holds every net to a fanout of 8, clocks included.
set_max_fanout 8 [current_design]
