include = "signoff/dinslaken_svc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dinslaken_svc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dinslaken_svc_func.sdc"]

[[mode]]
name = "trl_off"
sdc = ["constraints/dinslaken_svc_trl_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dinslaken_svc_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dinslaken_svc_mbist.sdc"]

# PORTS
# The specification's budgets also hold where its entries leave a mode out.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["trl_off", "shift"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# TAP ports get 15 ns of the 50 ns tck period outside the block.
[[timing.port]]
name = "tms"
input_ns = [0.1, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tdi"
input_ns = [0.1, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tdo"
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
input_ns = [0.1, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_ns = [0.1, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks, resets and the power handshake have no budget, only a driver and a load.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pwr_trl_*"
driver = "sg13g2_buf_2"
load_ff = 20

# BENCH
# The design's bench holds twelve runs at most. The thirty-one cases of the later
# reviews and fixes run as a second bench of the same testbench, which counts
# for coverage and mutants here but not at a release; CI also runs them.
[[extra_bench]]
top = "svc_tb"
files = ["tb/svc_tb.sv", "tb/svc_axi_slave.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=short_rows", "+test=snapshot_reset", "+test=power_owed", "+test=odd_rows", "+test=reset_handshake", "+test=tile_refresh", "+test=config_timing", "+test=polar_restart",
            "+test=power_lost", "+test=ack_owed", "+test=template_swap", "+test=mbist_tck", "+test=odd_region", "+test=region_end", "+test=overlay_top_rows", "+test=overlay_fabric_reset", "+test=overlay_next_set", "+test=overlay_short_row",
            "+test=overlay_early_end", "+test=overlay_close_frames", "+test=overlay_same_row", "+test=overlay_full_frames", "+test=overlay_early_pair",
            "+test=overlay_frame_train", "+test=overlay_set_replaced", "+test=overlay_wide_turn", "+test=overlay_wide_frames",
            "+test=overlay_shared_tiles", "+test=overlay_dropped_prefetch", "+test=overlay_late_set", "+test=overlay_undrawn_frame"]

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a tile is one 64-byte burst of 8 beats, so the address's six low bits are 0 and axi_arlen is 7; the bits that are 0 stay 0 through their clamps"

# REGISTERS THAT SYNTHESIS JOINED
# Synthesis joins registers of the stream path that are equal or constant from
# reset on, which a register-by-register comparison with the RTL cannot follow.
# The equivalence checker proves the synthesized netlist equal to the RTL from
# reset (make equivalence), and sign-off's equiv check proves the final netlist
# equal to the synthesized one.
[[retimed]]
registers = ["u_delay.*", "u_output.*", "u_comp.*", "blend_valid", "blend_sof"]
reason = "synthesis joins the delay line's run flags, the compositor's and the output's registers that are equal or constant from reset on; equivalence from reset is proved"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["pwr_trl_req"]
to = ["u_power.u_req_sync.stage1_q"]
reason = "request of the chip's power controller, which has no clock"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_trl_good"]
to = ["u_power.u_good_sync.stage1_q"]
reason = "supply good of the chip's power controller, which has no clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "trl_off", "mbist"]
reason = "asserted asynchronously, released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1_q", "u_fabric_reset_sync.stage2_q"]
modes = ["func", "trl_off", "mbist"]
reason = "the tile port's AXI side is held in reset while fabric_rst_n is low and released through u_fabric_reset_sync; a loss of power-good reaches it only through u_port_guard.closed_q"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_aon_reset_sync.stage1_q", "u_fabric_aon_reset_sync.stage2_q"]
modes = ["func", "trl_off", "mbist"]
reason = "the always-on AXI guard is held in reset by fabric_rst_n alone, released through u_fabric_aon_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "pwr_trl_good"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset; the pins are static while the chains shift"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "asserted asynchronously, released through u_tap.u_tap_reset_sync, which has no scan bypass"

[[crossing]]
scheme = "other"
from = ["pwr_trl_good"]
to = ["u_port_guard.lost_q"]
reason = "capture of a loss for the AXI clamps, one clk_fabric stage: the AXI clamp enable is lost_q or closed_q, so axi_arvalid and axi_rready change only just after a clk_fabric edge and the slave and u_port_guard.owed_q take the same handshakes at every edge, and the count stays equal to the beats owed whatever the moment of the loss. A second stage would close the clamps later than the two clk_core periods for which VDD_TRL stays valid; with the pin's way bounded to 2.4 ns they close within them. The stage has the 3.67 ns clock-to-port budget, less its own path, to settle"

[[crossing]]
scheme = "other"
from = ["pwr_trl_good"]
to = ["u_comp.draw_s1_q", "u_comp.trailer_s1_q", "u_config.underrun_pixels_q", "u_config.polar_overflow_q", "u_config.axi_error_q", "u_power.u_idle_sync.stage1_q", "u_tap.result_hold_q", "u_tap.status_hold_q",
      "u_config.staged_complete_q", "u_config.swap_due_q", "u_config.swap_q", "u_config.template_valid", "u_config.tpl_active_sel",
      "u_config.keep_q"]
reason = "the clamp enable of every other trailer output: a loss of power-good closes those clamps within gate delays (bounded to one clk_core period by set_max_delay), so the clk_core flip-flops behind them capture a valid trailer value or the clamp value; the sequencer sees the loss through its synchronizer. The template flags take template_busy through the same clamp, whose idle value 0 lets a due swap go ahead, and the flags clear once the sequencer sees the loss. The remapper's keep flag reaches the output-set queue through one register, u_config.keep_q, so the queue's registers all see the one value it captured"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.snap_request_q", "u_tap.start_request_q"]
reason = "TAP requests toward clk_core: the snapshot request toggles once an instruction, and the MBIST start is a level held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.snap_ack_q", "u_tap.start_seen_q"]
reason = "acknowledges of the snapshot and the MBIST start toward tck"

[[crossing]]
scheme = "other"
from = ["u_tap.result_hold_q", "u_tap.status_hold_q"]
reason = "snapshot words: loaded on clk_core only when a new request arrives, then held; Capture-DR reads them at least 16 tck cycles after Update-IR, with the ready bit of the acknowledge synchronizer in the same capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_trl.*u_req_fifo.wr_gray_q"]
stages = 3
reason = "write pointer of the tile port's request FIFO, in three stages: one more than u_core_up_sync, so that a pointer cleared by the core reset reaches the fabric side only after req_pop has stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_trl.*u_req_fifo.rd_gray_q", "u_trl.*u_fill_fifo.wr_gray_q", "u_trl.*u_fill_fifo.rd_gray_q"]
reason = "Gray pointers of the tile port's request and read FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_trl.*u_req_fifo.store_q", "u_trl.*u_fill_fifo.store_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_trl.*u_tile_port.fabric_en_q", "u_trl.*u_tile_port.core_ack_q"]
reason = "flush handshake of the tile port: the fabric side's run level and the core side's acknowledge of cleared pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.trl_rst_n_q"]
to = ["u_trl.*u_core_up_sync.stage1_q"]
gated_by = ["u_core_reset_sync.stage2_q"]
modes = ["func", "trl_off", "mbist"]
reason = "the trailer's clk_core reset (the sequencer's trailer reset gated by the core reset) as a level into clk_fabric. Only its synchronized value enters req_pop, the load enable of araddr_q, arslot_q and arvalid_q, and fill_push, and it starts the port's flush; no clk_fabric data or enable input takes the reset's asynchronous edge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q"]
to = ["u_trl.*u_core_up_sync.stage1_q"]
modes = ["func", "trl_off", "mbist"]
reason = "the core reset, which gates the trailer's clk_core reset level, reaches clk_fabric only through the two stages of u_core_up_sync"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset_sync.stage2_q", "u_port_guard.closed_q"]
to = ["u_trl.*u_fabric_up_sync.stage1_q", "u_trl.*u_fabric_up_sync.stage2_q"]
modes = ["func", "trl_off", "mbist"]
reason = "the fabric side's reset, held while the AXI clamps are closed, reaches clk_core only through u_fabric_up_sync, which starts the port's flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_trl.*u_tile_port.port_idle"]
to = ["u_power.u_idle_sync.stage1_q"]
gated_by = ["pwr_trl_good"]
reason = "port idle level of the AXI side, read by the power sequencer while it drains; its clamp forces it to 1 while the trailer is isolated, and a loss of power-good only ever raises it"

