include = "signoff/das_top.limits.toml"
design = "designs/das_top_r2.json"

# code spectrum memory
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# memories inside the channels
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
