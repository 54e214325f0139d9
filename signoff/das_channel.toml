include = "signoff/das_channel.limits.toml"
design = "designs/das_channel.json"

[files]
synth = "build/das_channel/1_synth.v"
odb = "build/das_channel/6_final.odb"
gds = "build/das_channel/6_final.gds"

# port budgets, first version, derived in the channel port budgets document
[[timing.port]]
name = "code_*"
input_ns = [0.0, 4.72]
output_ns = [0.0, 4.09]
driver = "sg13g2_buf_4"
load_ff = 241

[[timing.port]]
name = "sample_*"
input_ns = [0.0, 4.49]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.49]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 4.49]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "status_*"
output_ns = [0.0, 4.07]
load_ff = 168

[[timing.port]]
name = "lag_*"
input_ns = [0.0, 4.43]
output_ns = [0.0, 4.07]
driver = "sg13g2_buf_4"
load_ff = 113

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.93]
output_ns = [0.0, 4.43]
driver = "sg13g2_buf_4"
load_ff = 232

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
