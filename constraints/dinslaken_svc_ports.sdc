set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set jtag [at_mean_arrival tck]

# INPUT STREAM
set stream_in [get_ports {in_tdata* in_tvalid in_tlast in_tuser*}]
set_input_delay {*}$core -max 2.6 $stream_in
set_input_delay {*}$core -min 0.1 $stream_in
set_output_delay {*}$core -max 2.6 [get_ports in_tready]
set_output_delay {*}$core -min 0.0 [get_ports in_tready]

# OUTPUT STREAM
set stream_out [get_ports {out_tdata* out_tvalid out_tlast out_tuser}]
set_output_delay {*}$core -max 3.2 $stream_out
set_output_delay {*}$core -min 0.0 $stream_out

# TILE PORT
set axi_in [get_ports {axi_arready axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_araddr* axi_arlen* axi_arvalid axi_rready}]
set_input_delay {*}$fabric -max 3.0 $axi_in
set_input_delay {*}$fabric -min 0.1 $axi_in
set_output_delay {*}$fabric -max 3.0 $axi_out
set_output_delay {*}$fabric -min 0.0 $axi_out

# TEST ACCESS PORT
# The chip's TAP wiring gets 15 ns of the 50 ns period on each side. tdo leaves on the falling edge, so 10 ns remain inside the block.
set_input_delay {*}$jtag -max 15.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0.1 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 15.0 [get_ports tdo]
set_output_delay {*}$jtag -min 0.0 [get_ports tdo]

# RESETS AND POWER HANDSHAKE
# These pins have no clock. The zero delays only anchor their paths, which the crossing constraints bound.
set_input_delay -clock clk_core 0.0 [get_ports {core_rst_n pwr_trl_req pwr_trl_good}]
set_input_delay -clock clk_fabric 0.0 [get_ports fabric_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_output_delay -clock clk_core 0.0 [get_ports pwr_trl_ack]

# SCAN
# Chains 3 and 15 shift on clk_fabric and the others on clk_core, so each scan
# port is timed against its own chain's clock. scan_en and test_mode reach
# both clocks. The 2 ns budgets also hold at the functional periods, where the
# flow times shift paths.
set scan_fabric_in [get_ports {scan_in[3] scan_in[15]}]
set scan_fabric_out [get_ports {scan_out[3] scan_out[15]}]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != 3 && $chain != 15} {
        lappend scan_core_in [get_ports "scan_in\[$chain\]"]
        lappend scan_core_out [get_ports "scan_out\[$chain\]"]
    }
}
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2.0 $scan_core_in
set_input_delay {*}$core -min 0.1 $scan_core_in
set_input_delay {*}$fabric -max 2.0 $scan_fabric_in
set_input_delay {*}$fabric -min 0.1 $scan_fabric_in
set_input_delay {*}$core -max 2.0 $scan_controls
set_input_delay {*}$core -min 0.1 $scan_controls
set_input_delay {*}$fabric -max 2.0 -add_delay $scan_controls
set_input_delay {*}$fabric -min 0.1 -add_delay $scan_controls
set_output_delay {*}$core -max 2.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_output_delay {*}$fabric -max 2.0 $scan_fabric_out
set_output_delay {*}$fabric -min 0.0 $scan_fabric_out
