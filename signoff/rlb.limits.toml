# ------------------------------------------------------------------
# rlb.limits.toml  sign-off limits of the specification
# ------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the virus power, drop being linear in current

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "mbist"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
[[timing.port]]
name      = "core_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.7]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "m_axi_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name    = "*"
modes   = ["func", "mbist"]
driver  = "sg13g2_buf_2"
load_ff = 20

# ------------------------------------------------------------------
# Throughput and lookup latency of the workload run
# ------------------------------------------------------------------
[[goal]]
figure = "bench_store_cycles_x100"
max    = 200

[[goal]]
figure = "bench_lookup_cycles_x100"
max    = 200

[[goal]]
figure = "bench_drain_cycles_x100"
max    = 100

[[goal]]
figure = "bench_lookup_latency_max"
max    = 7

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------
# Cells and macros of the scan-inserted netlist at freeze (745,312 and
# 1,803,420 um2) fill 53% of the core less the keep-out in a die of
# 2657 x 2044 um (1.3:1, 5.43 mm2, keep-out a tenth of it). The band is
# about 53% +- 0.3 points of utilization.
[[goal]]
figure = "die_area_um2"
min    = 5400000
max    = 5460000
