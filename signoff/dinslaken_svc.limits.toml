kind = "block"
kit = "ihp-sg13g2"
cells = 200000                     # ceiling: twice the planned 100,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the peak workload; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func", "trl_off", "mbist"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "trl_off", "mbist"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "tck"
modes = ["func", "trl_off", "shift", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = "in_*"
modes = ["func", "trl_off", "mbist"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func", "trl_off", "mbist"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.1, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# GOALS
[[goal]]
figure = "die_area_um2"
max = 6290000                      # outline fixed at RTL freeze: 3,545.28 x 1,772.64 um at 62% starting utilization (under 7 mm2)

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

[[goal]]
figure = "bench_max_latency_cycles"
max = 2056

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_hitch_cycles"
max = 1500

[[goal]]
figure = "bench_pairs_per_kcycle"
min = 1000

[[goal]]
figure = "bench_underrun_pixels"
max = 0
