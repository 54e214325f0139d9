include = "signoff/das_channel.limits.toml"
design = "designs/das_channel_r2.json"

# raw half-segment buffers
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# frame banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# code spectrum memory, in the top's part of the bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
