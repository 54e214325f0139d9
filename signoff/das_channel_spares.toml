include = "signoff/das_channel.limits.toml"
design = "designs/das_channel.json"

# release 1.0's synthesized netlist, since the channel's rtl is unchanged,
# and the final database of release 1.2's eco stage
[files]
synth = "build/das_channel/1_synth.v"
odb = "build/das_channel_spares/6_final.odb"
gds = "build/das_channel_spares/6_final.gds"

# port budgets, second version, derived in the channel port budgets document
# functional mode
[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 5.02]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 135

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.75]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.94]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 4.93]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 4.26]
load_ff = 125

[[timing.port]]
name = "lag_*"
modes = ["func"]
input_ns = [0.0, 4.73]
output_ns = [0.0, 4.48]
driver = "sg13g2_buf_4"
load_ff = 175

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.46]
output_ns = [0.0, 6.04]
driver = "sg13g2_buf_4"
load_ff = 140

# scan shift
[[timing.port]]
name = "code_*"
modes = ["shift"]
input_ns = [0.0, 20.67]
output_ns = [0.0, 19.90]
driver = "sg13g2_buf_4"
load_ff = 135

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 20.41]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.59]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 19.69]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 19.92]
load_ff = 125

[[timing.port]]
name = "lag_*"
modes = ["shift"]
input_ns = [0.0, 20.38]
output_ns = [0.0, 20.13]
driver = "sg13g2_buf_4"
load_ff = 175

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 29.86]
output_ns = [0.0, 27.96]
driver = "sg13g2_buf_4"
load_ff = 140

# clock and test mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[mode]]
name = "func"
sdc = ["constraints/das_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/das_channel_shift.sdc"]

# raw half-segment buffers
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# frame banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# code spectrum memory, in the top's part of the bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are inserted by the back end, after synthesis"

# release 1.2 is an eco on release 1.0's final channel database
[frozen]
start = "build/das_channel/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "release 1.2 adds spare groups, each cell tied and on no clock net, in rows that release 1.0 left free; every other cell and the clock tree are kept"

# the eco's own targets, set from the plan and the stage's trial runs before
# the run that is signed off: about 46 groups of 18 cells, where the plan's
# 7 x 5 grid is topped up where a spare flip-flop finds no free place within
# reach; no cell of the release moves or goes; five tie nets a group, with
# room for the neighbours and trunks that the router takes up again; and
# slack no worse than release 1.0's by more than 10 ps in each mode at the
# slow and fast corners
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.055

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.141

[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 1.259

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.036

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 5.079

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.141

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 8.144

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.036
