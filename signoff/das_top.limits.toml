kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # ceiling, twice the planned 11,000 of the top's own

[timing]

# bus clock, core divided by 2
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]

# sample clock, asynchronous
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample bus, 40% of clk_smp
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# axi4-lite, 45% of clk_axi
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 20

# trace ready, 54% of clk_core, the consumer sits across the die
[[timing.port]]
name = "trc_ready"
modes = ["func"]
input_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

# trace stream, 45% of clk_core
[[timing.port]]
name = "trc_*"
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.0              # top share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# trace rate of the slowest channel, from the workload run
[[goal]]
figure = "bench_trace_rate_hz"
min = 9765.0
