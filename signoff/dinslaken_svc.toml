include = "signoff/dinslaken_svc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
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

# POWER
[power]
mode = "func"
from_ns = "search_start_ns"
to_ns = "search_end_ns"