[[crossing]]
scheme = "synchroniser"
from = ["u_power.ack_q", "u_power.axi_down_q"]
to = ["u_port_guard.u_on_sync.stage1_q", "u_port_guard.u_down_sync.stage1_q"]
reason = "the sequencer's on and power-down levels, read by the always-on AXI guard to open and close the AXI clamps"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_guard.owed_idle", "u_port_guard.closed_q"]
to = ["u_power.u_owed_sync.stage1_q", "u_power.u_closed_sync.stage1_q"]
reason = "no beat owed at the AXI pins, and the AXI clamps closed: levels read by the sequencer while it drains, before it lowers the acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q"]
to = ["u_tap.u_snap_reset_sync.stage1_q", "u_tap.u_snap_reset_sync.stage2_q"]
modes = ["func", "trl_off", "mbist"]
reason = "the core reset clears the TAP's snapshot handshake through its own synchronizer in tck"

# POWER
# The window is the hitch search with the stream at full rate, the peak
# workload of the specification's IR limit. The sources are the five TopMetal1
# taps of each rail at the die edges (VDD_AON north, VDD_TRL south, VSS three
# south and two north), as flow/power_sources.py reads them from the final DEF.
[power]
mode = "func"
from_ns = "search_start_ns"
to_ns = "search_end_ns"
sources.VDD_AON = [["TopMetal1", 363.880, 1767.640], ["TopMetal1", 1044.280, 1767.640], ["TopMetal1", 1800.280, 1767.640], ["TopMetal1", 2480.680, 1767.640], ["TopMetal1", 3161.080, 1767.640]]
sources.VDD_TRL = [["TopMetal1", 363.880, 5.000], ["TopMetal1", 1044.280, 5.000], ["TopMetal1", 1724.680, 5.000], ["TopMetal1", 2329.480, 5.000], ["TopMetal1", 3009.880, 5.000]]
sources.VSS = [["TopMetal1", 552.880, 5.000], ["TopMetal1", 1762.480, 5.000], ["TopMetal1", 2972.080, 5.000], ["TopMetal1", 855.280, 1767.640], ["TopMetal1", 2669.680, 1767.640]]

# DECKS
# Over 10,000 cells a release leaves the kit's extra rules out, and so does
# every run here.
[decks]
extra_rules = false
