include = ["signoff/jd.limits.toml"]
name = "jd-qam64"
design = "design.json"

# Scan flip-flops and their chains are stitched at placement; the RTL ties scan_out low and leaves scan_in
# unread. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "eight scan chains stitched by placement after synthesis"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
