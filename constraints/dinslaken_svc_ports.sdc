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
# A chain may run on either shift clock, so every scan port is timed against both. The 2 ns budgets also hold at the functional periods, where the flow times shift paths.
set scan_in [get_ports {scan_in* scan_en test_mode}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max 2.0 $scan_in
set_input_delay {*}$core -min 0.1 $scan_in
set_input_delay {*}$fabric -max 2.0 -add_delay $scan_in
set_input_delay {*}$fabric -min 0.1 -add_delay $scan_in
set_output_delay {*}$core -max 2.0 $scan_out
set_output_delay {*}$core -min 0.0 $scan_out
set_output_delay {*}$fabric -max 2.0 -add_delay $scan_out
set_output_delay {*}$fabric -min 0.0 -add_delay $scan_out
