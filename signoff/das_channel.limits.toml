kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling, twice the planned 17,000

[timing]

# core clock, functional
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

[limits]
ir_drop_pct = 2.0              # channel share of the 3% static drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# partition outline, fixed at RTL freeze at 56% utilization: die 1266.72 x 956.34 um
[[goal]]
figure = "die_area_um2"
max = 1211500
