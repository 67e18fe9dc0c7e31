# CORE AND FABRIC
# Tile port FIFOs: Gray pointers and the reset handshake pass two-stage synchronizers, and FIFO words are read only behind a synchronized pointer. The delay stays under the shorter functional period so that no Gray step overtakes the one before it, and the hold check is dropped because the clocks have no fixed phase.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# Gray pointers, the trailer reset and port-idle toward the fabric side, bounded as above.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# TAP AND CORE
# The TAP's snapshot request and the MBIST start toggle pass synchronizers on clk_core, and the words behind them are held until the request returns. Bounded to one clk_core period, without a hold check.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Status, BIST results and the snapshot acknowledge toward the TAP, held while its synchronized request is seen. Bounded as above.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# RESETS
# Each reset pin is asserted asynchronously and released through its own synchronizer. Only the pin's delay to the first flip-flops is bounded.
if {[info exists svc_mode] && $svc_mode eq "shift"} {
    # In shift the synchronizers are bypassed and the tester holds the reset pins through the shift, so the bound is the 40 ns shift period.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
} else {
    # Elsewhere the bound is one period of the first flip-flops' clock.
    set_max_delay 6.4516 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
}
# The reset pins have no fixed phase to any clock, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
# trst_n reaches only the TAP's reset synchronizer and is bounded to half a tck period.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# POWER HANDSHAKE
# pwr_trl_req and pwr_trl_good come from the chip's power controller with no clock and enter synchronizers on clk_core.
set_max_delay 6.4516 -ignore_clock_latency -from [get_ports {pwr_trl_req pwr_trl_good}]
set_false_path -hold -from [get_ports {pwr_trl_req pwr_trl_good}]
# pwr_trl_good also closes every clamp but the AXI clamps without a clock. The path from the pin through each clamp gate to the always-on flip-flops and ports behind it is bounded to one clk_core period, so the chip must keep VDD_TRL valid for two clk_core periods after lowering pwr_trl_good. The bound runs through the gates rather than ending on them, because an end on an inner pin leaves the ports behind it unconstrained.
set_max_delay 6.4516 -ignore_clock_latency -from [get_ports pwr_trl_good] -through [get_pins {*u_clamp_pixels*u_cell/B *u_clamp_search*u_cell/B *u_clamp_events*u_cell/B *u_clamp_idle*u_cell/B *u_clamp_mbist*u_cell/B}]
# The AXI clamps close at the clk_fabric edge that captures the fall in u_port_guard.lost_q. The pin's way to that register is bounded to 2.4 ns, so that it, the register's setup time, one clk_fabric period and the 3.67 ns from the edge to the AXI ports stay within the same two clk_core periods.
set_max_delay 2.4 -ignore_clock_latency -from [get_ports pwr_trl_good] -to [get_pins -hierarchical u_port_guard.lost_q*/D]
# pwr_trl_ack is sampled by a synchronizer in the chip's power controller.
set_max_delay 6.4516 -ignore_clock_latency -to [get_ports pwr_trl_ack]
set_false_path -hold -to [get_ports pwr_trl_ack]
