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
